`timescale 1ns/1ps

module nma_east_tb;
  import nma_ref::*;

  // clocks
  real period_ns = 0.941;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #2.5 ring_clk = ~ring_clk;

  // block ports
  logic req_valid = 0;
  wire req_ready;
  logic [29:0] req_addr = 0;
  logic req_sector = 0;
  logic req_window = 0;
  logic [4:0] req_opcode = 0;
  logic [11:0] req_tag = 0;
  logic [255:0] req_data = 0;
  logic [31:0] req_be = 0;
  wire rsp_valid;
  logic rsp_ready = 1;
  wire [11:0] rsp_tag;
  wire [1:0] rsp_status;
  wire [255:0] rsp_data;
  wire mrq_valid;
  wire [29:0] mrq_addr;
  wire [5:0] mrq_id;
  wire mrq_up;
  logic mrq_credit = 0;
  logic rdd_valid = 0;
  logic [5:0] rdd_id = 0;
  logic rdd_sector = 0;
  logic [287:0] rdd_data = 0;
  wire wrd_valid;
  wire [29:0] wrd_addr;
  wire wrd_sector;
  wire [287:0] wrd_data;
  logic wrd_credit = 0;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [15:0] scan_out;

  nma dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_sector(req_sector),
    .req_window(req_window),
    .req_opcode(req_opcode),
    .req_tag(req_tag),
    .req_data(req_data),
    .req_be(req_be),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .mrq_valid(mrq_valid),
    .mrq_addr(mrq_addr),
    .mrq_id(mrq_id),
    .mrq_up(mrq_up),
    .mrq_credit(mrq_credit),
    .rdd_valid(rdd_valid),
    .rdd_id(rdd_id),
    .rdd_sector(rdd_sector),
    .rdd_data(rdd_data),
    .wrd_valid(wrd_valid),
    .wrd_addr(wrd_addr),
    .wrd_sector(wrd_sector),
    .wrd_data(wrd_data),
    .wrd_credit(wrd_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  typedef struct {
    logic [29:0] addr;
    logic sector;
    logic window;
    logic [4:0] opcode;
    logic [255:0] data;
    logic [31:0] be;
    logic [11:0] tag;
  } request_t;

  typedef struct {
    logic [29:0] addr;
    logic [4:0] opcode;
    logic [1:0] status;
    logic [255:0] response;
  } expect_t;

  typedef struct {
    int tag;
    logic [287:0] coded;
  } write_t;

  typedef struct {
    logic [5:0] id;
    logic sector;
    logic [287:0] data;
  } sector_t;

  bit trace;
  longint cycle;
  int errors;
  logic [63:0] random_state = 64'h6A09E667F3BCC909;
  int next_line = 1;

  // east side: coded memory, fetches, credits and the fill sectors the steps place on given edges
  logic [287:0] memory [logic [30:0]];
  logic [5:0] entry_of [logic [29:0]];
  longint fetch_edge [logic [29:0]];
  int fetch_count;
  sector_t rdd_plan [longint];
  bit link_up;
  int mrq_owed;
  int wrd_owed;
  bit monitoring;

  // sectors driven while mrq_up is low, as a scheduler that ignored it would
  bit flood;
  sector_t flood_sectors [$];
  int flood_index;
  int refused;
  longint last_refused_edge = -1;
  longint up_edge = -1;

  // west side
  request_t request_queue [$];
  request_t current;
  bit presenting;
  logic [11:0] next_tag = 12'h001;
  expect_t outstanding [int];
  int line_order [logic [29:0]][$];
  longint accept_edge [int];
  longint answer_edge [int];
  bit dropped [int];
  write_t write_expect [logic [30:0]][$];
  int writes_expected;
  int accepted_count;
  int response_count;
  int wrd_count;
  int fill_count;
  logic [255:0] model_data [logic [30:0]];
  bit model_poison [logic [30:0]];
  bit poison_data;

  // core reset
  longint reset_edge = -1;
  longint first_ready_edge = -1;
  bit watch_ready;

  // ring master
  logic [31:0] ring_packets [$];
  bit ring_expect_data;
  logic [15:0] ring_header;
  bit ring_monitoring;
  int ring_low_edges;

  // helpers

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return n <= 1 ? 0 : int'(next_random() % 64'(n));
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 4; i++)
      data[64*i +: 64] = next_random();
    return data;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic logic [29:0] fresh_line();
    next_line++;
    return 30'(next_line * 30'h0013_5F1D) ^ 30'h1C3_A55A;
  endfunction

  // symbol errors at distinct positions
  function automatic logic [287:0] bad_symbols(int count);
    logic [287:0] pattern;
    int position;
    int first;
    pattern = '0;
    first = random_below(36);
    for (int i = 0; i < count; i++) begin
      position = (first + 13 * i) % 36;
      pattern[8*position +: 8] = 8'(1 + random_below(255));
    end
    return pattern;
  endfunction

  function automatic logic [287:0] coded(logic [29:0] addr, logic sector);
    logic [255:0] data;
    if (!memory.exists({addr, sector})) begin
      for (int i = 0; i < 4; i++)
        data[64*i +: 64] = next_random();
      memory[{addr, sector}] = rs_encode(data);
    end
    return memory[{addr, sector}];
  endfunction

  function automatic void inject(logic [29:0] addr, logic sector, logic [287:0] pattern);
    void'(coded(addr, sector));
    memory[{addr, sector}] ^= pattern;
  endfunction

  function automatic int outcome_of(logic [29:0] addr, logic sector);
    logic [255:0] decoded;
    return rs_decode(coded(addr, sector), 1'b1, decoded);
  endfunction

  function automatic request_t make(logic [29:0] addr, logic sector, logic window, logic [4:0] opcode,
                                    logic [255:0] data, logic [31:0] be);
    request_t r;
    r.addr = addr;
    r.sector = sector;
    r.window = window;
    r.opcode = opcode;
    r.data = data;
    r.be = be;
    r.tag = next_tag;
    next_tag = next_tag == 12'hFFF ? 12'h001 : next_tag + 12'd1;
    return r;
  endfunction

  function automatic int issue(request_t r);
    request_queue.push_back(r);
    return int'(r.tag);
  endfunction

  // an integer or plain request, index i of a list
  function automatic request_t list_request(logic [29:0] addr, logic sector, int i);
    logic [255:0] data;
    data = random_data();
    case ((i + random_below(3)) % 9)
      0: return make(addr, sector, 0, OP_READ, '0, '0);
      1: return make(addr, sector, i % 2, OP_ADD, data, 32'hFFFF_FFFF);
      2: return make(addr, sector, 1, OP_WRITE, data, 32'h0FF0_F00F);
      3: return make(addr, sector, 0, OP_SWAP64, data, 32'hFFFF_FFFF);
      4: return make(addr, sector, 1, OP_XOR, data, 32'h00FF_FF00);
      5: begin
        if (i % 2)
          data[127:0] = coded(addr, sector)[287:160];
        else
          data[255:128] = coded(addr, sector)[159:32];
        return make(addr, sector, 1'(i % 2), OP_CAS64, data, 32'hFFFF_FFFF);
      end
      6: return make(addr, sector, 0, OP_WRITE, data, 32'hFFFF_FFFF);
      7: return make(addr, sector, 1, OP_UMAX, data, 32'hFFFF_FFFF);
      default: return make(addr, sector, 0, OP_ADD64, data, 32'hFFFF_FFFF);
    endcase
  endfunction

  // the model, applied in acceptance order
  function automatic void accept(request_t request);
    logic [30:0] key;
    logic [255:0] decoded;
    int outcome;
    outcome_t r;
    expect_t e;
    key = {request.addr, request.sector};
    if (!model_data.exists(key)) begin
      outcome = rs_decode(coded(request.addr, request.sector), 1'b1, decoded);
      model_data[key] = decoded;
      model_poison[key] = outcome == OUTCOME_UNCORRECTABLE;
    end
    r = execute(request.opcode, request.window, request.data, request.be, model_data[key], model_poison[key], 1'b1,
                poison_data);
    e.addr = request.addr;
    e.opcode = request.opcode;
    e.status = r.status;
    e.response = r.response;
    if (outstanding.exists(int'(request.tag)))
      fail($sformatf("bench reused tag %03h", request.tag));
    outstanding[int'(request.tag)] = e;
    line_order[request.addr].push_back(int'(request.tag));
    accept_edge[int'(request.tag)] = cycle;
    accepted_count++;
    if (r.sends) begin
      write_expect[key].push_back('{int'(request.tag), rs_encode(r.sector)});
      writes_expected++;
    end
    model_data[key] = r.sector;
    model_poison[key] = r.poison;
  endfunction

  function automatic void check_response();
    expect_t e;
    int tag;
    tag = int'(rsp_tag);
    if (dropped.exists(tag)) begin
      fail($sformatf("response to tag %03h, accepted before the core reset", rsp_tag));
      return;
    end
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response with tag %03h, which is not outstanding (duplicate or unknown)", rsp_tag));
      return;
    end
    e = outstanding[tag];
    if (rsp_status !== e.status || rsp_data !== e.response)
      fail($sformatf("tag %03h opcode %02h line %h: status %0d data %h, expected status %0d data %h", rsp_tag,
                     e.opcode, e.addr, rsp_status, rsp_data, e.status, e.response));
    if (line_order[e.addr].size() == 0 || line_order[e.addr][0] != tag) begin
      fail($sformatf("tag %03h to line %h answered out of order", rsp_tag, e.addr));
      for (int i = 0; i < line_order[e.addr].size(); i++)
        if (line_order[e.addr][i] == tag) begin
          line_order[e.addr].delete(i);
          break;
        end
    end else begin
      void'(line_order[e.addr].pop_front());
    end
    answer_edge[tag] = cycle;
    outstanding.delete(tag);
    response_count++;
  endfunction

  function automatic void check_write();
    logic [30:0] key;
    write_t w;
    key = {wrd_addr, wrd_sector};
    if (!write_expect.exists(key) || write_expect[key].size() == 0) begin
      fail($sformatf("wrd_ sector to line %h sector %0d that no request changed", wrd_addr, wrd_sector));
    end else begin
      w = write_expect[key].pop_front();
      writes_expected--;
      if (wrd_data !== w.coded)
        fail($sformatf("wrd_ line %h sector %0d of tag %03h: %h, expected %h", wrd_addr, wrd_sector, w.tag, wrd_data,
                       w.coded));
    end
    memory[key] = wrd_data;
  endfunction

  // the core reset drops every request not yet answered; an answered write must have left on wrd_
  function automatic void drop_requests();
    foreach (outstanding[tag])
      dropped[tag] = 1;
    outstanding.delete();
    line_order.delete();
    model_data.delete();
    model_poison.delete();
    poison_data = 0;
  endfunction

  // writes of dropped requests may or may not leave, and have done so by now
  function automatic void drop_writes();
    write_t kept [$];
    foreach (write_expect[key]) begin
      kept.delete();
      for (int i = 0; i < write_expect[key].size(); i++)
        if (dropped.exists(write_expect[key][i].tag))
          writes_expected--;
        else
          kept.push_back(write_expect[key][i]);
      write_expect[key] = kept;
    end
  endfunction

  // west and east monitors, request driver and scheduler
  always @(posedge clk) begin
    cycle++;

    if (monitoring && rst_n && ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(mrq_valid) ||
        $isunknown(wrd_valid) || $isunknown(mrq_up)))
      fail("control output unknown");

    if (monitoring && rsp_valid === 1'b1 && rsp_ready)
      check_response();
    if (monitoring && wrd_valid === 1'b1) begin
      check_write();
      wrd_count++;
    end
    if (rdd_valid)
      fill_count++;
    if (rdd_valid && mrq_up !== 1'b1) begin
      refused++;
      last_refused_edge = cycle;
    end
    if (watch_ready && cycle > reset_edge && req_ready === 1'b1 && first_ready_edge < 0)
      first_ready_edge = cycle;

    if (trace) begin
      if (req_valid && req_ready === 1'b1)
        $display("[%0d] request tag %03h line %h sector %0d opcode %02h", cycle, req_tag, req_addr, req_sector,
                 req_opcode);
      if (rsp_valid === 1'b1)
        $display("[%0d] response tag %03h status %0d", cycle, rsp_tag, rsp_status);
      if (mrq_valid === 1'b1)
        $display("[%0d] fetch line %h entry %0d", cycle, mrq_addr, mrq_id);
      if (rdd_valid)
        $display("[%0d] fill entry %0d sector %0d%s", cycle, rdd_id, rdd_sector, mrq_up === 1'b1 ? "" : " (mrq_up low)");
      if (wrd_valid === 1'b1)
        $display("[%0d] write line %h sector %0d", cycle, wrd_addr, wrd_sector);
    end

    // requests, in queue order
    if (req_valid && req_ready === 1'b1) begin
      accept(current);
      presenting = 0;
    end
    if (cycle == reset_edge)
      drop_requests();
    if (!presenting && request_queue.size() > 0) begin
      current = request_queue.pop_front();
      presenting = 1;
    end
    req_valid <= presenting;
    req_addr <= current.addr;
    req_sector <= current.sector;
    req_window <= current.window;
    req_opcode <= current.opcode;
    req_tag <= current.tag;
    req_data <= current.data;
    req_be <= current.be;

    // fetches and credits; the link drops every fetch while mrq_up is low
    if (monitoring && link_up && mrq_valid === 1'b1) begin
      entry_of[mrq_addr] = mrq_id;
      fetch_edge[mrq_addr] = cycle;
      fetch_count++;
      mrq_owed++;
    end
    if (monitoring && link_up && wrd_valid === 1'b1)
      wrd_owed++;
    if (mrq_up === 1'b1 && !link_up) begin
      up_edge = cycle - 1;
      mrq_owed = 16;
      wrd_owed = 16;
    end else if (mrq_up !== 1'b1 && link_up) begin
      mrq_owed = 0;
      wrd_owed = 0;
    end
    link_up = mrq_up === 1'b1;
    mrq_credit <= link_up && mrq_owed > 0;
    if (link_up && mrq_owed > 0)
      mrq_owed--;
    wrd_credit <= link_up && wrd_owed > 0;
    if (link_up && wrd_owed > 0)
      wrd_owed--;
  end

  // fill sectors, driven half a cycle ahead of the edge that takes them
  always @(negedge clk) begin
    sector_t s;
    if (flood && mrq_up !== 1'b1 && flood_sectors.size() > 0) begin
      s = flood_sectors[flood_index % flood_sectors.size()];
      flood_index++;
      rdd_valid = 1;
      rdd_id = s.id;
      rdd_sector = s.sector;
      rdd_data = s.data;
    end else if (rdd_plan.exists(cycle + 1)) begin
      s = rdd_plan[cycle + 1];
      rdd_plan.delete(cycle + 1);
      rdd_valid = 1;
      rdd_id = s.id;
      rdd_sector = s.sector;
      rdd_data = s.data;
    end else begin
      rdd_valid = 0;
    end
  end

  // ring monitor, packets as {header, data}
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_low_edges++;
    if (ring_low_edges >= 3)
      ring_monitoring = 1;
  end

  always @(negedge ring_clk) begin
    if (!ring_monitoring) begin
      ring_expect_data = 0;
    end else if (ring_expect_data) begin
      ring_packets.push_back({ring_header, ring_out_data});
      ring_expect_data = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_header = ring_out_data;
      ring_expect_data = 1;
    end
  end

  // steps

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic until_edge(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_accepted();
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || presenting) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (request_queue.size() > 0 || presenting)
      fail($sformatf("%0d requests never accepted", request_queue.size() + presenting));
  endtask

  task automatic wait_fetched(logic [29:0] addr);
    int waited;
    waited = 0;
    while (!fetch_edge.exists(addr) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!fetch_edge.exists(addr))
      fail($sformatf("no fetch for line %h", addr));
  endtask

  task automatic wait_quiet(int limit = 3000);
    int settled;
    int waited;
    settled = 0;
    waited = 0;
    while (settled < 8 && waited < limit) begin
      @(negedge clk);
      waited++;
      settled = request_queue.size() == 0 && !presenting && outstanding.size() == 0 && writes_expected == 0 &&
                rdd_plan.size() == 0 ? settled + 1 : 0;
    end
    if (settled < 8) begin
      fail($sformatf("no progress: %0d queued, %0d outstanding, %0d wrd_ sectors due, %0d fill sectors planned",
                     request_queue.size(), outstanding.size(), writes_expected, rdd_plan.size()));
      foreach (outstanding[tag])
        $display("  outstanding tag %03h line %h opcode %02h", tag, outstanding[tag].addr, outstanding[tag].opcode);
      outstanding.delete();
      line_order.delete();
      write_expect.delete();
      writes_expected = 0;
      request_queue.delete();
      rdd_plan.delete();
    end
  endtask

  // the line's sector on rdd_ so that it transfers at the given edge
  function automatic void plan_sector(logic [29:0] addr, logic sector, longint target);
    if (!entry_of.exists(addr))
      fail($sformatf("fill planned for line %h, which was never fetched", addr));
    else if (rdd_plan.exists(target))
      fail($sformatf("two fill sectors planned for edge %0d", target));
    else if (target <= cycle)
      fail($sformatf("fill sector planned for edge %0d in the past", target));
    else
      rdd_plan[target] = '{entry_of[addr], sector, coded(addr, sector)};
  endfunction

  function automatic bit answered(int tag);
    return answer_edge.exists(tag);
  endfunction

  function automatic longint answer_of(int tag);
    return answer_edge.exists(tag) ? answer_edge[tag] : -1;
  endfunction

  // every tag of a list answered one per cycle from the given edge
  function automatic void expect_list(string name, int tags [$], longint first, longint later);
    foreach (tags[i])
      if (answer_of(tags[i]) != first + i)
        fail($sformatf("%s: request %0d answered at r+%0d, expected r+%0d", name, i,
                       answered(tags[i]) ? answer_of(tags[i]) - later : -1, first + i - later));
  endfunction

  // a list that waited for the walk: after the list ahead of it, no later than the walk's turnaround allows,
  // then one per cycle
  function automatic void expect_waiting_list(string name, int tags [$], longint later, longint ahead_last);
    longint earliest;
    longint latest;
    earliest = later + 7 > ahead_last + 1 ? later + 7 : ahead_last + 1;
    latest = later + 7 > ahead_last + 2 ? later + 7 : ahead_last + 2;
    if (!answered(tags[0]))
      return;
    if (answer_of(tags[0]) < earliest || answer_of(tags[0]) > latest)
      fail($sformatf("%s: first request answered at r+%0d, expected r+%0d to r+%0d", name, answer_of(tags[0]) - later,
                     earliest - later, latest - later));
    for (int i = 1; i < tags.size(); i++)
      if (answer_of(tags[i]) != answer_of(tags[0]) + i)
        fail($sformatf("%s: request %0d answered %0d cycles after the first, expected %0d", name, i,
                       answer_of(tags[i]) - answer_of(tags[0]), i));
  endfunction

  function automatic longint last_answer(int tags [$]);
    longint last;
    last = -1;
    foreach (tags[i])
      if (answer_of(tags[i]) > last)
        last = answer_of(tags[i]);
    return last;
  endfunction

  function automatic void report(string name, int errors_before);
    if (errors == errors_before)
      $display("PASS %s", name);
    else
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
  endfunction

  // ring master
  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] value, output logic [15:0] result,
                             output bit error_flag);
    logic [31:0] packet;
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {1'b0, 1'b0, write, 5'd0, address};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
    waited = 0;
    while (ring_packets.size() == 0 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_packets.size() == 0) begin
      fail($sformatf("no ring response to an access of register %02h", address));
      result = 'x;
      error_flag = 1;
      return;
    end
    packet = ring_packets.pop_front();
    error_flag = packet[30];
    result = packet[15:0];
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] result;
    bit error_flag;
    ring_access(1, address, value, result, error_flag);
    if (error_flag)
      fail($sformatf("ring write of register %02h returned an error", address));
    if (address == 8'h01)
      poison_data = value[0];
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    bit error_flag;
    ring_access(0, address, 0, value, error_flag);
    if (error_flag || value !== expected)
      fail($sformatf("%s: register %02h reads %04h (error %0d), expected %04h", what, address, value, error_flag,
                     expected));
  endtask

  // a core reset whose first edge in reset is the given edge, with rst_n low for the given number of cycles;
  // returns the edge at which the first request after it may transfer
  task automatic core_reset(longint first_edge, int low_cycles, output longint ready_edge);
    longint released;
    if (cycle > first_edge - 3)
      fail($sformatf("core reset asked for edge %0d, too late at %0d", first_edge, cycle));
    until_edge(first_edge - 3);
    rst_n = 0;
    reset_edge = first_edge;
    cycles(low_cycles);
    rst_n = 1;
    released = cycle;
    watch_ready = 1;
    first_ready_edge = -1;
    ready_edge = released + 4;
    until_edge(first_edge + 8 > released + 1 ? first_edge + 8 : released + 1);
    drop_writes();
  endtask

  function automatic void check_ready_edge(string name, longint ready_edge, int tag);
    if (first_ready_edge != ready_edge)
      fail($sformatf("%s: req_ready first sampled high at edge %0d, expected %0d, the fourth after rst_n rose",
                     name, first_ready_edge, ready_edge));
    if (!accept_edge.exists(tag) || accept_edge[tag] != first_ready_edge)
      fail($sformatf("%s: first request after the reset transferred at edge %0d, req_ready rose for edge %0d", name,
                     accept_edge.exists(tag) ? accept_edge[tag] : -1, first_ready_edge));
    watch_ready = 0;
  endfunction

  // a reset with nothing in flight, so that the next misses take entries from 0 up
  task automatic quiet_reset();
    longint ready_edge;
    wait_quiet();
    core_reset(cycle + 4, 6, ready_edge);
    watch_ready = 0;
    while (mrq_up !== 1'b1)
      @(negedge clk);
    cycles(20);
  endtask

  // case 1: the later sectors of two lines close together

  task automatic pair_round(int gap, int count_a, int count_b, bit a_lower, bit interleave, int order, int spacing);
    logic [29:0] line0;
    logic [29:0] line1;
    logic [29:0] line_a;
    logic [29:0] line_b;
    int tags [2][$];
    int tags_a [$];
    int tags_b [$];
    int counts [2];
    int errors_before;
    longint base;
    longint later_a;
    longint later_b;
    logic first_a;
    logic first_b;
    string name;
    errors_before = errors;
    line0 = fresh_line();
    line1 = fresh_line();
    counts = '{count_a, count_b};

    // the lists park on the two misses, interleaved or one after the other
    if (interleave) begin
      for (int i = 0; i < 3; i++)
        for (int l = 0; l < 2; l++)
          if (i < counts[l])
            tags[l].push_back(issue(list_request(l ? line1 : line0, 1'((i + l + order) % 2), i)));
    end else begin
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < counts[l]; i++)
          tags[l].push_back(issue(list_request(l ? line1 : line0, 1'((i + order) % 2), i)));
    end
    wait_accepted();
    wait_fetched(line0);
    wait_fetched(line1);
    cycles(4);

    // line a's later sector transfers first
    if ((entry_of[line0] < entry_of[line1]) == a_lower) begin
      line_a = line0;
      line_b = line1;
      tags_a = tags[0];
      tags_b = tags[1];
    end else begin
      line_a = line1;
      line_b = line0;
      tags_a = tags[1];
      tags_b = tags[0];
    end
    first_a = 1'(order);
    first_b = 1'(order ^ spacing);
    base = cycle + 3;
    plan_sector(line_a, first_a, base);
    plan_sector(line_b, first_b, base + 1);
    later_a = base + 2 + spacing;
    later_b = later_a + gap + 1;
    plan_sector(line_a, !first_a, later_a);
    plan_sector(line_b, !first_b, later_b);
    wait_quiet();

    name = $sformatf("case 1: later sectors %0d cycles apart, lists %0d+%0d, first line in the %s entry%s",
                     gap, tags_a.size(), tags_b.size(), a_lower ? "lower" : "higher", interleave ? ", interleaved" : "");
    expect_list(name, tags_a, later_a + 7, later_a);
    expect_waiting_list({name, ", second line"}, tags_b, later_b, last_answer(tags_a));
    if (trace)
      $display("%s: first line answered from r+%0d, second from r+%0d of its own later sector", name,
               answer_of(tags_a[0]) - later_a, answer_of(tags_b[0]) - later_b);
    report(name, errors_before);
  endtask

  // two lines open while a third line's list replays, the higher entry first; the lower entry goes first if it
  // waits when the walk frees, and an entry that only arrives then goes behind a waiting one
  task automatic both_wait_round(int gap, int count_low, int count_high);
    logic [29:0] busy;
    logic [29:0] line0;
    logic [29:0] line1;
    logic [29:0] low;
    logic [29:0] high;
    int tags_busy [$];
    int tags [2][$];
    int tags_low [$];
    int tags_high [$];
    int tags_first [$];
    int tags_second [$];
    int errors_before;
    longint base;
    longint later_busy;
    longint later_high;
    longint later_low;
    longint start;
    bit low_first;
    bit expect_low_first;
    string name;
    errors_before = errors;
    busy = fresh_line();
    line0 = fresh_line();
    line1 = fresh_line();
    for (int i = 0; i < 6; i++)
      tags_busy.push_back(issue(list_request(busy, 1'(i % 2), i)));
    for (int i = 0; i < 3; i++) begin
      if (i < count_low)
        tags[0].push_back(issue(list_request(line0, 1'(i % 2), i)));
      if (i < count_high)
        tags[1].push_back(issue(list_request(line1, 1'((i + 1) % 2), i)));
    end
    wait_accepted();
    wait_fetched(busy);
    wait_fetched(line0);
    wait_fetched(line1);
    cycles(4);
    if (entry_of[line0] < entry_of[line1]) begin
      low = line0;
      high = line1;
      tags_low = tags[0];
      tags_high = tags[1];
    end else begin
      low = line1;
      high = line0;
      tags_low = tags[1];
      tags_high = tags[0];
    end

    base = cycle + 3;
    plan_sector(busy, 0, base);
    plan_sector(high, 0, base + 1);
    plan_sector(low, 1, base + 2);
    later_busy = base + 3;
    plan_sector(busy, 1, later_busy);
    later_high = later_busy + 2;
    later_low = later_high + gap + 1;
    plan_sector(high, 1, later_high);
    plan_sector(low, 0, later_low);
    wait_quiet();

    name = $sformatf("case 1: behind a list of 6, later sectors at r+2 (higher entry) and r+%0d (lower entry), lists %0d+%0d",
                     later_low - later_busy, tags_high.size(), tags_low.size());
    expect_list({name, ", busy line"}, tags_busy, later_busy + 7, later_busy);

    // the walk that follows the busy list starts at the edge six before its first answer; a line is waiting there
    // if its later sector transferred two or more edges before, and arriving if one edge before
    low_first = answered(tags_low[0]) && (!answered(tags_high[0]) || answer_of(tags_low[0]) < answer_of(tags_high[0]));
    start = (low_first ? answer_of(tags_low[0]) : answer_of(tags_high[0])) - 6;
    if (later_low <= start - 2)
      expect_low_first = 1;
    else if (later_high <= start - 2)
      expect_low_first = 0;
    else
      expect_low_first = later_low == start - 1;
    if (low_first != expect_low_first)
      fail($sformatf("%s: the %s entry %0d replayed first from the walk start at r+%0d, expected the %s entry", name,
                     low_first ? "lower" : "higher", low_first ? entry_of[low] : entry_of[high], start - later_busy,
                     expect_low_first ? "lower" : "higher"));
    tags_first = low_first ? tags_low : tags_high;
    tags_second = low_first ? tags_high : tags_low;
    expect_waiting_list({name, ", first line after it"}, tags_first, low_first ? later_low : later_high,
                        last_answer(tags_busy));
    expect_waiting_list({name, ", second line after it"}, tags_second, low_first ? later_high : later_low,
                        last_answer(tags_first));
    if (trace)
      $display("%s: %s entry first, walk start at r+%0d", name, low_first ? "lower" : "higher", start - later_busy);
    report(name, errors_before);
  endtask

  task automatic run_case_1();
    int counts [5][2] = '{'{1, 1}, '{1, 3}, '{3, 1}, '{2, 2}, '{3, 3}};
    int round;
    int errors_before;
    errors_before = errors;
    round = 0;
    for (int gap = 0; gap < 3; gap++)
      for (int c = 0; c < 5; c++) begin
        pair_round(gap, counts[c][0], counts[c][1], round % 2, (round / 2) % 2, round % 2, round % 3);
        round++;
      end
    for (int gap = 0; gap < 6; gap++) begin
      both_wait_round(gap, 1 + gap % 3, 3 - gap % 3);
      both_wait_round(gap, 3, 3);
    end
    report("case 1: two lines opening close together", errors_before);
  endtask

  // case 2: a line opens while the walk replays another line's list

  int source_seen [4];

  function automatic string source_name(int source);
    case (source)
      0: return "decoder output";
      1: return "copy 1";
      2: return "copy 2";
      default: return "data SRAM row";
    endcase
  endfunction

  task automatic busy_round(int shift, int error_symbols, bit lower_new, bit policy, int earlier_at);
    logic [29:0] busy;
    logic [29:0] fresh;
    logic later_sector;
    logic other_sector;
    int tags_busy [$];
    int tags_new [$];
    logic sectors_new [$];
    int errors_before;
    longint base;
    longint later_busy;
    longint later_new;
    longint earlier_new;
    longint p3;
    int source;
    string name;
    string sources;
    errors_before = errors;
    if (policy != poison_data)
      ring_write(8'h01, {15'd0, policy});
    busy = fresh_line();
    fresh = fresh_line();
    later_sector = 1'(shift % 2);
    // negated outside the pattern below, because Verilator stores a negation in it unmasked (ff for 1, fe for 0)
    other_sector = !later_sector;
    if (error_symbols > 0)
      inject(fresh, later_sector, bad_symbols(error_symbols));

    // the new line's first request to its later sector, then one to each sector
    sectors_new = '{later_sector, later_sector, other_sector};
    if (lower_new)
      foreach (sectors_new[i])
        tags_new.push_back(issue(list_request(fresh, sectors_new[i], i)));
    for (int i = 0; i < 6; i++)
      tags_busy.push_back(issue(list_request(busy, 1'(i % 2), i + shift)));
    if (!lower_new)
      foreach (sectors_new[i])
        tags_new.push_back(issue(list_request(fresh, sectors_new[i], i)));
    wait_accepted();
    wait_fetched(busy);
    wait_fetched(fresh);
    cycles(4);

    // the busy walk takes its six requests from later_busy + 2 to later_busy + 7
    base = cycle + 7;
    plan_sector(busy, 0, base);
    later_busy = base + 1;
    plan_sector(busy, 1, later_busy);
    later_new = later_busy + 7 - shift;
    earlier_new = later_new - 1 - earlier_at;
    while (earlier_new == base || earlier_new == later_busy)
      earlier_new--;
    plan_sector(fresh, other_sector, earlier_new);
    plan_sector(fresh, later_sector, later_new);
    wait_quiet();

    name = $sformatf("case 2: later sector at r+%0d of a line with 6 parked, %s, entry %s, poison_data %0d", 7 - shift,
                     error_symbols == 0 ? "clean" : (error_symbols == 1 ? "corrected" : "poisoned"),
                     lower_new ? "lower" : "higher", policy);
    expect_list({name, ", busy line"}, tags_busy, later_busy + 7, later_busy);
    expect_waiting_list({name, ", new line"}, tags_new, later_new, last_answer(tags_busy));
    sources = "";
    foreach (tags_new[i])
      if (answered(tags_new[i])) begin
        p3 = answer_of(tags_new[i]) - 3;
        source = sectors_new[i] == later_sector ? int'(p3 - later_new - 4) : int'(p3 - earlier_new - 4);
        source = source > 3 ? 3 : source;
        if (source >= 0)
          source_seen[source]++;
        sources = {sources, i == 0 ? "" : ", ", source < 0 ? "before the fill" : source_name(source)};
      end
    $display("  %s: the new line's requests took their sectors from %s", name, sources);
    report(name, errors_before);
  endtask

  task automatic run_case_2();
    int errors_before;
    int round;
    errors_before = errors;
    source_seen = '{0, 0, 0, 0};
    round = 0;
    for (int shift = 0; shift < 6; shift++)
      for (int bad = 0; bad < 3; bad++) begin
        busy_round(shift, bad == 0 ? 0 : (bad == 1 ? 1 : 2), round % 2, (round / 3) % 2, round % 4);
        round++;
      end
    if (poison_data)
      ring_write(8'h01, 16'h0000);
    for (int source = 1; source < 4; source++)
      if (source_seen[source] == 0)
        fail($sformatf("case 2: no request of a late-opening line took its sector from the %s", source_name(source)));
    $display("  case 2: sources taken: decoder output %0d, copy 1 %0d, copy 2 %0d, data SRAM row %0d", source_seen[0],
             source_seen[1], source_seen[2], source_seen[3]);
    report("case 2: a line that opens while the walk is busy", errors_before);
  endtask

  // case 3: a core reset while the second sector is in the east register or one edge later

  task automatic reset_round(int offset, logic later_sector, int low_cycles, bit stale_first);
    logic [29:0] old_line;
    logic [29:0] new_line;
    int old_tags [$];
    int new_tags [$];
    int errors_before;
    longint base;
    longint later;
    longint ready_edge;
    longint new_later;
    logic first_new;
    string name;
    errors_before = errors;
    name = $sformatf("case 3: core reset at r+%0d, later sector %0d, rst_n low %0d cycles, new fill %s first", offset,
                     later_sector, low_cycles, stale_first ? "on the stale mark's sector" : "on the other sector");
    quiet_reset();
    old_line = fresh_line();
    new_line = fresh_line();
    for (int i = 0; i < 3; i++)
      old_tags.push_back(issue(list_request(old_line, 1'(i % 2), i)));
    wait_accepted();
    wait_fetched(old_line);
    cycles(4);

    base = cycle + 4;
    plan_sector(old_line, !later_sector, base);
    later = base + 2;
    plan_sector(old_line, later_sector, later);

    // the new miss waits at the port and transfers in the first cycle of req_ready
    fork
      core_reset(later + offset, low_cycles, ready_edge);
      begin
        until_edge(later + offset);
        new_tags.push_back(issue(make(new_line, later_sector, 0, OP_ADD, random_data(), 32'hFFFF_FFFF)));
        new_tags.push_back(issue(make(new_line, !later_sector, 1, OP_READ, '0, '0)));
        new_tags.push_back(issue(list_request(new_line, later_sector, 3)));
      end
    join
    wait_accepted();
    check_ready_edge(name, ready_edge, new_tags[0]);
    wait_fetched(new_line);
    if (entry_of[new_line] != entry_of[old_line])
      fail($sformatf("%s: the new miss took entry %0d, the old line had entry %0d", name, entry_of[new_line],
                     entry_of[old_line]));

    // one new sector alone must not open the entry, whichever stale mark the old fill left
    first_new = stale_first ? !later_sector : later_sector;
    plan_sector(new_line, first_new, cycle + 3);
    cycles(30);
    foreach (new_tags[i])
      if (answered(new_tags[i]))
        fail($sformatf("%s: request %0d of the new line answered with only sector %0d filled", name, i, first_new));
    new_later = cycle + 3;
    plan_sector(new_line, !first_new, new_later);
    wait_quiet();
    foreach (old_tags[i])
      if (answered(old_tags[i]) && answer_of(old_tags[i]) > later + offset)
        fail($sformatf("%s: request %0d of the old line answered after the reset", name, i));
    expect_list({name, ", new line"}, new_tags, new_later + 7, new_later);
    report(name, errors_before);
  endtask

  task automatic run_case_3();
    int errors_before;
    errors_before = errors;
    for (int offset = 0; offset < 4; offset++)
      for (int round = 0; round < 2; round++)
        reset_round(offset, 1'(round ^ (offset % 2)), round == 0 ? 1 : 6, round == 1);
    report("case 3: core reset at the east register", errors_before);
  endtask

  // case 4: sectors driven while mrq_up is low are refused

  task automatic refuse_round(int low_cycles, bit mid_fill);
    logic [29:0] old_line;
    logic [29:0] new_line;
    int new_tags [$];
    int errors_before;
    int refused_before;
    longint first_edge;
    longint ready_edge;
    longint later;
    string name;
    logic [287:0] clean;
    errors_before = errors;
    name = $sformatf("case 4: fill sectors while mrq_up is low, rst_n low %0d cycles%s", low_cycles,
                     mid_fill ? ", one line half filled at the reset" : "");
    quiet_reset();
    old_line = fresh_line();
    new_line = fresh_line();
    if (mid_fill) begin
      for (int i = 0; i < 2; i++)
        void'(issue(list_request(old_line, 1'(i), i)));
      wait_accepted();
      wait_fetched(old_line);
      plan_sector(old_line, 0, cycle + 3);
      cycles(6);
    end

    // both sectors of entries 0 and 1, with one and two bad symbols, which the counters would show
    flood_sectors.delete();
    flood_index = 0;
    for (int i = 0; i < 4; i++) begin
      clean = rs_encode(random_data());
      flood_sectors.push_back('{6'(i / 2), 1'(i % 2), clean ^ bad_symbols(1 + i % 2)});
    end
    refused_before = refused;
    flood = 1;
    first_edge = cycle + 4;
    fork
      core_reset(first_edge, low_cycles, ready_edge);
      begin
        until_edge(first_edge);
        new_tags.push_back(issue(make(new_line, 0, 0, OP_READ, '0, '0)));
        new_tags.push_back(issue(list_request(new_line, 1, 1)));
      end
    join
    while (mrq_up !== 1'b1)
      @(negedge clk);
    flood = 0;
    @(negedge clk);
    wait_accepted();
    check_ready_edge(name, ready_edge, new_tags[0]);
    if (refused - refused_before < low_cycles + 2)
      fail($sformatf("%s: only %0d sectors were driven while mrq_up was low", name, refused - refused_before));
    if (last_refused_edge != up_edge)
      fail($sformatf("%s: the last refused sector came at edge %0d, mrq_up rose at %0d", name, last_refused_edge,
                     up_edge));

    wait_fetched(new_line);
    if (entry_of[new_line] > 1)
      fail($sformatf("%s: the new miss took entry %0d, not one that the refused sectors named", name,
                     entry_of[new_line]));
    plan_sector(new_line, 1, cycle + 3);
    cycles(30);
    foreach (new_tags[i])
      if (answered(new_tags[i]))
        fail($sformatf("%s: request %0d answered with only one sector filled", name, i));
    later = cycle + 3;
    plan_sector(new_line, 0, later);
    wait_quiet();
    expect_list({name, ", new line"}, new_tags, later + 7, later);
    ring_expect(8'h02, 16'h0000, {name, ", CORRECTED"});
    ring_expect(8'h03, 16'h0000, {name, ", UNCORRECTABLE"});
    report(name, errors_before);
  endtask

  task automatic run_case_4();
    int errors_before;
    errors_before = errors;
    refuse_round(1, 0);
    refuse_round(8, 0);
    refuse_round(1, 1);
    refuse_round(8, 1);
    report("case 4: fill sectors refused while mrq_up is low", errors_before);
  endtask

  // case 5: a poisoned later sector under an atomic, with a full-sector write behind it

  task automatic poison_round(logic later_sector, int spacing, bit policy, int variant);
    logic [29:0] addr;
    int tags [$];
    int errors_before;
    int tag;
    longint base;
    longint later;
    string name;
    errors_before = errors;
    if (policy != poison_data)
      ring_write(8'h01, {15'd0, policy});
    addr = fresh_line();
    inject(addr, later_sector, bad_symbols(2 + variant % 2));
    if (outcome_of(addr, later_sector) != OUTCOME_UNCORRECTABLE)
      fail("case 5: the injected sector is not uncorrectable");
    name = $sformatf("case 5: poisoned later sector %0d, sectors %0d cycles apart, poison_data %0d, list %0d",
                     later_sector, spacing, policy, variant);

    case (variant)
      0: begin
        tags.push_back(issue(make(addr, later_sector, 0, OP_ADD, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 1, OP_WRITE, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 0, OP_READ, '0, '0)));
        tags.push_back(issue(make(addr, later_sector, 1, OP_XOR, random_data(), 32'hFFFF_FFFF)));
      end
      1: begin
        tags.push_back(issue(make(addr, later_sector, 1, OP_CAS64, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 0, OP_WRITE, random_data(), 32'h00FF_FF00)));
        tags.push_back(issue(make(addr, later_sector, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, !later_sector, 0, OP_ADD, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 1, OP_ADD64, random_data(), 32'hFFFF_FFFF)));
      end
      default: begin
        tags.push_back(issue(make(addr, !later_sector, 1, OP_SWAP, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 1, OP_SMAX, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 1, OP_WRITE, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 1, OP_ADD, random_data(), 32'hFFFF_FFFF)));
        tags.push_back(issue(make(addr, later_sector, 0, OP_READ, '0, '0)));
      end
    endcase
    wait_accepted();
    wait_fetched(addr);
    cycles(4);
    base = cycle + 3;
    plan_sector(addr, !later_sector, base);
    later = base + 1 + spacing;
    plan_sector(addr, later_sector, later);
    wait_quiet();
    expect_list(name, tags, later + 7, later);

    // the write cleared the bit, so a later hit is clean
    tag = issue(make(addr, later_sector, 0, OP_OR, random_data(), 32'hFFFF_FFFF));
    wait_quiet();
    if (answered(tag) && answer_of(tag) - accept_edge[tag] != 6)
      fail($sformatf("%s: hit after the list answered after %0d cycles", name, answer_of(tag) - accept_edge[tag]));
    report(name, errors_before);
  endtask

  task automatic run_case_5();
    int errors_before;
    int round;
    errors_before = errors;
    round = 0;
    for (int variant = 0; variant < 3; variant++)
      for (int spacing = 0; spacing < 3; spacing++) begin
        poison_round(1'(round % 2), spacing, (round / 2) % 2, variant);
        round++;
      end
    if (poison_data)
      ring_write(8'h01, 16'h0000);
    report("case 5: poisoned later sector with an atomic and a full-sector write parked", errors_before);
  endtask

  initial begin
    string only;
    trace = $test$plusargs("trace");
    only = "";
    void'($value$plusargs("case=%s", only));
    $display("east register fill bench, clock period %0.3f ns", period_ns);

    fork
      begin
        repeat (10) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    monitoring = 1;
    while (mrq_up !== 1'b1 && cycle < 100)
      @(negedge clk);
    if (mrq_up !== 1'b1)
      fail("mrq_up did not rise after the first reset");
    cycles(20);

    if (only == "" || only == "1")
      run_case_1();
    if (only == "" || only == "2")
      run_case_2();
    if (only == "" || only == "3")
      run_case_3();
    if (only == "" || only == "4")
      run_case_4();
    if (only == "" || only == "5")
      run_case_5();

    wait_quiet();
    $display("requests %0d, responses %0d, wrd_ sectors %0d, fill sectors %0d (%0d while mrq_up was low), cycles %0d",
             accepted_count, response_count, wrd_count, fill_count, refused, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog: the run took too long");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
