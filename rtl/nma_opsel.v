module nma_opsel (
  input clk,
  input scan_en,
  input accept,
  input p2_window,
  input [255:0] sram_read_data,
  input p3_valid,
  input [5:0] p3_entry,
  input p3_sector,
  input p3_window,
  input p4_source,
  input [5:0] p4_entry,
  input p4_sector,
  input p4_window,
  input [127:0] p4_operand,
  input [127:0] p4_sibling,
  input p5_source,
  input [5:0] p5_entry,
  input p5_sector,
  input p5_window,
  input [127:0] p5_operand,
  input [127:0] p5_sibling,
  input p6_source,
  input [5:0] p6_entry,
  input p6_sector,
  input p6_window,
  input [127:0] p6_operand,
  input [127:0] p6_sibling,
  input rf_operand_hit,
  input [127:0] rf_operand,
  input rf_sibling_hit,
  input [127:0] rf_sibling,
  output p4_same,
  output p5_same,
  output p6_same,
  output [127:0] operand,
  output [127:0] sibling
);

  reg [127:0] operand_q;
  reg [127:0] sibling_q;
  reg [127:0] held_operand;
  reg [127:0] held_sibling;
  reg waited;

  // sector match against the younger stages
  assign p4_same = p4_source & (p4_entry == p3_entry) & (p4_sector == p3_sector);
  assign p5_same = p5_source & (p5_entry == p3_entry) & (p5_sector == p3_sector);
  assign p6_same = p6_source & (p6_entry == p3_entry) & (p6_sector == p3_sector);

  wire p5_aligned = p5_window == p3_window;
  wire p6_aligned = p6_window == p3_window;
  wire p4_aligned = p4_window == p3_window;

  // every source but the lanes, newest first
  reg [127:0] operand_early;
  reg [127:0] sibling_early;

  always @* begin
    if (p4_same)
      operand_early = p4_sibling;
    else if (p5_same)
      operand_early = p5_aligned ? p5_operand : p5_sibling;
    else if (p6_same)
      operand_early = p6_aligned ? p6_operand : p6_sibling;
    else if (rf_operand_hit)
      operand_early = rf_operand;
    else if (waited)
      operand_early = operand_q;
    else
      operand_early = held_operand;
  end

  always @* begin
    if (p4_same)
      sibling_early = p4_sibling;
    else if (p5_same)
      sibling_early = p5_aligned ? p5_sibling : p5_operand;
    else if (p6_same)
      sibling_early = p6_aligned ? p6_sibling : p6_operand;
    else if (rf_sibling_hit)
      sibling_early = rf_sibling;
    else if (waited)
      sibling_early = sibling_q;
    else
      sibling_early = held_sibling;
  end

  // the lane result joins last, since it closes the single-cycle loop
  wire [127:0] operand_next = (p4_same & p4_aligned) ? p4_operand : operand_early;
  wire [127:0] sibling_next = (p4_same & ~p4_aligned) ? p4_operand : sibling_early;

  wire operand_clk;
  wire held_clk;

  nma_icg u_operand_gate (
    .clk(clk),
    .enable(p3_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  nma_icg u_held_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  // a waiting request finds its newest row in the operand registers, which load every cycle at p3
  always @(posedge operand_clk) begin
    operand_q <= operand_next;
    sibling_q <= sibling_next;
  end

  always @(posedge clk) begin
    waited <= p3_valid & ~accept;
  end

  always @(posedge held_clk) begin
    held_operand <= p2_window ? sram_read_data[255:128] : sram_read_data[127:0];
    held_sibling <= p2_window ? sram_read_data[127:0] : sram_read_data[255:128];
  end

  assign operand = operand_q;
  assign sibling = sibling_q;

endmodule
