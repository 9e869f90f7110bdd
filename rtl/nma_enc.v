module nma_enc (
  input clk,
  input rst,
  input scan_en,
  input rst_late,
  input p7_valid,
  input [29:0] p7_addr,
  input p7_sector,
  input [255:0] p7_data,
  output reg wrd_valid,
  output reg [29:0] wrd_addr,
  output reg wrd_sector,
  output reg [287:0] wrd_data,
  input wrd_credit,
  output reg credit_available,
  input credit_take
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

  // low coefficients of g(x) = (x + 1)(x + a)(x + a^2)(x + a^3)
  function [31:0] generator;
    input integer roots;
    integer j;
    reg [39:0] product;
    reg [7:0] root;
    begin
      product = 40'd1;
      root = 8'd1;
      for (j = 0; j < roots; j = j + 1) begin
        product = {product[31:0], 8'd0} ^
          {gf_mul(product[39:32], root), gf_mul(product[31:24], root), gf_mul(product[23:16], root),
           gf_mul(product[15:8], root), gf_mul(product[7:0], root)};
        root = gf_mul(root, 8'd2);
      end
      generator = product[31:0];
    end
  endfunction

  // check symbol j of x^(4+b) mod g(x)
  function [7:0] remainder_symbol;
    input integer b;
    input integer j;
    integer step;
    reg [31:0] coefficients;
    reg [31:0] remainder;
    reg [7:0] top;
    begin
      coefficients = generator(4);
      remainder = coefficients;
      for (step = 0; step < b; step = step + 1) begin
        top = remainder[31:24];
        remainder = {remainder[23:0], 8'd0} ^
          {gf_mul(top, coefficients[31:24]), gf_mul(top, coefficients[23:16]),
           gf_mul(top, coefficients[15:8]), gf_mul(top, coefficients[7:0])};
      end
      remainder_symbol = remainder[8*j +: 8];
    end
  endfunction

  // data bits that feed check bit 8j+t
  function [255:0] check_mask;
    input integer j;
    input integer t;
    integer b;
    integer i;
    reg [7:0] coefficient;
    reg [7:0] product;
    begin
      check_mask = 256'd0;
      for (b = 0; b < 32; b = b + 1) begin
        coefficient = remainder_symbol(b, j);
        for (i = 0; i < 8; i = i + 1) begin
          product = gf_mul(coefficient, 8'd1 << i);
          check_mask[8*b + i] = product[t];
        end
      end
    end
  endfunction

  // encode
  wire [31:0] check;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_check
      localparam [255:0] MASK = check_mask(bit_index / 8, bit_index % 8);
      assign check[bit_index] = ^(p7_data & MASK);
    end
  endgenerate

  // p8 register
  always @(posedge clk) begin
    if (rst_late)
      wrd_valid <= 1'b0;
    else
      wrd_valid <= p7_valid;
  end

  wire p8_clk;

  nma_icg u_p8_gate (
    .clk(clk),
    .enable(p7_valid),
    .test_enable(scan_en),
    .gated_clk(p8_clk)
  );

  always @(posedge p8_clk) begin
    wrd_addr <= p7_addr;
    wrd_sector <= p7_sector;
    wrd_data <= {p7_data, check};
  end

  // write credits
  reg credit_returned;
  reg [4:0] credit_count;
  wire [4:0] credit_next;

  assign credit_next = credit_count + {4'd0, credit_returned} - {4'd0, credit_take};

  always @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credit_count <= 5'd0;
      credit_available <= 1'b0;
    end else begin
      credit_returned <= wrd_credit;
      credit_count <= credit_next;
      credit_available <= credit_next != 5'd0;
    end
  end

endmodule
