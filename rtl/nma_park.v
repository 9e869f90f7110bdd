module nma_park (
  input clk,
  input rst,
  input park_write,
  input park_valid,
  input park_append,
  input [5:0] park_tail,
  input park_sector,
  input park_window,
  input [4:0] park_opcode,
  input [11:0] park_tag,
  input [255:0] park_data,
  input [31:0] park_be,
  output reg slot_available,
  output reg [5:0] free_slot,
  input replay_start_valid,
  input [5:0] replay_start_entry,
  input [5:0] replay_start_slot,
  input replay_take,
  input replay_last,
  output reg replay_valid,
  output reg [5:0] replay_entry,
  output reg [5:0] replay_slot,
  output replay_sector,
  output replay_window,
  output [4:0] replay_opcode,
  output [11:0] replay_tag,
  output [255:0] replay_data,
  output [31:0] replay_be
);

  integer i;

  reg [63:0] free;
  reg [5:0] link [0:63];

  // free list, with the next slot offered from a register
  reg [63:0] other_free;
  reg [5:0] first_free;

  always @(*) begin
    for (i = 0; i < 64; i = i + 1)
      other_free[i] = free[i] & ~(slot_available & (free_slot == i[5:0]));
    first_free = 6'd0;
    for (i = 63; i >= 0; i = i - 1)
      if (other_free[i])
        first_free = i[5:0];
  end

  wire offer_kept = slot_available & ~park_valid;
  wire other_free_any = |other_free;

  always @(posedge clk) begin
    if (rst)
      slot_available <= 1'b0;
    else
      slot_available <= offer_kept | other_free_any | replay_take;
    if (~offer_kept)
      free_slot <= other_free_any ? first_free : replay_slot;
  end

  always @(posedge clk) begin
    for (i = 0; i < 64; i = i + 1) begin
      if (rst)
        free[i] <= 1'b1;
      else if (park_valid & (free_slot == i[5:0]))
        free[i] <= 1'b0;
      else if (replay_take & (replay_slot == i[5:0]))
        free[i] <= 1'b1;
    end
  end

  // next-slot links
  always @(posedge clk) begin
    for (i = 0; i < 64; i = i + 1)
      if (park_valid & park_append & (park_tail == i[5:0]))
        link[i] <= free_slot;
  end

  // replay walk
  wire replay_next = replay_take & ~replay_last;
  wire replay_start = ~replay_valid & replay_start_valid;
  wire [5:0] next_slot = link[replay_slot];

  always @(posedge clk) begin
    if (rst)
      replay_valid <= 1'b0;
    else if (replay_start)
      replay_valid <= 1'b1;
    else if (replay_take & replay_last)
      replay_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (replay_start) begin
      replay_entry <= replay_start_entry;
      replay_slot <= replay_start_slot;
    end else if (replay_next) begin
      replay_slot <= next_slot;
    end
  end

  // the row of the request at P1 is read again while it waits, so the read data is always its own
  wire read_enable = replay_valid | replay_start_valid;
  wire [5:0] read_address = ~replay_valid ? replay_start_slot : (replay_next ? next_slot : replay_slot);

  // request rows
  wire [63:0] meta_write = {13'd0, park_be, park_tag, park_opcode, park_window, park_sector};
  wire [63:0] meta_read;

  nma_sram_64x64 u_meta_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(meta_read),
    .write_enable(park_write),
    .write_address(free_slot),
    .write_data(meta_write),
    .write_mask({64{1'b1}})
  );

  nma_sram_64x64 u_write_sram0 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(replay_data[63:0]),
    .write_enable(park_write),
    .write_address(free_slot),
    .write_data(park_data[63:0]),
    .write_mask({64{1'b1}})
  );

  nma_sram_64x64 u_write_sram1 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(replay_data[127:64]),
    .write_enable(park_write),
    .write_address(free_slot),
    .write_data(park_data[127:64]),
    .write_mask({64{1'b1}})
  );

  nma_sram_64x64 u_write_sram2 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(replay_data[191:128]),
    .write_enable(park_write),
    .write_address(free_slot),
    .write_data(park_data[191:128]),
    .write_mask({64{1'b1}})
  );

  nma_sram_64x64 u_write_sram3 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(replay_data[255:192]),
    .write_enable(park_write),
    .write_address(free_slot),
    .write_data(park_data[255:192]),
    .write_mask({64{1'b1}})
  );

  assign replay_sector = meta_read[0];
  assign replay_window = meta_read[1];
  assign replay_opcode = meta_read[6:2];
  assign replay_tag = meta_read[18:7];
  assign replay_be = meta_read[50:19];

endmodule
