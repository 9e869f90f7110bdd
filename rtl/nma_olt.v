module nma_olt (
  input clk,
  input rst,
  input scan_en,
  input head_valid,
  input [29:0] head_addr,
  input head_sector,
  input head_window,
  input [4:0] head_opcode,
  input [11:0] head_tag,
  input [255:0] head_data,
  input [31:0] head_be,
  output head_take,
  input replay_valid,
  input [5:0] replay_entry,
  input [5:0] replay_slot,
  input replay_sector,
  input replay_window,
  input [4:0] replay_opcode,
  input [11:0] replay_tag,
  input [255:0] replay_data,
  input [31:0] replay_be,
  output replay_take,
  output replay_last,
  output replay_start_valid,
  output [5:0] replay_start_entry,
  output [5:0] replay_start_slot,
  input slot_available,
  input [5:0] free_slot,
  output park_write,
  output park_valid,
  output park_append,
  output [5:0] park_tail,
  output fetch_valid,
  output [29:0] fetch_addr,
  output [5:0] fetch_id,
  input fetch_ready,
  input arrive_valid,
  input [5:0] arrive_entry,
  input arrive_sector,
  input fill_valid,
  input [5:0] fill_entry,
  input fill_sector,
  input fill_poison,
  input poison_clear,
  input [5:0] poison_clear_entry,
  input poison_clear_sector,
  input [63:0] busy_entries,
  input rsp_slot_available,
  output rsp_slot_take,
  output reg p2_valid,
  input p3_ready,
  output reg [5:0] p2_entry,
  output reg p2_sector,
  output reg p2_window,
  output reg [4:0] p2_opcode,
  output reg [11:0] p2_tag,
  output reg [29:0] p2_addr,
  output reg [31:0] p2_be,
  output reg [255:0] p2_data,
  output reg p2_poison,
  output data_read_enable,
  output [6:0] data_read_address
);

  integer i;
  integer j;

  // entry state: INVALID when valid is low, FILLING when open is low, else OPEN
  reg [63:0] valid;
  reg [63:0] open;
  reg [63:0] pending;
  reg [63:0] filled0;
  reg [63:0] filled1;
  reg [63:0] poison0;
  reg [63:0] poison1;
  wire [64*30-1:0] tags;
  wire [64*6-1:0] heads;
  reg [5:0] tail [0:63];

  // age matrix, older[i][j] for i < j is set when entry i was used before entry j
  reg [63:0] older [0:63];

  reg victim_valid;
  reg [63:0] victim;
  wire victim_usable;

  // tag compare
  reg [63:0] hit;

  always @(*) begin
    for (i = 0; i < 64; i = i + 1)
      hit[i] = head_valid & valid[i] & (tags[30*i +: 30] == head_addr);
  end

  // a filling entry always holds its miss request, so its list is never empty
  wire hit_any = |hit;
  wire hit_go = |(hit & ~pending);
  wire hit_park = |(hit & pending);

  reg [5:0] hit_entry;
  reg [5:0] victim_entry;
  reg [5:0] hit_tail;

  always @(*) begin
    hit_entry = 6'd0;
    victim_entry = 6'd0;
    hit_tail = 6'd0;
    for (i = 0; i < 64; i = i + 1) begin
      hit_entry = hit_entry | (hit[i] ? i[5:0] : 6'd0);
      victim_entry = victim_entry | (victim[i] ? i[5:0] : 6'd0);
      hit_tail = hit_tail | (hit[i] ? tail[i] : 6'd0);
    end
  end

  // P1 decision
  wire p2_hold = p2_valid & ~p3_ready;
  wire p2_free = ~p2_hold & rsp_slot_available;
  wire new_request = head_valid & ~replay_valid;
  wire new_go = new_request & hit_go & p2_free;
  wire new_park = new_request & hit_park & slot_available;
  wire new_miss = new_request & ~hit_any & victim_usable & slot_available;
  wire new_allocate = new_miss & fetch_ready;

  assign replay_take = replay_valid & p2_free;
  assign replay_last = (tail[replay_entry] == replay_slot);
  assign head_take = new_go | new_park | new_allocate;
  assign rsp_slot_take = new_go | replay_take;

  // the offered slot is free, so its rows are written whether or not the request parks
  assign park_write = new_request & slot_available;
  assign park_valid = new_park | new_allocate;
  assign park_append = new_park;
  assign park_tail = hit_tail;

  assign fetch_valid = new_miss;
  assign fetch_addr = head_addr;
  assign fetch_id = victim_entry;

  wire [63:0] allocated = victim & {64{new_allocate}};
  wire [63:0] parked = hit & {64{new_park}};

  // data SRAM read, P2 reads its own row again while it waits
  wire p1_valid = head_valid | replay_valid;
  wire [5:0] p1_entry = replay_valid ? replay_entry : hit_entry;
  wire p1_sector = replay_valid ? replay_sector : head_sector;

  assign data_read_enable = p1_valid | p2_hold;
  assign data_read_address = p2_hold ? {p2_entry, p2_sector} : {p1_entry, p1_sector};

  // a sector leaving the decoder gives its poison bit in the cycle before the bit is written
  wire hit_poison = |(hit & (head_sector ? poison1 : poison0));
  wire replay_poison = replay_sector ? poison1[replay_entry] : poison0[replay_entry];
  wire stored_poison = replay_valid ? replay_poison : hit_poison;
  wire p1_filling = fill_valid & (fill_entry == p1_entry) & (fill_sector == p1_sector);
  wire p1_poison = p1_filling ? fill_poison : stored_poison;
  wire p2_filling = fill_valid & (fill_entry == p2_entry) & (fill_sector == p2_sector);
  wire held_poison = p2_filling ? fill_poison : (p2_sector ? poison1[p2_entry] : poison0[p2_entry]);

  // P2 register
  wire p2_clk;

  nma_icg u_p2_icg (
    .clk(clk),
    .enable(p1_valid & ~p2_hold),
    .test_enable(scan_en),
    .gated_clk(p2_clk)
  );

  always @(posedge p2_clk) begin
    p2_entry <= p1_entry;
    p2_sector <= p1_sector;
    p2_window <= replay_valid ? replay_window : head_window;
    p2_opcode <= replay_valid ? replay_opcode : head_opcode;
    p2_tag <= replay_valid ? replay_tag : head_tag;
    p2_addr <= replay_valid ? tags[30*replay_entry +: 30] : head_addr;
    p2_be <= replay_valid ? replay_be : head_be;
    p2_data <= replay_valid ? replay_data : head_data;
  end

  always @(posedge clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= new_go | replay_take | p2_hold;
    p2_poison <= p2_hold ? held_poison : p1_poison;
  end

  // arrival of a line's second sector from the east register
  reg [63:0] arriving;

  always @(*) begin
    for (i = 0; i < 64; i = i + 1)
      arriving[i] = arrive_valid & (arrive_entry == i[5:0]) & (arrive_sector ? filled0[i] : filled1[i]);
  end

  // entry state
  always @(posedge clk) begin
    for (i = 0; i < 64; i = i + 1) begin
      if (rst) begin
        valid[i] <= 1'b0;
        pending[i] <= 1'b0;
      end else begin
        if (allocated[i]) begin
          valid[i] <= 1'b1;
          pending[i] <= 1'b1;
        end else if (replay_take & replay_last & (replay_entry == i[5:0])) begin
          pending[i] <= 1'b0;
        end
      end

      if (allocated[i]) begin
        open[i] <= 1'b0;
        filled0[i] <= 1'b0;
        filled1[i] <= 1'b0;
        poison0[i] <= 1'b0;
        poison1[i] <= 1'b0;
      end else begin
        if (arriving[i])
          open[i] <= 1'b1;
        if (arrive_valid & (arrive_entry == i[5:0]) & ~arrive_sector)
          filled0[i] <= 1'b1;
        if (arrive_valid & (arrive_entry == i[5:0]) & arrive_sector)
          filled1[i] <= 1'b1;
        if (fill_valid & (fill_entry == i[5:0]) & ~fill_sector)
          poison0[i] <= fill_poison;
        if (fill_valid & (fill_entry == i[5:0]) & fill_sector)
          poison1[i] <= fill_poison;
        if (poison_clear & (poison_clear_entry == i[5:0]) & ~poison_clear_sector)
          poison0[i] <= 1'b0;
        if (poison_clear & (poison_clear_entry == i[5:0]) & poison_clear_sector)
          poison1[i] <= 1'b0;
      end

      if (allocated[i] | parked[i])
        tail[i] <= free_slot;
    end
  end

  // line address and list head, loaded only at allocation
  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : entry
      wire entry_clk;

      nma_icg u_icg (
        .clk(clk),
        .enable(allocated[k]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      reg [29:0] line;
      reg [5:0] first;

      always @(posedge entry_clk) begin
        line <= head_addr;
        first <= free_slot;
      end

      assign tags[30*k +: 30] = line;
      assign heads[6*k +: 6] = first;
    end
  endgenerate

  // replay start, lowest open entry first
  // a line whose second sector is in the east register opens at the end of the cycle, but its replay starts in the
  // cycle itself from the register's id when no open line waits, which keeps the decode of the id off the
  // priority choice
  wire [63:0] replay_ready = valid & open & pending;
  reg [5:0] start_entry;

  always @(*) begin
    start_entry = 6'd0;
    for (i = 63; i >= 0; i = i - 1)
      if (replay_ready[i])
        start_entry = i[5:0];
  end

  wire open_waiting = |replay_ready;
  wire arrive_start = |(arriving & valid & pending);

  assign replay_start_valid = open_waiting | arrive_start;
  assign replay_start_entry = open_waiting ? start_entry : arrive_entry;
  assign replay_start_slot = open_waiting ? heads[6*start_entry +: 6] : heads[6*arrive_entry +: 6];

  // LRU update at P2
  always @(posedge clk) begin
    if (p2_valid) begin
      for (i = 0; i < 64; i = i + 1) begin
        for (j = i + 1; j < 64; j = j + 1) begin
          if (p2_entry == i[5:0])
            older[i][j] <= 1'b0;
          if (p2_entry == j[5:0])
            older[i][j] <= 1'b1;
        end
      end
    end
  end

  // victim for the next cycle, from registers only, so that the tag compare stays off this path
  reg [63:0] p2_here;
  reg [63:0] candidate;
  reg [63:0] least_recent;
  reg [63:0] invalid_other;
  reg [63:0] first_invalid;

  wire [63:0] victim_held = victim & {64{victim_valid}};

  always @(*) begin
    for (i = 0; i < 64; i = i + 1)
      p2_here[i] = p2_valid & (p2_entry == i[5:0]);
    candidate = valid & open & ~pending & ~busy_entries & ~p2_here;
    for (i = 0; i < 64; i = i + 1) begin
      least_recent[i] = candidate[i];
      for (j = 0; j < i; j = j + 1)
        least_recent[i] = least_recent[i] & (~older[j][i] | ~candidate[j]);
      for (j = i + 1; j < 64; j = j + 1)
        least_recent[i] = least_recent[i] & (older[i][j] | ~candidate[j]);
    end
    // offer a different invalid entry, because the held one may be taken this cycle
    invalid_other = ~valid & ~victim_held;
    for (i = 0; i < 64; i = i + 1) begin
      first_invalid[i] = invalid_other[i];
      for (j = 0; j < i; j = j + 1)
        first_invalid[i] = first_invalid[i] & ~invalid_other[j];
    end
  end

  wire invalid_other_any = |invalid_other;
  wire invalid_held = |(victim_held & ~valid);

  always @(posedge clk) begin
    if (rst)
      victim_valid <= 1'b0;
    else
      victim_valid <= invalid_other_any | invalid_held | (|candidate);
    if (invalid_other_any)
      victim <= first_invalid;
    else if (~invalid_held)
      victim <= least_recent;
  end

  // an entry allocated or moved to P2 since the choice is refused, so the miss waits a cycle
  assign victim_usable = |(victim_held & (~valid | (~pending & ~p2_here)));

endmodule
