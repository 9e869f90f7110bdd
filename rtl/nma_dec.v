module nma_dec (
  input clk,
  input rst,
  input scan_en,
  input rdd_valid,
  input [5:0] rdd_id,
  input rdd_sector,
  input [287:0] rdd_data,
  input correct_enable,
  output arrive_valid,
  output [5:0] arrive_entry,
  output arrive_sector,
  output reg fill_valid,
  output reg [5:0] fill_entry,
  output reg fill_sector,
  output reg [255:0] fill_data,
  output reg fill_poison,
  output reg corrected_event,
  output reg uncorrectable_event
);

  // gf(2^8) arithmetic, polynomial 0x11d
  function [7:0] gf_mul;
    input [7:0] a;
    input [7:0] b;
    integer i;
    reg [7:0] shifted;
    begin
      gf_mul = 8'd0;
      shifted = a;
      for (i = 0; i < 8; i = i + 1) begin
        if (b[i])
          gf_mul = gf_mul ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      end
    end
  endfunction

  function [7:0] alpha_power;
    input integer exponent;
    integer i;
    begin
      alpha_power = 8'd1;
      for (i = 0; i < exponent % 255; i = i + 1)
        alpha_power = gf_mul(alpha_power, 8'd2);
    end
  endfunction

  // code bits that feed syndrome bit 8j+t
  function [287:0] syndrome_mask;
    input integer j;
    input integer t;
    integer k;
    integer i;
    reg [7:0] weight;
    reg [7:0] product;
    begin
      syndrome_mask = 288'd0;
      for (k = 0; k < 36; k = k + 1) begin
        weight = alpha_power(j * k);
        for (i = 0; i < 8; i = i + 1) begin
          product = gf_mul(weight, 8'd1 << i);
          syndrome_mask[8*k + i] = product[t];
        end
      end
    end
  endfunction

  // east edge register
  reg in_valid;
  reg [5:0] in_id;
  reg in_sector;
  reg [287:0] in_data;

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= rdd_valid;
  end

  always @(posedge clk) begin
    in_id <= rdd_id;
    in_sector <= rdd_sector;
    in_data <= rdd_data;
  end

  // the open-line table takes each sector's arrival from the east register
  assign arrive_valid = in_valid & ~rst;
  assign arrive_entry = in_id;
  assign arrive_sector = in_sector;

  // d1 syndromes
  wire [31:0] syndrome;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_syndrome
      localparam [287:0] MASK = syndrome_mask(bit_index / 8, bit_index % 8);
      assign syndrome[bit_index] = ^(in_data & MASK);
    end
  endgenerate

  reg d1_valid;
  reg [5:0] d1_id;
  reg d1_sector;
  reg [255:0] d1_data;
  reg [31:0] d1_syndrome;

  always @(posedge clk) begin
    if (rst)
      d1_valid <= 1'b0;
    else
      d1_valid <= in_valid;
  end

  wire d1_clk;

  nma_icg u_d1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(d1_clk)
  );

  always @(posedge d1_clk) begin
    d1_id <= in_id;
    d1_sector <= in_sector;
    d1_data <= in_data[287:32];
    d1_syndrome <= syndrome;
  end

  // d2 location and consistency
  wire [7:0] s0 = d1_syndrome[7:0];
  wire [7:0] s1 = d1_syndrome[15:8];
  wire [7:0] s2 = d1_syndrome[23:16];
  wire [7:0] s3 = d1_syndrome[31:24];
  wire [35:0] location;
  wire consistent;
  wire single;

  genvar symbol;
  generate
    for (symbol = 0; symbol < 36; symbol = symbol + 1) begin : g_location
      localparam [7:0] WEIGHT = alpha_power(symbol);
      assign location[symbol] = gf_mul(s0, WEIGHT) == s1;
    end
  endgenerate

  assign consistent = (gf_mul(s1, s1) == gf_mul(s0, s2)) && (gf_mul(s2, s2) == gf_mul(s1, s3));

  // with s0 nonzero the 36 products differ, so at most one location matches
  assign single = (s0 != 8'd0) && consistent && (location != 36'd0);

  reg d2_valid;
  reg [5:0] d2_id;
  reg d2_sector;
  reg [255:0] d2_data;
  reg [7:0] d2_value;
  reg [31:0] d2_location;
  reg d2_clean;
  reg d2_single;

  always @(posedge clk) begin
    if (rst)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  wire d2_clk;

  nma_icg u_d2_gate (
    .clk(clk),
    .enable(d1_valid),
    .test_enable(scan_en),
    .gated_clk(d2_clk)
  );

  always @(posedge d2_clk) begin
    d2_id <= d1_id;
    d2_sector <= d1_sector;
    d2_data <= d1_data;
    d2_value <= s0;
    d2_location <= location[35:4];
    d2_clean <= d1_syndrome == 32'd0;
    d2_single <= single;
  end

  // d3 correction and events
  wire corrected = d2_single && correct_enable;
  wire poisoned = !d2_clean && !corrected;
  reg [255:0] correction;

  integer b;
  always @(*) begin
    for (b = 0; b < 32; b = b + 1)
      correction[8*b +: 8] = (corrected && d2_location[b]) ? d2_value : 8'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_poison <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      fill_valid <= d2_valid;
      fill_poison <= d2_valid && poisoned;
      corrected_event <= d2_valid && corrected;
      uncorrectable_event <= d2_valid && poisoned;
    end
  end

  wire d3_clk;

  nma_icg u_d3_gate (
    .clk(clk),
    .enable(d2_valid),
    .test_enable(scan_en),
    .gated_clk(d3_clk)
  );

  always @(posedge d3_clk) begin
    fill_entry <= d2_id;
    fill_sector <= d2_sector;
    fill_data <= d2_data ^ correction;
  end

endmodule
