module nma_rf #(parameter WIDTH = 128) (
  input clk,
  input rst,
  input scan_en,
  input [7:0] write0_select,
  input [7:0] write0_tag,
  input [WIDTH-1:0] write0_data,
  input [7:0] write1_select,
  input [7:0] write1_tag,
  input [WIDTH-1:0] write1_data,
  input [7:0] granted,
  input [7:0] lost,
  input [7:0] read0_tag,
  output read0_hit,
  output [WIDTH-1:0] read0_data,
  input [7:0] read1_tag,
  output read1_hit,
  output [WIDTH-1:0] read1_data,
  input [7:0] read2_select,
  output [7:0] read2_tag,
  output [WIDTH-1:0] read2_data,
  output [7:0] valid,
  output [7:0] pending,
  output [7:0] dirty,
  output [7:0] releasing,
  output [63:0] tags
);

  genvar e;

  wire [WIDTH-1:0] read0_terms [0:8];
  wire [WIDTH-1:0] read1_terms [0:8];
  wire [WIDTH-1:0] read2_terms [0:8];
  wire [7:0] read2_tag_terms [0:8];
  wire [7:0] read0_match;
  wire [7:0] read1_match;

  assign read0_terms[0] = {WIDTH{1'b0}};
  assign read1_terms[0] = {WIDTH{1'b0}};
  assign read2_terms[0] = {WIDTH{1'b0}};
  assign read2_tag_terms[0] = 8'd0;

  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      reg [WIDTH-1:0] data;
      reg [7:0] tag;
      reg valid_bit;
      reg pending_bit;
      reg dirty_bit;
      reg [1:0] hold_count;
      wire written = write0_select[e] | write1_select[e];
      wire entry_clk;

      nma_icg u_gate (
        .clk(clk),
        .enable(written),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      // storage
      always @(posedge entry_clk) begin
        data <= write0_select[e] ? write0_data : write1_data;
        tag <= write0_select[e] ? write0_tag : write1_tag;
      end

      // an entry stays readable for two cycles after its write port grant
      wire counting = valid_bit & ~pending_bit;
      wire release_now = counting & (hold_count == 2'd1);

      always @(posedge clk) begin
        if (rst) begin
          valid_bit <= 1'b0;
          pending_bit <= 1'b0;
          dirty_bit <= 1'b0;
          hold_count <= 2'd0;
        end else begin
          valid_bit <= written | (valid_bit & ~release_now);
          pending_bit <= written | (pending_bit & ~granted[e]);
          dirty_bit <= lost[e] | (dirty_bit & ~granted[e]);
          if (granted[e])
            hold_count <= 2'd2;
          else if (counting & (hold_count != 2'd0))
            hold_count <= hold_count - 2'd1;
        end
      end

      assign valid[e] = valid_bit;
      assign pending[e] = pending_bit;
      assign dirty[e] = dirty_bit;
      assign releasing[e] = release_now;
      assign tags[8*e+7:8*e] = tag;

      // read ports
      assign read0_match[e] = valid_bit & (tag == read0_tag);
      assign read1_match[e] = valid_bit & (tag == read1_tag);
      assign read0_terms[e+1] = read0_terms[e] | ({WIDTH{read0_match[e]}} & data);
      assign read1_terms[e+1] = read1_terms[e] | ({WIDTH{read1_match[e]}} & data);
      assign read2_terms[e+1] = read2_terms[e] | ({WIDTH{read2_select[e]}} & data);
      assign read2_tag_terms[e+1] = read2_tag_terms[e] | ({8{read2_select[e]}} & tag);
    end
  endgenerate

  assign read0_hit = read0_match != 8'd0;
  assign read1_hit = read1_match != 8'd0;
  assign read0_data = read0_terms[8];
  assign read1_data = read1_terms[8];
  assign read2_data = read2_terms[8];
  assign read2_tag = read2_tag_terms[8];

endmodule
