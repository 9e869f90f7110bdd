module nma_merge (
  input [127:0] operand_old,
  input [127:0] sibling_old,
  input [127:0] operand_data,
  input [127:0] sibling_data,
  input [15:0] operand_enable,
  input [15:0] sibling_enable,
  output [127:0] operand_merged,
  output [127:0] sibling_merged
);

  genvar b;

  generate
    for (b = 0; b < 16; b = b + 1) begin : byte_lane
      assign operand_merged[8*b+7:8*b] = operand_enable[b] ? operand_data[8*b+7:8*b] : operand_old[8*b+7:8*b];
      assign sibling_merged[8*b+7:8*b] = sibling_enable[b] ? sibling_data[8*b+7:8*b] : sibling_old[8*b+7:8*b];
    end
  endgenerate

endmodule
