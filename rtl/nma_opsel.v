module nma_opsel (
  input clk,
  input rst,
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
  input fill_valid,
  input [5:0] fill_entry,
  input fill_sector,
  input [255:0] fill_data,
  input fill_poison,
  output fill_same,
  output fill_same_poison,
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

  // the decoder's output and two copies of it cover the fill writes that the held row's read missed
  reg copy1_valid;
  reg [5:0] copy1_entry;
  reg copy1_sector;
  reg copy1_poison;
  reg [255:0] copy1_data;
  reg copy2_valid;
  reg [5:0] copy2_entry;
  reg copy2_sector;
  reg copy2_poison;
  reg [255:0] copy2_data;

  wire copy1_clk;
  wire copy2_clk;

  nma_icg u_copy1_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(copy1_clk)
  );

  nma_icg u_copy2_gate (
    .clk(clk),
    .enable(copy1_valid),
    .test_enable(scan_en),
    .gated_clk(copy2_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      copy1_valid <= 1'b0;
      copy2_valid <= 1'b0;
    end else begin
      copy1_valid <= fill_valid;
      copy2_valid <= copy1_valid;
    end
  end

  always @(posedge copy1_clk) begin
    copy1_entry <= fill_entry;
    copy1_sector <= fill_sector;
    copy1_poison <= fill_poison;
    copy1_data <= fill_data;
  end

  always @(posedge copy2_clk) begin
    copy2_entry <= copy1_entry;
    copy2_sector <= copy1_sector;
    copy2_poison <= copy1_poison;
    copy2_data <= copy1_data;
  end

  wire fill0_same = fill_valid & (fill_entry == p3_entry) & (fill_sector == p3_sector);
  wire fill1_same = copy1_valid & (copy1_entry == p3_entry) & (copy1_sector == p3_sector);
  wire fill2_same = copy2_valid & (copy2_entry == p3_entry) & (copy2_sector == p3_sector);

  // one fill per sector of an open line, so at most one of the three matches
  wire [255:0] fill_row = ({256{fill0_same}} & fill_data) | ({256{fill1_same}} & copy1_data) | ({256{fill2_same}} & copy2_data);
  wire [127:0] fill_operand = p3_window ? fill_row[255:128] : fill_row[127:0];
  wire [127:0] fill_sibling = p3_window ? fill_row[127:0] : fill_row[255:128];

  assign fill_same = fill0_same | fill1_same | fill2_same;
  assign fill_same_poison = (fill0_same & fill_poison) | (fill1_same & copy1_poison) | (fill2_same & copy2_poison);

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
    else if (fill_same)
      operand_early = fill_operand;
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
    else if (fill_same)
      sibling_early = fill_sibling;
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
