module nma #(parameter LANES = 4) (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input req_valid,
  output req_ready,
  input [29:0] req_addr,
  input req_sector,
  input req_window,
  input [4:0] req_opcode,
  input [11:0] req_tag,
  input [255:0] req_data,
  input [31:0] req_be,
  output rsp_valid,
  input rsp_ready,
  output [11:0] rsp_tag,
  output [1:0] rsp_status,
  output [255:0] rsp_data,
  output mrq_valid,
  output [29:0] mrq_addr,
  output [5:0] mrq_id,
  output mrq_up,
  input mrq_credit,
  input rdd_valid,
  input [5:0] rdd_id,
  input rdd_sector,
  input [287:0] rdd_data,
  output wrd_valid,
  output [29:0] wrd_addr,
  output wrd_sector,
  output [287:0] wrd_data,
  input wrd_credit,
  input ring_in_valid,
  input [15:0] ring_in_data,
  output ring_out_valid,
  output [15:0] ring_out_data,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // resets
  wire rst_n_sync;
  wire ring_rst_n_sync;

  nma_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  nma_sync u_ring_rst_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_n_sync)
  );

  wire rst = ~rst_n_sync;
  wire ring_rst = ~ring_rst_n_sync;

  // the last pipeline stages drain for two cycles after a core reset
  reg rst_late1;
  reg rst_late2;

  always @(posedge clk) begin
    rst_late1 <= rst;
    rst_late2 <= rst_late1;
  end

  // the fetch queue leaves reset after the drain, so mrq_up rises only once the answered
  // writes of P6 to P8 have left on wrd_ and the scheduler grants credits no drained write holds
  wire fetch_rst = rst | rst_late1 | rst_late2;

  // the fill input takes nothing while mrq_up is low, which refuses a sector that the scheduler
  // sent before it saw mrq_up fall
  wire fill_rst = rst | ~mrq_up;

  // a line opens as its second sector leaves the east register; its replay starts in that cycle
  wire arrive_valid;
  wire [5:0] arrive_entry;
  wire arrive_sector;

  // driven by the chains stitched after placement
  assign scan_out = 16'd0;

  // configuration
  wire atomic_enable;
  wire correct_enable;
  wire poison_data;
  wire corrected_event;
  wire uncorrectable_event;

  nma_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .atomic_enable(atomic_enable),
    .correct_enable(correct_enable),
    .poison_data(poison_data),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event)
  );

  // P0
  wire head_valid;
  wire [29:0] head_addr;
  wire head_sector;
  wire head_window;
  wire [4:0] head_opcode;
  wire [11:0] head_tag;
  wire [255:0] head_data;
  wire [31:0] head_be;
  wire head_take;

  nma_intake u_intake (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_sector(req_sector),
    .req_window(req_window),
    .req_opcode(req_opcode),
    .req_tag(req_tag),
    .req_data(req_data),
    .req_be(req_be),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_sector(head_sector),
    .head_window(head_window),
    .head_opcode(head_opcode),
    .head_tag(head_tag),
    .head_data(head_data),
    .head_be(head_be),
    .head_take(head_take)
  );

  // request slots and replay
  wire slot_available;
  wire [5:0] free_slot;
  wire park_write;
  wire park_valid;
  wire park_append;
  wire [5:0] park_tail;
  wire replay_start_valid;
  wire [5:0] replay_start_entry;
  wire [5:0] replay_start_slot;
  wire replay_take;
  wire replay_last;
  wire replay_valid;
  wire [5:0] replay_entry;
  wire [5:0] replay_slot;
  wire replay_sector;
  wire replay_window;
  wire [4:0] replay_opcode;
  wire [11:0] replay_tag;
  wire [255:0] replay_data;
  wire [31:0] replay_be;

  nma_park u_park (
    .clk(clk),
    .rst(rst),
    .park_write(park_write),
    .park_valid(park_valid),
    .park_append(park_append),
    .park_tail(park_tail),
    .park_sector(head_sector),
    .park_window(head_window),
    .park_opcode(head_opcode),
    .park_tag(head_tag),
    .park_data(head_data),
    .park_be(head_be),
    .slot_available(slot_available),
    .free_slot(free_slot),
    .replay_start_valid(replay_start_valid),
    .replay_start_entry(replay_start_entry),
    .replay_start_slot(replay_start_slot),
    .replay_take(replay_take),
    .replay_last(replay_last),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_slot(replay_slot),
    .replay_sector(replay_sector),
    .replay_window(replay_window),
    .replay_opcode(replay_opcode),
    .replay_tag(replay_tag),
    .replay_data(replay_data),
    .replay_be(replay_be)
  );

  // P1 and P2
  wire fetch_valid;
  wire [29:0] fetch_addr;
  wire [5:0] fetch_id;
  wire fetch_ready;
  wire fill_valid;
  wire [5:0] fill_entry;
  wire fill_sector;
  wire [255:0] fill_data;
  wire fill_poison;
  wire poison_clear;
  wire [5:0] poison_clear_entry;
  wire poison_clear_sector;
  wire [63:0] busy_entries;
  wire rsp_slot_available;
  wire rsp_slot_take;
  wire p2_valid;
  wire p3_ready;
  wire [5:0] p2_entry;
  wire p2_sector;
  wire p2_window;
  wire [4:0] p2_opcode;
  wire [11:0] p2_tag;
  wire [29:0] p2_addr;
  wire [31:0] p2_be;
  wire [255:0] p2_data;
  wire p2_poison;
  wire data_read_enable;
  wire [6:0] data_read_address;

  nma_olt u_olt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_sector(head_sector),
    .head_window(head_window),
    .head_opcode(head_opcode),
    .head_tag(head_tag),
    .head_data(head_data),
    .head_be(head_be),
    .head_take(head_take),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_slot(replay_slot),
    .replay_sector(replay_sector),
    .replay_window(replay_window),
    .replay_opcode(replay_opcode),
    .replay_tag(replay_tag),
    .replay_data(replay_data),
    .replay_be(replay_be),
    .replay_take(replay_take),
    .replay_last(replay_last),
    .replay_start_valid(replay_start_valid),
    .replay_start_entry(replay_start_entry),
    .replay_start_slot(replay_start_slot),
    .slot_available(slot_available),
    .free_slot(free_slot),
    .park_write(park_write),
    .park_valid(park_valid),
    .park_append(park_append),
    .park_tail(park_tail),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_id(fetch_id),
    .fetch_ready(fetch_ready),
    .arrive_valid(arrive_valid),
    .arrive_entry(arrive_entry),
    .arrive_sector(arrive_sector),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_poison(fill_poison),
    .poison_clear(poison_clear),
    .poison_clear_entry(poison_clear_entry),
    .poison_clear_sector(poison_clear_sector),
    .busy_entries(busy_entries),
    .rsp_slot_available(rsp_slot_available),
    .rsp_slot_take(rsp_slot_take),
    .p2_valid(p2_valid),
    .p3_ready(p3_ready),
    .p2_entry(p2_entry),
    .p2_sector(p2_sector),
    .p2_window(p2_window),
    .p2_opcode(p2_opcode),
    .p2_tag(p2_tag),
    .p2_addr(p2_addr),
    .p2_be(p2_be),
    .p2_data(p2_data),
    .p2_poison(p2_poison),
    .data_read_enable(data_read_enable),
    .data_read_address(data_read_address)
  );

  // line fetches
  nma_mrq u_mrq (
    .clk(clk),
    .rst(fetch_rst),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_id(fetch_id),
    .fetch_ready(fetch_ready),
    .mrq_valid(mrq_valid),
    .mrq_addr(mrq_addr),
    .mrq_id(mrq_id),
    .mrq_up(mrq_up),
    .mrq_credit(mrq_credit)
  );

  // fill decode
  nma_dec u_dec (
    .clk(clk),
    .rst(fill_rst),
    .scan_en(scan_en),
    .rdd_valid(rdd_valid),
    .rdd_id(rdd_id),
    .rdd_sector(rdd_sector),
    .rdd_data(rdd_data),
    .correct_enable(correct_enable),
    .arrive_valid(arrive_valid),
    .arrive_entry(arrive_entry),
    .arrive_sector(arrive_sector),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_poison(fill_poison),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event)
  );

  // data SRAM
  wire [255:0] data_read_data;
  wire [3:0] data_write_enable;
  wire [6:0] data_write_address;
  wire [255:0] data_write_data;

  nma_sram_128x64 u_data_sram0 (
    .clk(clk),
    .read_enable(data_read_enable),
    .read_address(data_read_address),
    .read_data(data_read_data[63:0]),
    .write_enable(data_write_enable[0]),
    .write_address(data_write_address),
    .write_data(data_write_data[63:0]),
    .write_mask({64{1'b1}})
  );

  nma_sram_128x64 u_data_sram1 (
    .clk(clk),
    .read_enable(data_read_enable),
    .read_address(data_read_address),
    .read_data(data_read_data[127:64]),
    .write_enable(data_write_enable[1]),
    .write_address(data_write_address),
    .write_data(data_write_data[127:64]),
    .write_mask({64{1'b1}})
  );

  nma_sram_128x64 u_data_sram2 (
    .clk(clk),
    .read_enable(data_read_enable),
    .read_address(data_read_address),
    .read_data(data_read_data[191:128]),
    .write_enable(data_write_enable[2]),
    .write_address(data_write_address),
    .write_data(data_write_data[191:128]),
    .write_mask({64{1'b1}})
  );

  nma_sram_128x64 u_data_sram3 (
    .clk(clk),
    .read_enable(data_read_enable),
    .read_address(data_read_address),
    .read_data(data_read_data[255:192]),
    .write_enable(data_write_enable[3]),
    .write_address(data_write_address),
    .write_data(data_write_data[255:192]),
    .write_mask({64{1'b1}})
  );

  // P3 to P8
  wire rsp_push;
  wire [11:0] rsp_push_tag;
  wire [1:0] rsp_push_status;
  wire [255:0] rsp_push_data;
  wire credit_available;
  wire credit_take;
  wire p7_valid;
  wire [29:0] p7_addr;
  wire p7_sector;
  wire [255:0] p7_data;

  nma_exec #(.LANES(LANES)) u_exec (
    .clk(clk),
    .rst(rst),
    .rst_late1(rst_late1),
    .scan_en(scan_en),
    .p2_valid(p2_valid),
    .p3_ready(p3_ready),
    .p2_entry(p2_entry),
    .p2_sector(p2_sector),
    .p2_window(p2_window),
    .p2_opcode(p2_opcode),
    .p2_tag(p2_tag),
    .p2_addr(p2_addr),
    .p2_be(p2_be),
    .p2_data(p2_data),
    .p2_poison(p2_poison),
    .sram_read_data(data_read_data),
    .atomic_enable(atomic_enable),
    .poison_data(poison_data),
    .rsp_push(rsp_push),
    .rsp_push_tag(rsp_push_tag),
    .rsp_push_status(rsp_push_status),
    .rsp_push_data(rsp_push_data),
    .poison_clear(poison_clear),
    .poison_clear_entry(poison_clear_entry),
    .poison_clear_sector(poison_clear_sector),
    .busy_entries(busy_entries),
    .credit_available(credit_available),
    .credit_take(credit_take),
    .p7_valid(p7_valid),
    .p7_addr(p7_addr),
    .p7_sector(p7_sector),
    .p7_data(p7_data),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_poison(fill_poison),
    .sram_write_enable(data_write_enable),
    .sram_write_address(data_write_address),
    .sram_write_data(data_write_data)
  );

  // sector writes
  nma_enc u_enc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rst_late(rst_late2),
    .p7_valid(p7_valid),
    .p7_addr(p7_addr),
    .p7_sector(p7_sector),
    .p7_data(p7_data),
    .wrd_valid(wrd_valid),
    .wrd_addr(wrd_addr),
    .wrd_sector(wrd_sector),
    .wrd_data(wrd_data),
    .wrd_credit(wrd_credit),
    .credit_available(credit_available),
    .credit_take(credit_take)
  );

  // responses
  nma_rsp u_rsp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot_take(rsp_slot_take),
    .slot_available(rsp_slot_available),
    .push(rsp_push),
    .push_tag(rsp_push_tag),
    .push_status(rsp_push_status),
    .push_data(rsp_push_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data)
  );

endmodule
