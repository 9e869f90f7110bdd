`timescale 1ns/1ps

module nma_tb;
  import nma_ref::*;

  // clocks and resets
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
  wire mrq_credit;
  wire rdd_valid;
  wire [5:0] rdd_id;
  wire rdd_sector;
  wire [287:0] rdd_data;
  wire wrd_valid;
  wire [29:0] wrd_addr;
  wire wrd_sector;
  wire [287:0] wrd_data;
  wire wrd_credit;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  nma_sched sched (
    .clk(clk),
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
    .wrd_credit(wrd_credit)
  );

  typedef struct {
    logic [29:0] addr;
    logic sector;
    logic window;
    logic [4:0] opcode;
    logic [255:0] data;
    logic [31:0] be;
    int gap;
  } request_t;

  typedef struct {
    int serial;
    logic [29:0] addr;
    logic [4:0] opcode;
    logic [1:0] status;
    logic [255:0] response;
    longint accepted;
  } expect_t;

  typedef struct {
    int serial;
    logic [287:0] coded;
  } write_expect_t;

  typedef struct {
    int serial;
    longint cycle;
  } response_log_t;

  typedef struct {
    request_t request;
    logic [11:0] tag;
    longint cycle;
  } accepted_t;

  string test_name = "workload";
  bit trace;
  int seed = 1;
  longint cycle;
  longint cycle_limit = 400000;
  int errors;
  logic [63:0] random_state;

  // shadow of the configuration registers
  bit atomic_enable = 1;
  bit correct_enable = 1;
  bit poison_data = 0;

  // request driver
  request_t request_queue [$];
  request_t current;
  logic [11:0] current_tag;
  bit presenting;
  bit hold_requests;
  // a tag that starts unknown in a four-state simulator makes allocate_tag spin without end
  logic [11:0] next_tag = 12'h000;
  int max_outstanding = 256;

  // expected responses and write data
  expect_t outstanding [int];
  int line_order [logic [29:0]][$];
  write_expect_t write_expect [logic [30:0]][$];
  int writes_expected;
  logic [255:0] model_data [logic [30:0]];
  bit model_poison [logic [30:0]];
  bit answered [int];
  int serial_count;

  // counts and measurements
  int accepted_count;
  int response_count;
  int wrd_count;
  int rdd_count;
  longint last_latency;
  int max_hit_latency = -1;
  int hit_probes;
  int max_miss_latency = -1;
  bit log_responses;
  response_log_t response_log [$];
  bit measure_wrd;
  longint wrd_first;
  longint wrd_last;
  int wrd_measured;
  bit measure_rdd;
  longint rdd_first;
  longint rdd_last;
  int rdd_measured;
  real decode_figure = -1.0;
  real encode_figure = -1.0;
  real atomics_figure = -1.0;
  int dependent_interval = -1;

  // west port stalls
  int rsp_ready_percent = 100;
  bit rsp_ready_hold_low;

  // core reset tracking
  bit core_monitoring;
  bit ring_monitoring;
  int ring_low_edges;
  int reset_low_cycles;
  int reset_release_cycles = 1000;
  int wrd_in_reset;
  longint ready_after_reset = -1;
  longint first_accept_after_reset = -1;
  longint reset_fell_cycle = -1;
  bit ready_low_seen;
  bit up_fell;
  int reset_serial = -1;
  bit defer_accept;
  accepted_t deferred [$];
  accepted_t to_model [$];

  // ring master
  logic [31:0] ring_packets [$];
  longint ring_cycle;
  longint ring_sent_cycle;
  longint ring_header_cycle [$];
  bit ring_expect_data;
  logic [15:0] ring_header;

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
    if (errors <= 30)
      $display("[cycle %0d] ERROR %s", cycle, message);
  endfunction

  function automatic logic [29:0] line(int index);
    return 30'(index * 30'h0104_2081) ^ 30'h2A5_5A5A;
  endfunction

  function automatic request_t make(logic [29:0] addr, logic sector, logic window, logic [4:0] opcode,
                                    logic [255:0] data, logic [31:0] be, int gap = 0);
    request_t r;
    r.addr = addr;
    r.sector = sector;
    r.window = window;
    r.opcode = opcode;
    r.data = data;
    r.be = be;
    r.gap = gap;
    return r;
  endfunction

  function automatic void issue(logic [29:0] addr, logic sector, logic window, logic [4:0] opcode,
                                logic [255:0] data, logic [31:0] be, int gap = 0);
    request_queue.push_back(make(addr, sector, window, opcode, data, be, gap));
  endfunction

  function automatic void read(logic [29:0] addr, logic sector, int gap = 0);
    issue(addr, sector, 0, OP_READ, '0, '0, gap);
  endfunction

  // mostly whole windows, sometimes single words, pairs or random bytes
  function automatic logic [31:0] random_be();
    case (random_below(8))
      0: return 32'(next_random());
      1: return 32'hF << (4 * random_below(8));
      2: return 32'hFF << (8 * random_below(4));
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [4:0] random_atomic(bit with_fp = 1);
    logic [4:0] opcode;
    case (random_below(with_fp ? 4 : 3))
      0: opcode = 5'(OP_ADD + random_below(9));
      1: opcode = 5'(OP_ADD64 + random_below(10));
      2: opcode = 5'(OP_ADD + random_below(9));
      default: opcode = 5'(OP_FADD + random_below(3));
    endcase
    return opcode;
  endfunction

  function automatic logic [4:0] random_reserved();
    logic [4:0] codes [8] = '{5'h0B, 5'h0F, 5'h10, 5'h11, 5'h1C, 5'h1D, 5'h1E, 5'h1F};
    return codes[random_below(8)];
  endfunction

  // FP operands near each other so that sums cancel and round
  function automatic logic [255:0] random_fp_data();
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = {next_random()[0], 8'(120 + random_below(16)), 23'(next_random())};
    return data;
  endfunction

  function automatic void random_request(logic [29:0] addr, int gap = 0, bit with_reserved = 1);
    logic [4:0] opcode;
    logic sector;
    logic window;
    logic [255:0] data;
    int choice;
    choice = random_below(100);
    sector = next_random()[0];
    window = next_random()[0];
    data = random_data();
    if (choice < 15)
      opcode = OP_READ;
    else if (choice < 35)
      opcode = OP_WRITE;
    else if (choice < 96 || !with_reserved)
      opcode = random_atomic();
    else
      opcode = random_reserved();
    if (is_fp(opcode))
      data = random_fp_data();
    if (opcode == OP_CAS64 && random_below(2) == 0)
      data[(window ? 0 : 128) +: 128] = model_peek(addr, sector)[(window ? 128 : 0) +: 128];
    issue(addr, sector, window, opcode, data, opcode == OP_WRITE && random_below(3) == 0 ? 32'hFFFF_FFFF : random_be(), gap);
  endfunction

  // the sector as the model holds it now, to aim compare values at a hit
  function automatic logic [255:0] model_peek(logic [29:0] addr, logic sector);
    if (model_data.exists({addr, sector}))
      return model_data[{addr, sector}];
    return '0;
  endfunction

  function automatic logic [11:0] allocate_tag();
    while (outstanding.exists(int'(next_tag)))
      next_tag = next_tag + 12'(1 + random_below(7));
    allocate_tag = next_tag;
    next_tag = next_tag + 12'(1 + random_below(7));
  endfunction

  // model applied at the request port, in request order
  function automatic void accept_request(request_t request, logic [11:0] tag, longint when);
    logic [30:0] key;
    logic [255:0] decoded;
    int outcome;
    outcome_t r;
    expect_t e;
    key = {request.addr, request.sector};
    if (!model_data.exists(key)) begin
      outcome = rs_decode(sched.coded_read(request.addr, request.sector), correct_enable, decoded);
      model_data[key] = decoded;
      model_poison[key] = outcome == OUTCOME_UNCORRECTABLE;
    end
    r = execute(request.opcode, request.window, request.data, request.be, model_data[key], model_poison[key],
                atomic_enable, poison_data);
    e.serial = serial_count++;
    e.addr = request.addr;
    e.opcode = request.opcode;
    e.status = r.status;
    e.response = r.response;
    e.accepted = when;
    outstanding[int'(tag)] = e;
    line_order[request.addr].push_back(e.serial);
    if (r.sends) begin
      write_expect[key].push_back('{e.serial, rs_encode(r.sector)});
      writes_expected++;
    end
    model_data[key] = r.sector;
    model_poison[key] = r.poison;
    accepted_count++;
  endfunction

  function automatic void check_response();
    expect_t e;
    int tag;
    logic [29:0] addr;
    tag = int'(rsp_tag);
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response with tag %03h, which is not outstanding", rsp_tag));
      return;
    end
    e = outstanding[tag];
    if (rsp_status !== e.status || rsp_data !== e.response)
      fail($sformatf("tag %03h opcode %02h line %h: status %0d data %h, expected status %0d data %h",
                     rsp_tag, e.opcode, e.addr, rsp_status, rsp_data, e.status, e.response));
    if (line_order[e.addr].size() == 0 || line_order[e.addr][0] != e.serial) begin
      fail($sformatf("tag %03h to line %h answered ahead of an older request to that line", rsp_tag, e.addr));
      addr = e.addr;
      for (int i = 0; i < line_order[addr].size(); i++)
        if (line_order[addr][i] == e.serial) begin
          line_order[addr].delete(i);
          break;
        end
    end else begin
      void'(line_order[e.addr].pop_front());
    end
    answered[e.serial] = 1;
    last_latency = cycle - e.accepted;
    if (log_responses)
      response_log.push_back('{e.serial, cycle});
    outstanding.delete(tag);
    response_count++;
  endfunction

  function automatic void check_write();
    logic [30:0] key;
    write_expect_t w;
    key = {wrd_addr, wrd_sector};
    if (!write_expect.exists(key) || write_expect[key].size() == 0) begin
      fail($sformatf("wrd_ sector to line %h sector %0d that no request changed", wrd_addr, wrd_sector));
      return;
    end
    w = write_expect[key].pop_front();
    writes_expected--;
    if (w.serial < reset_serial && up_fell && mrq_up)
      fail($sformatf("write %0d to line %h, accepted before the core reset, left with mrq_up high after it", w.serial,
                     wrd_addr));
    if (wrd_data !== w.coded)
      fail($sformatf("wrd_ line %h sector %0d: %h, expected %h", wrd_addr, wrd_sector, wrd_data, w.coded));
  endfunction

  // west and east monitors and the request driver
  always @(posedge clk) begin
    cycle++;

    if (rst_n && reset_release_cycles > 8 && ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(mrq_valid)
        || $isunknown(wrd_valid) || $isunknown(mrq_up) || $isunknown(ring_out_valid)))
      fail("control output unknown after reset");

    if (core_monitoring && rsp_valid && rsp_ready)
      check_response();
    if (core_monitoring && wrd_valid) begin
      check_write();
      wrd_count++;
      if (measure_wrd) begin
        if (wrd_measured == 0)
          wrd_first = cycle;
        wrd_last = cycle;
        wrd_measured++;
      end
    end
    if (rdd_valid) begin
      rdd_count++;
      if (measure_rdd) begin
        if (rdd_measured == 0)
          rdd_first = cycle;
        rdd_last = cycle;
        rdd_measured++;
      end
    end

    // the core reset acts at the third edge after rst_n falls, and req_ready is judged from then on
    if (!rst_n && reset_low_cycles == 0)
      reset_fell_cycle = cycle;
    if (reset_fell_cycle >= 0 && cycle >= reset_fell_cycle + 3 && req_ready === 1'b0)
      ready_low_seen = 1;
    if (mrq_up === 1'b0)
      up_fell = 1;

    // nothing moves while the core is in reset
    if (!rst_n) begin
      reset_low_cycles++;
      reset_release_cycles = 0;
      if (reset_low_cycles > 4 && (req_ready || rsp_valid || mrq_valid || mrq_up))
        fail("req_ready, rsp_valid, mrq_valid or mrq_up high during a core reset");
      if (wrd_valid && reset_low_cycles > 3)
        wrd_in_reset++;
      if (wrd_valid && reset_low_cycles > 8)
        fail("wrd_valid more than three cycles into a core reset");

      // a netlist starts from any state, so the ports are judged once this reset has acted and P6 to P8 have drained
      if (reset_low_cycles > 8) begin
        core_monitoring = 1;
        sched.monitoring = 1;
      end
    end else begin
      reset_low_cycles = 0;
      reset_release_cycles++;
      if (req_ready && ready_low_seen && ready_after_reset < 0)
        ready_after_reset = cycle;
      if (reset_release_cycles == 6 && ready_after_reset < 0)
        fail("req_ready still low five cycles after the core reset ended");
    end

    if (trace) begin
      if (req_valid && req_ready)
        $display("[%0d] request tag %03h line %h sector %0d window %0d opcode %02h be %08h", cycle, req_tag, req_addr,
                 req_sector, req_window, req_opcode, req_be);
      if (rsp_valid && rsp_ready)
        $display("[%0d] response tag %03h status %0d", cycle, rsp_tag, rsp_status);
      if (mrq_valid)
        $display("[%0d] fetch line %h entry %0d", cycle, mrq_addr, mrq_id);
      if (rdd_valid)
        $display("[%0d] fill entry %0d sector %0d", cycle, rdd_id, rdd_sector);
      if (wrd_valid)
        $display("[%0d] write line %h sector %0d", cycle, wrd_addr, wrd_sector);
    end

    // requests that meet the end of a short core reset are modelled once the drained writes are in
    if (!defer_accept)
      while (deferred.size() > 0)
        to_model.push_back(deferred.pop_front());
    if (req_valid && req_ready) begin
      if (defer_accept && ready_low_seen)
        deferred.push_back('{current, current_tag, cycle});
      else
        to_model.push_back('{current, current_tag, cycle});
      if (first_accept_after_reset < 0 && ready_low_seen)
        first_accept_after_reset = cycle;
      presenting = 0;
    end
    while (to_model.size() > 0) begin
      accepted_t a;
      a = to_model.pop_front();
      accept_request(a.request, a.tag, a.cycle);
    end
    if (!presenting && !hold_requests && request_queue.size() > 0) begin
      if (request_queue[0].gap > 0) begin
        request_queue[0].gap--;
      end else if (outstanding.size() < max_outstanding) begin
        current = request_queue.pop_front();
        current_tag = allocate_tag();
        presenting = 1;
      end
    end
    req_valid <= presenting;
    req_addr <= current.addr;
    req_sector <= current.sector;
    req_window <= current.window;
    req_opcode <= current.opcode;
    req_tag <= current_tag;
    req_data <= current.data;
    req_be <= current.be;

    if (rsp_ready_hold_low)
      rsp_ready <= 0;
    else
      rsp_ready <= random_below(100) < rsp_ready_percent;

    if (cycle > cycle_limit) begin
      fail("watchdog: the run took too many cycles");
      finish_run();
    end
  end

  // ring monitor, packets as {header, data}
  always @(posedge ring_clk) begin
    ring_cycle++;

    // the node is cleared at the third edge of ring_rst_n low, one edge behind its synchronizer
    if (!ring_rst_n)
      ring_low_edges++;
    if (ring_low_edges >= 3)
      ring_monitoring = 1;
  end

  always @(negedge ring_clk) begin
    if (!ring_monitoring) begin
      ring_expect_data = 0;
    end else if (ring_expect_data) begin
      if (!ring_out_valid)
        fail("ring packet without its data beat");
      ring_packets.push_back({ring_header, ring_out_data});
      ring_expect_data = 0;
    end else if (ring_out_valid) begin
      ring_header = ring_out_data;
      ring_header_cycle.push_back(ring_cycle);
      ring_expect_data = 1;
    end
  end

  // test steps

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit quiet();
    return request_queue.size() == 0 && !presenting && outstanding.size() == 0 && writes_expected == 0 && sched.idle();
  endfunction

  task automatic wait_idle(int limit = 30000);
    int settled;
    int waited;
    settled = 0;
    waited = 0;
    while (settled < 8) begin
      @(negedge clk);
      settled = quiet() ? settled + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d requests queued, %0d outstanding, %0d wrd_ sectors due, %0d fill sectors due",
                       request_queue.size(), outstanding.size(), writes_expected, sched.deliveries.size()));
        foreach (outstanding[tag])
          if (errors < 30)
            $display("  outstanding tag %03h line %h opcode %02h accepted at %0d", tag, outstanding[tag].addr,
                     outstanding[tag].opcode, outstanding[tag].accepted);
        finish_run();
      end
    end
  endtask

  task automatic wait_fetches(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (sched.fetches < count) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("only %0d of %0d fetches arrived", sched.fetches, count));
        finish_run();
      end
    end
  endtask

  // a lone request to an open line with an empty pipeline
  task automatic probe_hit(logic [29:0] addr, logic sector, logic [4:0] opcode);
    int fetches_before;
    wait_idle();
    fetches_before = sched.fetches;
    issue(addr, sector, 0, opcode, random_data(), 32'hFFFF_FFFF);
    wait_idle();
    if (sched.fetches == fetches_before) begin
      hit_probes++;
      if (int'(last_latency) > max_hit_latency)
        max_hit_latency = int'(last_latency);
      if (last_latency > 7)
        fail($sformatf("hit to line %h answered after %0d cycles", addr, last_latency));
    end
  endtask

  // a read or a refused request needs no write credit, so it is answered in time with none left
  task automatic probe_without_credits(logic [29:0] addr, bit refused_atomic = 0);
    logic [4:0] opcodes [3];
    int waited;
    wait_idle();
    opcodes = '{OP_READ, random_reserved(), refused_atomic ? random_atomic() : OP_READ};
    sched.wrd_credit_hold = 1;
    for (int i = 0; i < 16; i++)
      issue(addr, i % 2, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
    cycles(60);
    if (writes_expected != 0)
      fail("writes within the block's credits did not leave on wrd_");
    foreach (opcodes[i]) begin
      issue(addr, i % 2, 0, opcodes[i], random_data(), 32'hFFFF_FFFF);
      waited = 0;
      while ((request_queue.size() > 0 || presenting || outstanding.size() > 0) && waited < 30) begin
        @(negedge clk);
        waited++;
      end
      if (outstanding.size() > 0 || last_latency > 7)
        fail($sformatf("opcode %02h to an open line with no write credit left answered after %0d cycles", opcodes[i],
                       outstanding.size() > 0 ? waited : int'(last_latency)));
    end
    sched.wrd_credit_hold = 0;
    wait_idle();
  endtask

  // a lone miss with a free open-line entry and every credit back in the block
  task automatic probe_miss(logic [29:0] addr, logic sector, logic [4:0] opcode);
    int fetches_before;
    wait_idle();
    fetches_before = sched.fetches;
    issue(addr, sector, 0, opcode, random_data(), 32'hFFFF_FFFF);
    wait_idle();
    if (sched.fetches != fetches_before + 1)
      fail($sformatf("lone miss to line %h made %0d fetches", addr, sched.fetches - fetches_before));
    else if (int'(last_latency) > max_miss_latency)
      max_miss_latency = int'(last_latency);
  endtask

  task automatic probe_all(logic [29:0] addr);
    probe_hit(addr, 0, OP_READ);
    probe_hit(addr, 1, OP_ADD);
    probe_hit(addr, 0, OP_WRITE);
    probe_hit(addr, 1, OP_CAS64);
  endtask

  // ring master: one request on the ring at a time
  // inputs change on the falling edge, so the node samples them half a cycle later
  task automatic ring_send(logic [15:0] header, logic [15:0] value);
    @(negedge ring_clk);
    ring_sent_cycle = ring_cycle;
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  task automatic ring_wait_packet(output logic [31:0] packet, input int limit = 400);
    int waited;
    waited = 0;
    while (ring_packets.size() == 0) begin
      @(negedge ring_clk);
      if (++waited > limit) begin
        fail("no ring response");
        finish_run();
      end
    end
    packet = ring_packets.pop_front();
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] value, output logic [15:0] result,
                             output bit error_flag, input int limit = 400);
    logic [31:0] packet;
    ring_send({1'b0, 1'b0, write, 5'd0, address}, value);
    ring_wait_packet(packet, limit);
    if (packet[31] !== 1'b1 || packet[29] !== write || packet[28:24] !== 5'd0 || packet[23:16] !== address)
      fail($sformatf("ring response header %04h to request %04h", packet[31:16], {1'b0, 1'b0, write, 5'd0, address}));
    if (write && packet[15:0] !== value && !packet[30])
      fail($sformatf("ring write response data %04h, expected %04h", packet[15:0], value));
    error_flag = packet[30];
    result = packet[15:0];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    bit error_flag;
    ring_access(0, address, 0, value, error_flag);
    if (error_flag)
      fail($sformatf("ring read of register %02h returned an error", address));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] result;
    bit error_flag;
    ring_access(1, address, value, result, error_flag);
    if (error_flag)
      fail($sformatf("ring write of register %02h returned an error", address));
    if (address == 8'h00) begin
      atomic_enable = value[0];
      correct_enable = value[1];
      sched.correct_enable = value[1];
    end
    if (address == 8'h01)
      poison_data = value[0];
  endtask

  // the requests queued here meet the first cycle of req_ready after the reset
  task automatic core_reset(int low_cycles, logic [29:0] first_line, bit with_ring_access = 0);
    logic [15:0] result;
    bit error_flag;
    longint start;
    @(negedge clk);
    rst_n = 0;
    start = cycle;
    ready_low_seen = 0;
    up_fell = 0;
    reset_serial = serial_count;
    cycles(30);
    request_queue.delete();
    issue(first_line, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
    read(first_line, 0);
    issue(first_line, 1, 1, OP_OR, random_data(), 32'hFFFF_FFFF);
    if (with_ring_access) begin
      ring_access(1, 8'h00, 16'h0000, result, error_flag, 12);
      if (!error_flag)
        fail("ring write during a core reset completed without the error flag");
      ring_access(0, 8'h01, 16'h0000, result, error_flag, 12);
      if (!error_flag)
        fail("ring read during a core reset completed without the error flag");
    end
    while (cycle - start < low_cycles)
      @(negedge clk);
    drop_after_core_reset();
    ready_after_reset = -1;
    first_accept_after_reset = -1;
    @(negedge clk);
    rst_n = 1;
  endtask

  // a core reset of one cycle, with the requests queued here taken in the first cycle of req_ready after it
  // the answered writes still drain from P6 to P8 after the first accepted request, so those requests are
  // modelled only once the drain is over
  task automatic core_reset_pulse(request_t first_requests [$]);
    @(negedge clk);
    hold_requests = 1;
    request_queue = first_requests;
    ready_low_seen = 0;
    up_fell = 0;
    reset_serial = serial_count;
    ready_after_reset = -1;
    first_accept_after_reset = -1;
    defer_accept = 1;
    rst_n = 0;
    @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    hold_requests = 0;
    cycles(8);
    drop_after_core_reset();
    defer_accept = 0;
    @(negedge clk);
  endtask

  // every write or atomic answered before the reset must have reached the scheduler
  function automatic void drop_after_core_reset();
    write_expect_t pending [$];
    foreach (write_expect[key]) begin
      pending = write_expect[key];
      foreach (pending[i])
        if (answered.exists(pending[i].serial))
          fail($sformatf("answered write %0d to line %h sector %0d never reached wrd_", pending[i].serial, key[30:1], key[0]));
    end
    write_expect.delete();
    writes_expected = 0;
    outstanding.delete();
    line_order.delete();
    model_data.delete();
    model_poison.delete();
    answered.delete();
    atomic_enable = 1;
    correct_enable = 1;
    poison_data = 0;
    sched.correct_enable = 1;
    sched.clear_counts();
  endfunction

  task automatic check_first_access();
    wait_idle();
    if (ready_after_reset < 0 || first_accept_after_reset != ready_after_reset)
      fail($sformatf("first request after the core reset taken in cycle %0d, req_ready rose in cycle %0d",
                     first_accept_after_reset, ready_after_reset));
  endtask

  function automatic real ratio(int count, longint first, longint last);
    return last >= first ? real'(count) / real'(last - first + 1) : 0.0;
  endfunction

  function automatic void finish_run();
    if (outstanding.size() != 0 && errors == 0)
      fail($sformatf("%0d requests never answered", outstanding.size()));
    if (writes_expected != 0 && errors == 0)
      fail($sformatf("%0d wrd_ sectors never sent", writes_expected));
    errors += sched.errors;
    $display("requests %0d, responses %0d, wrd_ sectors %0d, fill sectors %0d, fetches %0d, cycles %0d",
             accepted_count, response_count, wrd_count, rdd_count, sched.fetches, cycle);
    if (decode_figure >= 0.0)
      $display("FIGURE decode_sectors_per_cycle %0.3f", decode_figure);
    if (encode_figure >= 0.0)
      $display("FIGURE encode_sectors_per_cycle %0.3f", encode_figure);
    if (atomics_figure >= 0.0)
      $display("FIGURE atomics_per_cycle %0.3f", atomics_figure);
    if (hit_probes > 0)
      $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (max_miss_latency >= 0)
      $display("FIGURE miss_latency_cycles %0d", max_miss_latency);
    if (dependent_interval >= 0)
      $display("FIGURE dependent_issue_interval_cycles %0d", dependent_interval);

    // the rates that the interface states
    if (decode_figure >= 0.0 && decode_figure < 1.0)
      fail("fill sectors decoded at less than one per cycle");
    if (encode_figure >= 0.0 && encode_figure < 1.0)
      fail("sectors encoded at less than one per cycle");
    if (atomics_figure >= 0.0 && atomics_figure < 1.0)
      fail("atomic operations on open lines completed at less than one per cycle");
    if (dependent_interval > 1)
      fail("dependent integer atomics not executed on consecutive cycles");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // sustained traffic for the throughput figures and for power

  task automatic run_workload();
    int count;
    logic [29:0] addr;
    longint first;
    longint last;

    // lone misses, each answered by a fill whose first sector comes in the cycle after the fetch
    probe_miss(line(3000), 0, OP_READ);
    probe_miss(line(3001), 1, OP_ADD);
    probe_miss(line(3002), 0, OP_WRITE);

    // decode: 64 misses, then their fills back to back
    sched.rdd_hold = 1;
    for (int i = 0; i < 64; i++)
      read(line(i), i % 2);
    wait_fetches(67);
    cycles(4);
    measure_rdd = 1;
    sched.rdd_hold = 0;
    wait_idle();
    measure_rdd = 0;
    for (int i = 0; i < 64; i++)
      read(line(i), 1 - i % 2);
    wait_idle();
    if (rdd_measured != 128)
      fail($sformatf("%0d fill sectors in the decode window, expected 128", rdd_measured));
    decode_figure = ratio(rdd_measured, rdd_first, rdd_last);

    probe_all(line(5));

    // dependent 32-bit atomics to one word, back to back
    log_responses = 1;
    response_log.delete();
    for (int i = 0; i < 32; i++)
      issue(line(7), 0, 1, i % 3 == 0 ? OP_XOR : (i % 3 == 1 ? OP_ADD : OP_UMAX), random_data(), 32'h0000_F000);
    wait_idle();
    dependent_interval = 0;
    for (int i = 1; i < response_log.size(); i++)
      if (int'(response_log[i].cycle - response_log[i-1].cycle) > dependent_interval)
        dependent_interval = int'(response_log[i].cycle - response_log[i-1].cycle);
    log_responses = 0;

    // atomics on open lines, one a cycle
    log_responses = 1;
    response_log.delete();
    for (int i = 0; i < 256; i++) begin
      addr = line((i * 5) % 64);
      issue(addr, (i / 64) % 2, i % 2, random_atomic(), random_data(), 32'hFFFF_FFFF);
    end
    wait_idle();
    atomics_figure = ratio(response_log.size(), response_log[0].cycle, response_log[response_log.size()-1].cycle);
    log_responses = 0;

    // writes and atomics on open lines, counted on wrd_
    measure_wrd = 1;
    wrd_measured = 0;
    for (int i = 0; i < 256; i++) begin
      addr = line((i * 11) % 64);
      if (i % 3 == 0)
        issue(addr, i % 2, 0, OP_WRITE, random_data(), random_be());
      else if (i % 3 == 1)
        issue(addr, i % 2, 1, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      else
        issue(addr, i % 2, i % 4 == 0, random_atomic(0), random_data(), 32'hFFFF_FFFF);
    end
    wait_idle();
    measure_wrd = 0;
    encode_figure = ratio(wrd_measured, wrd_first, wrd_last);

    // steady mix: mostly hits, some misses that evict, light back-pressure
    sched.rdd_gap_percent = 20;
    sched.rdd_shuffle = 1;
    rsp_ready_percent = 95;
    for (int i = 0; i < 4000; i++) begin
      count = random_below(100);
      addr = count < 90 ? line(random_below(64)) : line(64 + random_below(48));
      random_request(addr, random_below(10) == 0 ? 1 : 0, 0);
    end
    wait_idle();
    sched.rdd_gap_percent = 0;
    sched.rdd_shuffle = 0;
    rsp_ready_percent = 100;

    probe_all(line(80));
  endtask

  // same-line order through fills and replays
  task automatic run_ordering();
    logic [29:0] addr;

    // back-to-back requests to one FILLING line, then more while it replays
    for (int round = 0; round < 4; round++) begin
      addr = line(100 + round);
      sched.rdd_hold = 1;
      for (int i = 0; i < 24; i++)
        random_request(addr, 0);
      cycles(60);
      sched.rdd_hold = 0;
      for (int i = 0; i < 12; i++)
        random_request(addr, 0);
      wait_idle();
    end

    // several FILLING lines at once, fills out of order and apart
    sched.rdd_shuffle = 1;
    sched.rdd_gap_percent = 40;
    for (int round = 0; round < 6; round++) begin
      sched.rdd_hold = 1;
      for (int i = 0; i < 40; i++)
        random_request(line(110 + round * 8 + random_below(8)), random_below(4) == 0 ? 1 : 0);
      cycles(30 + random_below(40));
      sched.rdd_hold = 0;
      for (int i = 0; i < 40; i++)
        random_request(line(110 + round * 8 + random_below(8)), 0);
      wait_idle();
    end

    // a hit to an open line whose list has drained must leave the links of another list alone, whichever
    // request slot its old tail names
    for (int k = 1; k <= 30; k++) begin
      sched.rdd_hold = 1;
      for (int i = 0; i < k; i++)
        random_request(line(250 + k), 0);
      cycles(k + 20);
      sched.rdd_hold = 0;
      wait_idle();
    end
    sched.rdd_hold = 1;
    for (int i = 0; i < 40; i++)
      random_request(line(290), 0);
    for (int k = 1; k <= 30; k++)
      random_request(line(250 + k), 0);
    cycles(120);
    sched.rdd_hold = 0;
    wait_idle();

    // many lines, completions in any order
    for (int i = 0; i < 1500; i++)
      random_request(line(160 + random_below(40)), random_below(6) == 0 ? random_below(3) : 0);
    wait_idle();
    sched.rdd_shuffle = 0;
    sched.rdd_gap_percent = 0;

    probe_all(line(161));
  endtask

  // the bypass cases, all to one sector on consecutive cycles
  task automatic run_bypass();
    logic [29:0] a;
    logic [29:0] b;

    for (int i = 0; i < 16; i++)
      read(line(200 + i), 0);
    wait_idle();
    for (int i = 0; i < 16; i++)
      read(line(200 + i), 1);
    wait_idle();

    for (int round = 0; round < 8; round++) begin
      a = line(200 + round);
      b = line(208 + round);

      // atomic then atomic to the other window
      issue(a, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(a, 0, 1, OP_XOR, random_data(), 32'hFFFF_FFFF);
      issue(a, 0, 0, OP_ADD64, random_data(), 32'hFFFF_FFFF);

      // sector write then atomic, atomic then partial write
      issue(a, 1, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      issue(a, 1, 1, OP_SMIN, random_data(), 32'hFFFF_FFFF);
      issue(a, 1, 0, OP_UMAX, random_data(), 32'hFFFF_FFFF);
      issue(a, 1, 0, OP_WRITE, random_data(), 32'h00F0_0F0F);
      issue(a, 1, 1, OP_CAS64, {random_data()[255:128], model_peek(a, 1)[255:128]}, 32'hFFFF_FFFF);
      issue(a, 1, 0, OP_READ, '0, '0);

      // dependent atomic four cycles after its source
      issue(a, 0, 1, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(b, 0, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      issue(b, 1, 1, OP_OR, random_data(), 32'hFFFF_FFFF);
      issue(line(216 + round % 4), 0, 0, OP_READ, '0, '0);
      issue(a, 0, 1, OP_SWAP64, random_data(), 32'hFFFF_FFFF);
      issue(a, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF, 1);
      issue(a, 0, 1, OP_AND, random_data(), 32'hFFFF_FFFF, 2);
      issue(a, 0, 0, OP_SMAX, random_data(), 32'hFFFF_FFFF, 3);
      issue(a, 0, 1, OP_XOR, random_data(), 32'hFFFF_FFFF, 4);
      wait_idle();
    end

    // the same with the register file full: fills hold the data write port
    for (int round = 0; round < 3; round++) begin
      sched.rdd_hold = 1;
      for (int i = 0; i < 24; i++)
        read(line(240 + round * 24 + i), i % 2);
      wait_fetches(sched.fetches + 24);
      cycles(4);
      sched.rdd_hold = 0;
      for (int i = 0; i < 12; i++)
        issue(line(200 + i), i % 2, i / 6, OP_ADD, random_data(), 32'hFFFF_FFFF);
      a = line(200 + round);
      issue(a, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(line(213), 0, 0, OP_XOR, random_data(), 32'hFFFF_FFFF);
      issue(line(214), 1, 1, OP_OR, random_data(), 32'hFFFF_FFFF);
      issue(line(215), 0, 1, OP_WRITE, random_data(), 32'h0FF0_FFFF);
      issue(a, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(a, 0, 1, OP_SWAP, random_data(), 32'hFFFF_FFFF);
      issue(a, 0, 0, OP_WRITE, random_data(), 32'h0000_FF0F);
      issue(a, 0, 0, OP_UMIN, random_data(), 32'hFFFF_FFFF);
      wait_idle();
    end

    // an atomic waits at P3 for the last wrd_ credit while its source retires
    for (int round = 0; round < 4; round++) begin
      a = line(204 + round);
      sched.wrd_credit_hold = 1;
      for (int i = 0; i < 15; i++)
        issue(line(216 + i % 8), i % 2, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      cycles(40);
      issue(a, round % 2, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(a, round % 2, round < 2 ? 0 : 1, round % 2 ? OP_FADD : OP_ADD, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, round % 2, 0, OP_XOR, random_data(), 32'hFFFF_FFFF);
      issue(a, round % 2, 1, OP_READ, '0, '0);
      cycles(50);
      sched.wrd_credit_hold = 0;
      wait_idle();
    end

    // requests one cycle behind an FP operation to the same sector
    for (int round = 0; round < 8; round++) begin
      a = line(200 + round);
      issue(a, 0, 0, OP_FADD, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(a, 0, 1, OP_FMAX, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, 0, 0, OP_READ, '0, '0);
      issue(a, 1, round % 2, OP_FADD, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, 1, round % 2, OP_FADD, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, 1, 1 - round % 2, OP_FMIN, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, 1, 0, OP_WRITE, random_data(), 32'h0000_FFFF);
      issue(a, 1, 1, OP_FADD, random_fp_data(), 32'hFFFF_FFFF);
      issue(a, 1, 1, OP_SWAP64, random_data(), 32'hFFFF_FFFF);
    end
    wait_idle();

    // full-sector writes to different open sectors every cycle while fills arrive
    for (int round = 0; round < 2; round++) begin
      sched.rdd_hold = 1;
      for (int i = 0; i < 30; i++)
        read(line(320 + round * 30 + i), 0);
      wait_fetches(sched.fetches + 30);
      cycles(4);
      sched.rdd_hold = 0;
      for (int i = 0; i < 120; i++)
        issue(line(200 + i % 16), (i / 16) % 2, 0, i % 4 == 3 ? OP_ADD : OP_WRITE, random_data(), 32'hFFFF_FFFF);
      wait_idle();
    end

    probe_all(line(203));
  endtask

  // ECC outcomes of fills and the error counters

  logic [15:0] ecc_patterns [0:511];
  logic [31:0] fp_vectors [0:8191];

  function automatic logic [287:0] ecc_pattern(int index);
    logic [287:0] pattern;
    logic [15:0] error;
    pattern = '0;
    for (int e = 0; e < 4; e++) begin
      error = ecc_patterns[7 * index + 1 + e];
      if (e < int'(ecc_patterns[7 * index]))
        pattern[8 * int'(error[15:8]) +: 8] ^= error[7:0];
    end
    return pattern;
  endfunction

  function automatic int read_ecc_patterns();
    int count;
    $readmemh("tests/cases/ecc_patterns.hex", ecc_patterns);
    count = 0;
    while (count < 70 && ecc_patterns[7 * count] !== 16'hFFFF && !$isunknown(ecc_patterns[7 * count]))
      count++;
    if (count == 0 || count >= 70 || ecc_patterns[7 * count] !== 16'hFFFF)
      fail("tests/cases/ecc_patterns.hex missing or unreadable");
    return count;
  endfunction

  // the model's decoder against the written outcomes
  function automatic void check_decoder_model(int count);
    logic [255:0] data;
    logic [255:0] decoded;
    logic [287:0] received;
    logic [15:0] correction;
    int outcome;
    for (int i = 0; i < count; i++) begin
      data = random_data();
      received = rs_encode(data) ^ ecc_pattern(i);
      outcome = rs_decode(received, 1, decoded);
      correction = ecc_patterns[7 * i + 6];
      if (outcome != int'(ecc_patterns[7 * i + 5]))
        fail($sformatf("model decodes pattern %0d as outcome %0d, the case says %0d", i, outcome, ecc_patterns[7 * i + 5]));
      received[8 * int'(correction[15:8]) +: 8] ^= correction[7:0];
      if (outcome == OUTCOME_CORRECTED && decoded !== received[287:32])
        fail($sformatf("model corrects pattern %0d wrongly", i));
      if (rs_decode(rs_encode(data), 1, decoded) != OUTCOME_CLEAN || decoded !== data)
        fail("model encoder output does not decode clean");
    end
  endfunction

  task automatic check_counters();
    ring_expect(8'h02, 16'(sched.corrected_count > 16'hFFFF ? 16'hFFFF : sched.corrected_count));
    ring_expect(8'h03, 16'(sched.uncorrectable_count > 16'hFFFF ? 16'hFFFF : sched.uncorrectable_count));
  endtask

  task automatic run_ecc();
    int count;
    logic [29:0] addr;
    count = read_ecc_patterns();
    check_decoder_model(count);

    // one pattern for each sector of a fresh line
    for (int i = 0; i < count; i++)
      sched.inject(line(400 + i / 2), i % 2, ecc_pattern(i));
    for (int i = 0; i < (count + 1) / 2; i++) begin
      addr = line(400 + i);
      read(addr, 0);
      read(addr, 1);
      issue(addr, 0, i % 2, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(addr, 1, 0, OP_WRITE, random_data(), 32'h0000_0FF0);
      read(addr, 0);
      read(addr, 1);
    end
    wait_idle();
    check_counters();
    if (sched.corrected_count == 0 || sched.uncorrectable_count == 0)
      fail("the ECC run produced no corrected or no uncorrectable fill");

    // with correction off, a single bad symbol poisons
    ring_write(8'h00, 16'h0001);
    for (int i = 0; i < 8; i++) begin
      sched.inject(line(440 + i), i % 2, ecc_pattern(i));
      sched.inject(line(440 + i), 1 - i % 2, ecc_pattern(i + 1));
      read(line(440 + i), 0);
      read(line(440 + i), 1);
      issue(line(440 + i), i % 2, 0, OP_UMIN, random_data(), 32'hFFFF_FFFF);
    end
    wait_idle();
    check_counters();
    ring_write(8'h00, 16'h0003);

    // corrected sectors written back clean, refetched after eviction
    for (int i = 0; i < 70; i++)
      read(line(2900 + i), i % 2);
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      read(line(400 + i), 0);
      read(line(400 + i), 1);
    end
    wait_idle();
    check_counters();

    probe_all(line(401));
  endtask

  // poisoned sectors against every kind of request
  function automatic logic [287:0] random_bad_symbols(int symbols);
    logic [287:0] pattern;
    int position;
    pattern = '0;
    for (int e = 0; e < symbols; e++) begin
      do
        position = random_below(36);
      while (pattern[8 * position +: 8] != 0);
      pattern[8 * position +: 8] = 8'(1 + random_below(255));
    end
    return pattern;
  endfunction

  task automatic run_poison();
    logic [29:0] addr;
    logic [29:0] kept;
    logic s;
    for (int policy = 0; policy < 2; policy++) begin
      ring_write(8'h01, 16'(policy));
      for (int k = 0; k < 4; k++)
        sched.inject(line(500 + policy * 8 + k), k % 2, random_bad_symbols(2 + k % 2));
      kept = line(520 + policy);
      sched.inject(kept, 0, random_bad_symbols(3));
      sched.inject(kept, 1, random_bad_symbols(2));

      for (int k = 0; k < 4; k++) begin
        addr = line(500 + policy * 8 + k);
        s = k % 2;
        read(addr, s);
        issue(addr, s, 0, OP_WRITE, random_data(), 32'h0000_00FF);
        issue(addr, s, 1, OP_ADD, random_data(), 32'hFFFF_FFFF);
        issue(addr, s, 0, OP_CAS64, random_data(), 32'hFFFF_FFFF);
        issue(addr, s, 1, OP_FADD, random_fp_data(), 32'hFFFF_FFFF);
        issue(addr, s, k % 2, random_reserved(), random_data(), 32'hFFFF_FFFF);
        read(addr, s);
        read(addr, 1 - s);
        issue(addr, 1 - s, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
        issue(addr, s, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
        issue(addr, s, 1, OP_WRITE, random_data(), 32'h00FF_0000);
        issue(addr, s, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
        read(addr, s);
      end
      read(kept, 0);
      read(kept, 1);
      issue(kept, 0, 0, OP_SWAP, random_data(), 32'hFFFF_FFFF);
      issue(kept, 1, 1, OP_WRITE, random_data(), 32'hFFFF_0000);
      wait_idle();

      // a poisoned sector that was never rewritten is poisoned again after a refetch
      for (int i = 0; i < 68; i++)
        read(line(530 + policy * 70 + i), i % 2);
      wait_idle();
      read(kept, 0);
      issue(kept, 1, 0, OP_XOR, random_data(), 32'hFFFF_FFFF);
      issue(kept, 0, 1, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      read(kept, 0);
      wait_idle();
    end
    ring_write(8'h01, 16'h0000);
    check_counters();

    // with atomics disabled a poisoned sector still answers them UNSUPPORTED
    for (int k = 0; k < 4; k++)
      sched.inject(line(680 + k), k % 2, random_bad_symbols(2 + k % 2));
    for (int k = 0; k < 4; k++)
      read(line(680 + k), k % 2);
    wait_idle();
    ring_write(8'h00, 16'h0002);
    for (int k = 0; k < 4; k++) begin
      addr = line(680 + k);
      s = k % 2;
      issue(addr, s, 0, random_atomic(), random_fp_data(), 32'hFFFF_FFFF);
      issue(addr, s, 1, OP_CAS64, random_data(), 32'hFFFF_FFFF);
      issue(addr, s, 0, random_reserved(), random_data(), 32'hFFFF_FFFF);
      issue(addr, s, 1, OP_WRITE, random_data(), 32'h0F0F_0000);
      read(addr, s);
      issue(addr, 1 - s, 1, random_atomic(), random_data(), 32'hFFFF_FFFF);
      issue(addr, s, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      issue(addr, s, 1, random_atomic(), random_data(), 32'hFFFF_FFFF);
      read(addr, s);
    end
    wait_idle();
    ring_write(8'h00, 16'h0003);
    check_counters();

    probe_all(line(501));
  endtask

  // replays straight off the decoder

  // a 32-bit atomic on one word of the window
  function automatic request_t word_atomic(logic [29:0] addr, logic sector, int word, logic [4:0] opcode);
    return make(addr, sector, word[2], opcode, random_data(), 32'hF << (4 * word));
  endfunction

  // requests parked on a miss, then its fill with the sectors in the given order and gap
  task automatic park_then_fill(request_t parked [$], int sector_first, int sector_gap);
    int fetches_before;
    fetches_before = sched.fetches;
    sched.rdd_hold = 1;
    sched.sector_first = sector_first;
    sched.sector_gap = sector_gap;
    foreach (parked[i])
      request_queue.push_back(parked[i]);
    wait_fetches(fetches_before + 1);
    while (request_queue.size() > 0 || presenting)
      @(negedge clk);
    cycles(4);
    sched.rdd_hold = 0;
    wait_idle();
    sched.sector_first = -1;
    sched.sector_gap = 0;
  endtask

  // both sectors in turn, every other request to the other sector, on a line never written
  function automatic void interleaved_list(logic [29:0] addr, ref request_t list [$]);
    list.delete();
    list.push_back(make(addr, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 1, 1, OP_CAS64, {random_data()[255:128], sched.initial_data({addr, 1'b1})[255:128] ^
                        128'(next_random()[0])}, 32'hFFFF_FFFF));
    list.push_back(make(addr, 0, 1, OP_SWAP64, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 1, 1, OP_XOR, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 0, 0, OP_READ, '0, '0));
    list.push_back(make(addr, 1, 0, OP_UMAX, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 0, 1, OP_WRITE, random_data(), 32'h0FF0_F00F));
    list.push_back(make(addr, 1, 0, OP_ADD64, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 0, 1, OP_SMIN, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 1, 1, OP_READ, '0, '0));
    list.push_back(make(addr, 0, 0, OP_AND, random_data(), 32'hFFFF_FFFF));
    list.push_back(make(addr, 1, 0, OP_OR, random_data(), 32'hFFFF_FFFF));
  endfunction

  task automatic run_decoder();
    request_t list [$];
    logic [29:0] addr;
    int next_line;
    int bad_symbols [8] = '{1, 1, 2, 3, 2, 2, 1, 3};
    int bad_first [8] = '{1, 0, 1, 0, 0, 1, 0, 1};
    int bad_gap [8] = '{0, 1, 2, 0, 0, 0, 1, 2};
    next_line = 2200;

    // one replayed atomic, then a dependent chain on one word, each on the sector that opens the line or
    // on the one before it
    for (int round = 0; round < 4; round++) begin
      addr = line(next_line++);
      list.delete();
      list.push_back(word_atomic(addr, round % 2, 3 + round, round < 2 ? OP_ADD : OP_SMAX));
      park_then_fill(list, round < 2 ? 1 - round % 2 : round % 2, round / 2);
      addr = line(next_line++);
      list.delete();
      for (int i = 0; i < 16; i++)
        list.push_back(word_atomic(addr, round % 2, 5, i % 4 == 3 ? OP_UMIN : (i % 4 == 1 ? OP_XOR : OP_ADD)));
      list.push_back(make(addr, round % 2, 1, OP_READ, '0, '0));
      park_then_fill(list, round < 2 ? round % 2 : 1 - round % 2, round % 3);
    end

    // both sectors interleaved in one list, in either order, back to back and 1 and 2 cycles apart
    for (int first = 0; first < 2; first++)
      for (int gap = 0; gap < 3; gap++) begin
        addr = line(next_line++);
        interleaved_list(addr, list);
        park_then_fill(list, first, gap);
      end

    // a corrected and a poisoned sector under both poison policies, ordered and spaced so that the
    // decoder output and both copies each serve a bad sector to the first requests of the list
    for (int round = 0; round < 8; round++) begin
      if (round == 4)
        ring_write(8'h01, 16'h0001);
      addr = line(next_line++);
      sched.inject(addr, round % 2, random_bad_symbols(bad_symbols[round]));
      interleaved_list(addr, list);
      list.push_back(make(addr, round % 2, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF));
      list.push_back(word_atomic(addr, round % 2, 2, OP_ADD));
      list.push_back(make(addr, round % 2, 0, OP_READ, '0, '0));
      park_then_fill(list, bad_first[round], bad_gap[round]);
    end
    ring_write(8'h01, 16'h0000);

    // with correction off, one bad symbol poisons the sector its list replays into
    ring_write(8'h00, 16'h0001);
    for (int round = 0; round < 2; round++) begin
      addr = line(next_line++);
      sched.inject(addr, round, random_bad_symbols(1));
      interleaved_list(addr, list);
      park_then_fill(list, 1 - round, round);
    end
    ring_write(8'h00, 16'h0003);
    check_counters();

    // fills of other lines every cycle, before and after the replayed line, hold the data SRAM write port
    // while the replayed atomics write the register file
    for (int round = 0; round < 3; round++) begin
      int fetches_before;
      fetches_before = sched.fetches;
      sched.rdd_hold = 1;
      for (int i = 0; i < 12 * round; i++)
        read(line(next_line + 1 + i), i % 2);
      addr = line(next_line);
      interleaved_list(addr, list);
      for (int i = 0; i < 8; i++)
        list.push_back(word_atomic(addr, i % 2, i, OP_ADD));
      foreach (list[i])
        request_queue.push_back(list[i]);
      for (int i = 12 * round; i < 30; i++)
        read(line(next_line + 1 + i), i % 2);
      wait_fetches(fetches_before + 31);
      while (request_queue.size() > 0 || presenting)
        @(negedge clk);
      cycles(4);
      sched.sector_gap = round;
      sched.rdd_hold = 0;
      wait_idle();
      sched.sector_gap = 0;
      next_line += 31;
    end

    // a bad sector that is the last one decoded stays poisoned while the decoder is idle, and clean once it
    // is written whole, and two passes give every entry both sectors
    for (int i = 0; i < 128; i++) begin
      logic bad;
      bad = (i + i / 64) % 2;
      addr = line(next_line++);
      sched.inject(addr, bad, random_bad_symbols(2));
      list.delete();
      list.push_back(make(addr, bad, 0, OP_READ, '0, '0));
      park_then_fill(list, 1 - bad, 0);
      read(addr, bad);
      wait_idle();
      issue(addr, bad, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
      wait_idle();
      read(addr, bad);
      issue(addr, bad, 1, OP_ADD, random_data(), 32'hFFFF_FFFF);
      wait_idle();
    end

    probe_all(line(2201));
  endtask

  // replays that meet the decoder leg, timed at the ports

  longint leg_fill [2];
  longint leg_later;
  longint leg_answer [32];
  logic [5:0] leg_entry;

  // park a list on a miss and fill it, logging the cycle of each fill sector and response
  // with credit_at set, the block gets a single wrd_ credit, which it samples credit_at cycles after the later sector
  task automatic leg_replay(request_t parked [$], int sector_first, int sector_gap, int credit_at = -1);
    int fetches_before;
    int base;
    fetches_before = sched.fetches;
    base = serial_count;
    sched.rdd_hold = 1;
    sched.sector_first = sector_first;
    sched.sector_gap = sector_gap;
    foreach (parked[i])
      request_queue.push_back(parked[i]);
    wait_fetches(fetches_before + 1);
    leg_entry = sched.fetch_log[sched.fetch_log.size() - 1].id;
    while (request_queue.size() > 0 || presenting)
      @(negedge clk);
    cycles(4);

    foreach (leg_answer[i])
      leg_answer[i] = -1;
    leg_fill = '{-1, -1};
    leg_later = -1;
    log_responses = 1;
    response_log.delete();
    sched.rdd_hold = 0;

    // a sector on rdd_ at a falling edge transfers at the next rising edge
    for (int waited = 0; waited < 300 && (leg_later < 0 || cycle < leg_later + credit_at - 2); waited++) begin
      @(negedge clk);
      if (rdd_valid && rdd_id == leg_entry)
        leg_fill[rdd_sector] = cycle + 1;
      if (leg_fill[0] >= 0 && leg_fill[1] >= 0)
        leg_later = leg_fill[0] > leg_fill[1] ? leg_fill[0] : leg_fill[1];
    end
    if (leg_later < 0)
      fail($sformatf("fill of line %h did not arrive", parked[0].addr));
    else if (leg_fill[1 - sector_first] - leg_fill[sector_first] != sector_gap + 1)
      fail($sformatf("fill sectors of line %h in cycles %0d and %0d, not in the order and spacing set", parked[0].addr,
                     leg_fill[0], leg_fill[1]));

    // the scheduler drives the credit at the next edge and the block samples it at the one after
    if (credit_at >= 0) begin
      sched.wrd_credit_hold = 0;
      @(negedge clk);
      sched.wrd_credit_hold = 1;
    end

    // write credits may still be held back, which wait_idle counts as work left
    for (int waited = 0; waited < 2000 && (outstanding.size() > 0 || writes_expected > 0); waited++)
      @(negedge clk);
    if (outstanding.size() > 0 || writes_expected > 0)
      fail($sformatf("list on line %h left %0d requests unanswered and %0d wrd_ sectors unsent", parked[0].addr,
                     outstanding.size(), writes_expected));
    log_responses = 0;
    foreach (response_log[i])
      if (response_log[i].serial >= base && response_log[i].serial < base + 32)
        leg_answer[response_log[i].serial - base] = response_log[i].cycle;
    sched.sector_first = -1;
    sched.sector_gap = 0;
  endtask

  function automatic void leg_expect(string name, int index, int after_fill);
    if (leg_answer[index] != leg_later + after_fill)
      fail($sformatf("%s: request %0d of the list answered %0d cycles after the later fill sector, expected %0d", name,
                     index, leg_answer[index] - leg_later, after_fill));
  endfunction

  // a core reset with nothing in flight, which leaves the data SRAM rows as they were
  task automatic leg_core_reset();
    wait_idle();
    @(negedge clk);
    rst_n = 0;
    ready_low_seen = 0;
    up_fell = 0;
    reset_serial = serial_count;
    cycles(8);
    drop_after_core_reset();
    ready_after_reset = -1;
    first_accept_after_reset = -1;
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic run_decoder_leg();
    request_t list [$];
    logic [29:0] addr;
    logic [29:0] other;
    logic [29:0] stale;
    int next_line;
    int previous;
    string trace_name [7] = '{"leg_copy2", "leg_copy2 with sector 0 in copy 1",
                              "leg_copy2 with sector 0 in the data SRAM", "leg_open", "leg_poison",
                              "leg_poison with sector 0 in the decoder output", "leg_poison with sector 0 in copy 2"};
    int trace_first [7] = '{0, 0, 0, 1, 0, 1, 0};
    int trace_gap [7] = '{1, 0, 2, 0, 0, 0, 1};
    next_line = 2801;
    other = line(2800);
    read(other, 0);
    read(other, 1);
    wait_idle();

    // a read held in P2 from r+4 behind an atomic that waits at P3 for its wrd_ credit until r+6 or r+8 finds the
    // sector 1 fill only in the row that P2 reads again, and with no wait it is answered at r+8 from copy 1
    // the stages are not seen at the ports, so the answers stand for them
    sched.wrd_credit_hold = 1;
    for (int i = 0; i < 16; i++)
      issue(other, i % 2, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
    cycles(60);
    for (int credit_at = 4; credit_at <= 6; credit_at += 2) begin
      if (writes_expected != 0 || sched.wrd_held != 0)
        fail($sformatf("the block holds %0d wrd_ credits before a read behind an atomic that waits for one",
                       sched.wrd_held));
      addr = line(next_line++);
      list.delete();
      list.push_back(word_atomic(addr, 0, 2, OP_ADD));
      list.push_back(make(addr, 1, 0, OP_READ, '0, '0));
      leg_replay(list, 0, 12, credit_at);
      leg_expect("atomic waiting at P3 for a wrd_ credit", 0, credit_at + 5);
      leg_expect("read waiting at P2 behind it", 1, credit_at + 6);
    end
    sched.wrd_credit_hold = 0;
    wait_idle();

    // the second FADD waits at P3 until the first leaves P6 at r+7, which holds the request to sector 1 in P2
    // from r+5 to r+8
    for (int round = 0; round < 2; round++) begin
      addr = line(next_line++);
      list.delete();
      list.push_back(make(addr, 0, 0, OP_FADD, random_fp_data(), 32'h0000_00F0));
      list.push_back(make(addr, 0, 0, OP_FADD, random_fp_data(), 32'h0000_00F0));
      if (round == 0)
        list.push_back(make(addr, 1, 0, OP_READ, '0, '0));
      else
        list.push_back(make(addr, 1, 1, OP_WRITE, random_data(), 32'h00FF_F00F));
      leg_replay(list, 0, 0);
      leg_expect("first FADD", 0, 7);
      leg_expect("FADD behind an FADD", 1, 11);
      leg_expect("request waiting at P2 behind two FADDs", 2, 12);
    end

    // atomics on a poisoned fill take no wrd_ credit, which the ports show as sixteen writes leaving with no
    // credit returned
    for (int round = 0; round < 2; round++) begin
      addr = line(next_line++);
      sched.inject(addr, round, random_bad_symbols(3));
      list.delete();
      for (int i = 0; i < 20; i++)
        list.push_back(make(addr, round, i % 2, i % 3 == 2 ? 5'(OP_ADD64 + i % 10) : 5'(OP_ADD + i % 9), random_data(),
                            32'hFFFF_FFFF));
      sched.wrd_credit_hold = 1;
      if (sched.wrd_held != 16)
        fail($sformatf("the block holds %0d wrd_ credits before the atomics on a poisoned fill", sched.wrd_held));
      leg_replay(list, 1, 0);
      for (int i = 0; i < 3; i++)
        leg_expect("atomic on a poisoned fill sector", i, 7 + i);
      for (int i = 0; i < 16; i++)
        issue(other, i % 2, i / 2 % 2, OP_WRITE, random_data(), i % 4 < 2 ? 32'hFFFF_FFFF : 32'h00FF_0FF0);
      for (int waited = 0; waited < 100 && (writes_expected > 0 || request_queue.size() > 0 || presenting); waited++)
        @(negedge clk);
      if (writes_expected != 0)
        fail($sformatf("%0d of 16 writes found no wrd_ credit after the atomics on a poisoned fill", writes_expected));
      sched.wrd_credit_hold = 0;
      wait_idle();
    end

    // a full-sector write that leaves P3 at the edge where its poisoned fill sector leaves the decoder, which its
    // answer at r+7 stands for, clears the bit that the fill sets at that edge
    for (int round = 0; round < 2; round++) begin
      addr = line(next_line++);
      sched.inject(addr, round, random_bad_symbols(2));
      list.delete();
      list.push_back(make(addr, round, round, OP_WRITE, random_data(), 32'hFFFF_FFFF));
      list.push_back(make(addr, round, 0, OP_READ, '0, '0));
      leg_replay(list, 1 - round, 0);
      leg_expect("full-sector write on a poisoned fill sector", 0, 7);
      leg_expect("read behind that write", 1, 8);
      read(addr, round);
      issue(addr, round, 1, OP_ADD, random_data(), 32'hFFFF_FFFF);
      wait_idle();
    end

    // the protocol model's traces, each after a core reset so that the entry still holds the rows of another line
    for (int k = 0; k < 7; k++) begin
      leg_core_reset();
      addr = line(next_line++);
      list.delete();
      list.push_back(word_atomic(addr, 0, 3, OP_ADD));
      if (k < 3)
        list.push_back(word_atomic(addr, 0, 3, OP_ADD));
      if (k >= 4)
        sched.inject(addr, 0, random_bad_symbols(2));
      leg_replay(list, trace_first[k], trace_gap[k]);

      previous = -1;
      for (int i = sched.fetch_log.size() - 2; i >= 0 && previous < 0; i--)
        if (sched.fetch_log[i].id == leg_entry)
          previous = i;
      stale = previous >= 0 ? sched.fetch_log[previous].addr : addr;
      if (stale == addr || sched.memory[{stale, 1'b0}][287:32] == sched.memory[{addr, 1'b0}][287:32])
        fail($sformatf("%s: entry %0d held no other line before the core reset", trace_name[k], leg_entry));
      leg_expect(trace_name[k], 0, 7);
      if (k < 3)
        leg_expect(trace_name[k], 1, 8);
      if (k >= 4)
        ring_expect(8'h03, 16'h0001);
    end
  endtask

  // FP corner cases, each as a swap of the first operand then the operation
  task automatic run_fp();
    int count;
    int slot;
    int word;
    logic [31:0] result;
    logic [29:0] addr;
    $readmemh("tests/cases/fp_corners.hex", fp_vectors);
    count = 0;
    while (count < 2040 && fp_vectors[4 * count] !== 32'hFFFF_FFFF && !$isunknown(fp_vectors[4 * count]))
      count++;
    if (count == 0 || fp_vectors[4 * count] !== 32'hFFFF_FFFF)
      fail("tests/cases/fp_corners.hex missing or unreadable");

    for (int i = 0; i < count; i++) begin
      result = integer_op(fp_vectors[4 * i][3:0], {32'h0, fp_vectors[4 * i + 1]}, {32'h0, fp_vectors[4 * i + 2]}, 32)[31:0];
      if (result !== fp_vectors[4 * i + 3])
        fail($sformatf("model gives %08h for opcode %02h on %08h and %08h, the case says %08h", result,
                       fp_vectors[4 * i][4:0], fp_vectors[4 * i + 1], fp_vectors[4 * i + 2], fp_vectors[4 * i + 3]));
    end

    for (int i = 0; i < 8; i++) begin
      read(line(600 + i), 0);
      read(line(600 + i), 1);
    end
    wait_idle();
    for (int i = 0; i < count; i++) begin
      slot = i % 128;
      word = slot % 8;
      addr = line(600 + slot / 16);
      issue(addr, (slot / 8) % 2, word / 4, OP_SWAP, 256'(fp_vectors[4 * i + 1]) << (32 * word), 32'hF << (4 * word));
      issue(addr, (slot / 8) % 2, word / 4, fp_vectors[4 * i][4:0], 256'(fp_vectors[4 * i + 2]) << (32 * word),
            32'hF << (4 * word));
    end
    wait_idle();

    // accumulations into one word and one pair of windows
    for (int i = 0; i < 48; i++)
      issue(line(608), 0, i % 2, i % 5 == 4 ? OP_FMAX : OP_FADD, random_fp_data(), i % 3 == 0 ? 32'h0000_F0F0 : 32'hFFFF_FFFF);
    for (int i = 0; i < 16; i++) begin
      read(line(600 + i % 8), i / 8);
      read(line(608), i % 2);
    end
    wait_idle();

    probe_all(line(602));
  endtask

  // credit and response stalls
  task automatic run_stalls();
    for (int i = 0; i < 16; i++) begin
      read(line(700 + i), 0);
      read(line(700 + i), 1);
    end
    wait_idle();

    // wrd_ credits withheld for long random periods under sustained atomics
    sched.stall_min = 20;
    sched.stall_max = 200;
    sched.free_min = 5;
    sched.free_max = 50;
    sched.wrd_stall_mode = 1;
    for (int i = 0; i < 800; i++) begin
      if (i % 10 == 9)
        issue(line(700 + random_below(16)), next_random()[0], next_random()[0], OP_WRITE, random_data(), random_be());
      else
        issue(line(700 + random_below(16)), next_random()[0], next_random()[0], random_atomic(), random_fp_data() ^ 256'(next_random()),
              random_be());
    end
    wait_idle(60000);
    sched.wrd_stall_mode = 0;
    wait_idle();

    // random rsp_ready, every response seen once
    rsp_ready_percent = 50;
    for (int i = 0; i < 800; i++)
      random_request(line(700 + random_below(24)), random_below(5) == 0 ? 1 : 0);
    wait_idle();

    // rsp_ready held low while parked requests replay
    for (int round = 0; round < 2; round++) begin
      rsp_ready_percent = 100;
      rsp_ready_hold_low = 1;
      sched.rdd_hold = 1;
      for (int i = 0; i < 48; i++)
        random_request(line(730 + round * 8 + i % 8), 0);
      cycles(60);
      sched.rdd_hold = 0;
      cycles(300);
      if (round == 1)
        rsp_ready_percent = 15;
      rsp_ready_hold_low = 0;
      for (int i = 0; i < 40; i++)
        random_request(line(730 + round * 8 + i % 8), 0);
      wait_idle();
    end
    rsp_ready_percent = 100;

    // mrq_ credits withheld while misses pile up
    sched.stall_min = 50;
    sched.stall_max = 300;
    sched.free_min = 5;
    sched.free_max = 30;
    sched.mrq_stall_mode = 1;
    for (int i = 0; i < 400; i++)
      random_request(random_below(3) == 0 ? line(700 + random_below(16)) : line(750 + random_below(90)), 0);
    wait_idle(60000);
    sched.mrq_stall_mode = 0;
    wait_idle();

    // everything at once
    sched.stall_min = 10;
    sched.stall_max = 80;
    sched.wrd_stall_mode = 1;
    sched.mrq_stall_mode = 1;
    sched.credit_skip_percent = 30;
    sched.rdd_gap_percent = 30;
    sched.rdd_shuffle = 1;
    rsp_ready_percent = 60;
    for (int i = 0; i < 1000; i++)
      random_request(line(700 + random_below(80)), random_below(8) == 0 ? 1 : 0);
    wait_idle(60000);
    sched.wrd_stall_mode = 0;
    sched.mrq_stall_mode = 0;
    sched.credit_skip_percent = 0;
    sched.rdd_gap_percent = 0;
    sched.rdd_shuffle = 0;
    rsp_ready_percent = 100;
    wait_idle();

    probe_without_credits(line(702));
    probe_all(line(701));
  endtask

  // atomics to a line while fills hold the write port, then the line is evicted
  task automatic run_evict();
    logic [29:0] victim;
    int base;
    base = 800;
    for (int i = 0; i < 64; i++)
      read(line(base + i), i % 2);
    wait_idle();

    for (int round = 0; round < 4; round++) begin
      sched.rdd_hold = 1;
      for (int i = 0; i < 40; i++)
        read(line(1000 + round * 100 + i), i % 2);
      wait_fetches(sched.fetches + 40);
      cycles(4);
      sched.rdd_hold = 0;

      // every other open line becomes newer than the victim
      victim = line(base + 40 + round * 5);
      issue(victim, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      issue(victim, 1, 1, OP_XOR, random_data(), 32'hFFFF_FFFF);
      issue(victim, 0, 1, OP_SWAP64, random_data(), 32'hFFFF_FFFF);
      for (int i = 0; i < 64; i++)
        if (line(base + i) != victim)
          read(line(base + i), i % 2);
      for (int i = 0; i < 40; i++)
        read(line(1000 + round * 100 + i), 1 - i % 2);
      for (int i = 0; i < 8; i++)
        read(line(1050 + round * 100 + i), 0);
      wait_idle();
      read(victim, 0);
      read(victim, 1);
      issue(victim, 0, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      wait_idle();
      base = 1000 + round * 100;
    end

    // sustained: misses keep rdd_ busy while atomics hit lines about to be evicted
    sched.rdd_hold = 1;
    for (int i = 0; i < 30; i++)
      read(line(1500 + i), 0);
    wait_fetches(sched.fetches + 30);
    sched.rdd_hold = 0;
    for (int i = 0; i < 600; i++) begin
      if (i % 2 == 0)
        read(line(1530 + i / 2), i % 4 == 0);
      else
        issue(line(1500 + (i / 2) % 40), i % 4 == 1, i % 8 < 4, random_atomic(0), random_data(), 32'hFFFF_FFFF);
    end
    wait_idle();
    for (int i = 0; i < 40; i++) begin
      read(line(1500 + i), 0);
      read(line(1500 + i), 1);
    end
    wait_idle();

    check_victims();
    check_victim_order();

    probe_all(line(1501));
  endtask

  // the victim is the least recently used idle line, seen through the entry that each fetch names
  task automatic check_victims();
    logic [5:0] entry [logic [29:0]];
    logic [29:0] order [$];
    logic [29:0] fresh [2];
    logic [29:0] chosen;
    logic [29:0] last_filled;
    int focus;
    int fetches_before;
    int position;

    // every entry holds one of 64 new lines
    wait_idle();
    sched.fetch_log.delete();
    for (int i = 0; i < 64; i++)
      read(line(2000 + i), i % 2);
    wait_idle();
    foreach (sched.fetch_log[i])
      entry[sched.fetch_log[i].addr] = sched.fetch_log[i].id;
    if (sched.fetch_log.size() != 64 || entry.size() != 64)
      fail($sformatf("%0d fetches for 64 new lines", sched.fetch_log.size()));
    last_filled = sched.fetch_log[63].addr;

    for (int round = 0; round < 12; round++) begin
      order.delete();
      foreach (entry[addr])
        order.push_back(addr);
      order.shuffle();

      // the line of the last fill goes first, and entries 31, 18 and 0 in turn second
      for (int k = 1; k >= 0; k--) begin
        focus = k == 0 ? -1 : (round % 3 == 0 ? 31 : (round % 3 == 1 ? 18 : 0));
        position = 0;
        foreach (order[i])
          if (focus < 0 ? order[i] == last_filled : int'(entry[order[i]]) == focus)
            position = i;
        chosen = order[position];
        order.delete(position);
        order.push_front(chosen);
      end

      fetches_before = sched.fetches;
      foreach (order[i])
        read(order[i], next_random()[0]);
      wait_idle();
      if (sched.fetches != fetches_before)
        fail("a read of an open line fetched it again");

      // two misses; the first reads the sector that its fill sends last
      sched.rdd_hold = 1;
      sched.fetch_log.delete();
      fresh[0] = line(2100 + 2 * round);
      fresh[1] = line(2101 + 2 * round);
      read(fresh[0], 1);
      read(fresh[1], 0, 3);
      wait_fetches(fetches_before + 2);
      for (int i = 0; i < 2; i++)
        if (sched.fetch_log[i].id != entry[order[i]])
          fail($sformatf("miss %0d of round %0d took entry %0d, the least recently used idle line is in entry %0d",
                         i, round, sched.fetch_log[i].id, entry[order[i]]));

      // one fill sector alone, so the replayed read must wait for the other
      sched.rdd_limit = 1;
      sched.rdd_hold = 0;
      cycles(30);
      sched.rdd_limit = -1;
      wait_idle();
      for (int i = 0; i < 2; i++) begin
        entry.delete(order[i]);
        entry[fresh[i]] = sched.fetch_log[i].id;
      end
      last_filled = fresh[1];
    end
  endtask

  // the victim of each miss through its mrq_id, and the evicted line through its refetch
  task automatic check_victim_order();
    logic [5:0] entry [logic [29:0]];
    logic [29:0] order [$];
    logic [29:0] fresh;
    logic [29:0] expected;
    logic [5:0] taken;
    int focus [2];
    int fetches_before;
    int position;

    wait_idle();
    sched.fetch_log.delete();
    for (int i = 0; i < 64; i++)
      read(line(2600 + i), i % 2);
    wait_idle();
    foreach (sched.fetch_log[i])
      entry[sched.fetch_log[i].addr] = sched.fetch_log[i].id;
    if (entry.size() != 64)
      fail($sformatf("%0d entries for 64 new lines", entry.size()));

    for (int round = 0; round < 8; round++) begin
      // a known order of use, with two chosen entries least recent
      case (round < 4 ? round : 4)
        0: focus = '{15, 50};
        1: focus = '{15, 50};
        2: focus = '{0, 63};
        3: focus = '{50, 15};
        default: begin
          focus[0] = random_below(64);
          focus[1] = -1;
        end
      endcase
      order.delete();
      foreach (entry[addr])
        order.push_back(addr);
      order.shuffle();
      for (int k = 1; k >= 0; k--) begin
        position = -1;
        foreach (order[i])
          if (int'(entry[order[i]]) == focus[k])
            position = i;
        if (position >= 0) begin
          expected = order[position];
          order.delete(position);
          order.push_front(expected);
        end
      end
      fetches_before = sched.fetches;
      foreach (order[i])
        read(order[i], next_random()[0]);
      wait_idle();
      if (sched.fetches != fetches_before)
        fail("a read of an open line fetched it again");

      // a miss; in odd rounds it sits behind a hit on the least recent line that waits for a response slot
      sched.fetch_log.delete();
      fresh = line(2700 + round);
      if (round % 2 == 1) begin
        rsp_ready_hold_low = 1;
        for (int i = 0; i < 12; i++)
          read(order[63], i % 2);
        read(order[0], 0);
        read(fresh, 1);
        cycles(40);
        rsp_ready_hold_low = 0;
        expected = order[1];
      end else begin
        read(fresh, 1);
        expected = order[0];
      end
      wait_idle();
      if (sched.fetch_log.size() != 1 || sched.fetch_log[0].addr != fresh) begin
        fail($sformatf("round %0d: %0d fetches for one miss", round, sched.fetch_log.size()));
        continue;
      end
      taken = sched.fetch_log[0].id;
      if (taken != entry[expected])
        fail($sformatf("round %0d: miss took entry %0d, the least recently used idle line is in entry %0d", round,
                       taken, entry[expected]));
      foreach (entry[addr])
        if (entry[addr] == taken)
          expected = addr;
      entry.delete(expected);
      entry[fresh] = taken;

      // every other line is still open, and the evicted line comes back into the entry of the miss, now least recent
      fetches_before = sched.fetches;
      foreach (entry[addr])
        if (addr != fresh)
          read(addr, 0);
      wait_idle();
      if (sched.fetches != fetches_before)
        fail($sformatf("round %0d: a line other than the victim was fetched again", round));
      sched.fetch_log.delete();
      read(expected, 1);
      wait_idle();
      if (sched.fetch_log.size() != 1 || sched.fetch_log[0].addr != expected)
        fail($sformatf("round %0d: the evicted line was not fetched again", round));
      else if (sched.fetch_log[0].id != taken)
        fail($sformatf("round %0d: refetch took entry %0d, the least recently used idle line is in entry %0d", round,
                       sched.fetch_log[0].id, taken));
      else begin
        entry.delete(fresh);
        entry[expected] = taken;
      end
    end
  endtask

  // a core reset alone in mid-traffic
  task automatic run_core_reset();
    int answered_writes;

    for (int i = 0; i < 20; i++)
      issue(line(1700 + i), i % 2, 0, OP_WRITE, random_data(), 32'hFFFF_FFFF);
    wait_idle();
    ring_write(8'h01, 16'h0001);
    ring_write(8'h02, 16'h1234);
    ring_write(8'h03, 16'h0055);

    for (int round = 0; round < 4; round++) begin
      // fetches outstanding, writes waiting for credits, responses in flight
      sched.rdd_gap_percent = 50;
      sched.wrd_stall_mode = round % 2;
      rsp_ready_percent = round < 2 ? 100 : 70;
      for (int i = 0; i < 400; i++)
        random_request(line(1700 + random_below(40 + 20 * round)), 0, 0);
      while (request_queue.size() > 300 - round * 60)
        @(negedge clk);
      for (int i = 0; i < 300 && sched.deliveries.size() == 0; i++)
        @(negedge clk);
      if (sched.deliveries.size() == 0)
        fail("no fetch outstanding when the core reset began");
      answered_writes = answered.size();
      core_reset(round == 0 ? 80 : 20 + random_below(30), line(1700 + round), round == 0);
      sched.rdd_gap_percent = 0;
      sched.wrd_stall_mode = 0;
      rsp_ready_percent = 100;
      check_first_access();
      if (answered_writes == 0)
        fail("no response transferred before the core reset");
      ring_expect(8'h00, 16'h0003);
      ring_expect(8'h01, 16'h0000);
      ring_expect(8'h02, 16'h0000);
      ring_expect(8'h03, 16'h0000);

      // every line again, from the scheduler's memory
      for (int i = 0; i < 40 + 20 * round; i++) begin
        read(line(1700 + i), 0);
        read(line(1700 + i), 1);
      end
      wait_idle();
    end

    // back-to-back writes and atomics answered right up to the reset
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 200; i++)
        issue(line(1700 + i % 12), i % 2, i % 3 == 0, i % 2 ? OP_WRITE : OP_ADD, random_data(), 32'hFFFF_FFFF);
      cycles(60 + random_below(60));
      core_reset(10 + random_below(10), line(1705));
      check_first_access();
      for (int i = 0; i < 12; i++) begin
        read(line(1700 + i), 0);
        read(line(1700 + i), 1);
      end
      wait_idle();
    end

    // a reset of one cycle once the first of seven atomics has been answered, so P6 to P8 hold writes;
    // in the later rounds the fill of another line meets the reset
    for (int round = 0; round < 8; round++) begin
      logic [29:0] hot;
      logic [29:0] other;
      request_t first [$];
      int responses_before;
      hot = line(1760 + round % 4);
      other = line(1770 + round);
      read(hot, 0);
      read(hot, 1);
      wait_idle();
      sched.rdd_hold = 1;
      read(other, round % 2);
      wait_fetches(sched.fetches + 1);
      responses_before = response_count;
      for (int i = 0; i < 7; i++)
        issue(hot, 0, i % 2, i % 3 == 2 ? OP_XOR : OP_ADD, random_data(), 32'hFFFF_FFFF);
      while (response_count == responses_before)
        @(negedge clk);
      if (round >= 4)
        sched.rdd_hold = 0;
      cycles(round % 4);
      first.delete();
      first.push_back(make(hot, 0, 0, OP_READ, '0, '0));
      first.push_back(make(hot, 0, 1, OP_ADD, random_data(), 32'hFFFF_FFFF));
      first.push_back(make(other, round % 2, 0, OP_READ, '0, '0));
      first.push_back(make(hot, 0, 0, OP_READ, '0, '0));
      core_reset_pulse(first);
      sched.rdd_hold = 0;
      check_first_access();
      read(hot, 0);
      read(hot, 1);
      read(other, 0);
      read(other, 1);
      wait_idle();
    end

    probe_all(line(1701));
  endtask

  // registers, passing traffic, the ring reset alone
  task automatic run_ring();
    logic [31:0] packet;
    logic [15:0] value;
    bit error_flag;

    ring_expect(8'h00, 16'h0003);
    ring_expect(8'h01, 16'h0000);
    ring_expect(8'h02, 16'h0000);
    ring_expect(8'h03, 16'h0000);
    ring_write(8'h00, 16'hFFFF);
    ring_expect(8'h00, 16'h0003);
    ring_write(8'h01, 16'hFFFE);
    ring_expect(8'h01, 16'h0000);
    ring_write(8'h01, 16'hFFFF);
    ring_expect(8'h01, 16'h0001);
    ring_write(8'h02, 16'hABCD);
    ring_expect(8'h02, 16'hABCD);
    ring_write(8'h03, 16'h1234);
    ring_expect(8'h03, 16'h1234);
    ring_write(8'h00, 16'h0000);
    ring_expect(8'h00, 16'h0000);
    ring_write(8'h00, 16'h0003);
    ring_write(8'h01, 16'h0000);

    // unknown registers
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h04 : (i == 1 ? 8'h10 : (i == 2 ? 8'h80 : 8'hFF));
      ring_access(0, address, 16'h0000, value, error_flag);
      if (!error_flag || value !== 16'h0000)
        fail($sformatf("read of unknown register %02h: error %0d data %04h", address, error_flag, value));
      ring_access(1, address, 16'h5A5A, value, error_flag);
      if (!error_flag)
        fail($sformatf("write of unknown register %02h without the error flag", address));
    end

    // packets for other nodes leave one cycle after the south-edge input register, requests with one hop fewer
    for (int i = 0; i < 4; i++) begin
      logic [15:0] header;
      logic [15:0] expected;
      header = i == 3 ? 16'hC000 | 16'(i) : {1'b0, 1'b0, i[0], 5'(i + 1), 8'(i * 37)};
      expected = header[15] ? header : {header[15:13], header[12:8] - 5'd1, header[7:0]};
      ring_header_cycle.delete();
      ring_send(header, 16'h1000 + 16'(i));
      ring_wait_packet(packet, 20);
      if (packet !== {expected, 16'h1000 + 16'(i)})
        fail($sformatf("passing packet %04h %04h came out as %08h", header, 16'h1000 + 16'(i), packet));
      if (ring_header_cycle.size() == 0 || ring_header_cycle[0] != ring_sent_cycle + 2)
        fail($sformatf("passing packet came out %0d ring cycles after it was driven, expected 2",
                       ring_header_cycle.size() > 0 ? ring_header_cycle[0] - ring_sent_cycle : -1));
    end
    ring_header_cycle.delete();

    // counters saturate
    ring_write(8'h02, 16'hFFFD);
    ring_write(8'h03, 16'hFFFE);
    for (int i = 0; i < 4; i++) begin
      sched.inject(line(1800 + i), 0, 288'h1 << (8 * (5 * i + 2)));
      sched.inject(line(1800 + i), 1, (288'h3 << (8 * (3 * i + 1))) | (288'h7 << (8 * (3 * i + 20))));
      read(line(1800 + i), 0);
      read(line(1800 + i), 1);
    end
    wait_idle();
    ring_expect(8'h02, 16'hFFFF);
    ring_expect(8'h03, 16'hFFFF);

    // a counter written while a fill sector counts in every cycle keeps the written value and the later counts
    for (int counter = 0; counter < 2; counter++) begin
      int fetches_before;
      fetches_before = sched.fetches;
      sched.rdd_hold = 1;
      for (int i = 0; i < 60; i++) begin
        sched.inject(line(1830 + 60 * counter + i), 0, random_bad_symbols(1 + counter));
        sched.inject(line(1830 + 60 * counter + i), 1, random_bad_symbols(1 + counter));
        read(line(1830 + 60 * counter + i), i % 2);
      end
      wait_fetches(fetches_before + 60);
      cycles(4);
      sched.rdd_hold = 0;
      cycles(10);
      ring_write(8'h02 + 8'(counter), 16'h4000);
      wait_idle();
      ring_read(8'h02 + 8'(counter), value);
      if (value <= 16'h4000 || value >= 16'h4000 + 16'd120)
        fail($sformatf("register %02h reads %04h after a write of 4000 amid 120 counted fills", 8'h02 + 8'(counter), value));
    end

    // atomics refused while atomic_enable is 0
    for (int i = 0; i < 8; i++)
      read(line(1810 + i), 0);
    wait_idle();
    ring_write(8'h00, 16'h0002);
    for (int i = 0; i < 40; i++)
      random_request(line(1810 + i % 8), 0);
    wait_idle();
    probe_without_credits(line(1811), 1);
    ring_write(8'h00, 16'h0003);

    // a write header whose data beat never comes, as a reset of the node upstream leaves it, changes nothing
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {1'b0, 1'b0, 1'b1, 5'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'h0000;
    repeat (16) @(negedge ring_clk);
    ring_packets.delete();
    ring_expect(8'h00, 16'h0003);

    // a read under way at a ring reset is lost, and the master sends it again
    ring_send({1'b0, 1'b0, 1'b0, 5'd0, 8'h01}, 16'h0000);
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (16) @(negedge ring_clk);
    if (ring_packets.size() != 0 || ring_expect_data)
      fail("a ring read under way at a ring reset was answered");
    ring_packets.delete();
    ring_expect(8'h00, 16'h0003);

    // ring reset alone while the core works and a ring read is under way, then an access at the first edge
    // after the node leaves reset, which is the third after ring_rst_n rises
    ring_write(8'h01, 16'h0001);
    ring_write(8'h02, 16'h0042);
    ring_write(8'h03, 16'h0007);
    for (int round = 0; round < 2; round++) begin
      longint released;
      int accepted_before;
      int responses_before;
      for (int i = 0; i < 300; i++)
        random_request(line(1810 + random_below(8)), 0, 0);
      cycles(50);
      ring_send({1'b0, 1'b0, 1'b0, 5'd0, 8'h02}, 16'h0000);
      repeat (round) @(negedge ring_clk);
      accepted_before = accepted_count;
      responses_before = response_count;
      ring_rst_n = 0;
      repeat (round == 0 ? 4 : 1) @(negedge ring_clk);
      ring_rst_n = 1;
      released = ring_cycle;
      @(negedge ring_clk);
      if (accepted_count == accepted_before || response_count == responses_before)
        fail("core requests or responses stopped during the ring reset");

      if (round == 0)
        ring_expect(8'h01, 16'h0001);
      else
        ring_write(8'h03, 16'h0070);
      if (ring_sent_cycle != released + 2)
        fail($sformatf("first ring access after the ring reset driven %0d ring cycles after the release, not 2",
                       ring_sent_cycle - released));
      ring_expect(8'h01, 16'h0001);
      ring_expect(8'h02, 16'h0042);
      ring_expect(8'h03, round == 0 ? 16'h0007 : 16'h0070);
      ring_expect(8'h00, 16'h0003);
      if (ring_packets.size() != 0)
        fail("a ring read under way at a ring reset was answered");
      wait_idle();
    end

    // access while the core is in reset, and in the first cycle after it
    for (int i = 0; i < 100; i++)
      random_request(line(1810 + random_below(8)), 0, 0);
    cycles(30);

    // the core enters reset after the node has seen it running and before the request crosses
    // rst_n falls 14 ns after the header goes out, which puts the synchronized reset between the node's
    // last look at it and the request's arrival on clk
    fork
      ring_access(0, 8'h01, 16'h0000, value, error_flag);
      begin
        @(negedge ring_clk);
        #14;
        rst_n = 0;
      end
    join
    if (error_flag ? value !== 16'h0000 : value !== 16'(poison_data))
      fail($sformatf("ring read as the core entered reset: error %0d data %04h", error_flag, value));
    core_reset(80, line(1811), 1);
    check_first_access();
    ring_expect(8'h00, 16'h0003);
    ring_expect(8'h01, 16'h0000);

    probe_all(line(1812));
  endtask

  // seeded random mix with stalls
  task automatic run_random();
    int hot;
    hot = 6 + random_below(10);
    sched.rdd_gap_percent = random_below(40);
    sched.rdd_shuffle = 1;
    sched.credit_skip_percent = random_below(30);
    sched.stall_min = 5;
    sched.stall_max = 60;
    sched.free_min = 10;
    sched.free_max = 80;
    sched.wrd_stall_mode = 1;
    rsp_ready_percent = 50 + random_below(50);
    for (int i = 0; i < 3000; i++) begin
      if (random_below(100) < 8)
        random_request(line(1900 + random_below(90)), random_below(3));
      else
        random_request(line(1900 + random_below(hot)), random_below(10) == 0 ? random_below(5) : 0);
      if (i == 1500)
        sched.mrq_stall_mode = 1;
    end
    wait_idle(80000);
    sched.wrd_stall_mode = 0;
    sched.mrq_stall_mode = 0;
    sched.credit_skip_percent = 0;
    sched.rdd_gap_percent = 0;
    rsp_ready_percent = 100;
    wait_idle();
    probe_all(line(1900));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    sched.random_state = next_random() | 64'h1;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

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
    repeat (3) @(negedge ring_clk);
    if (!core_monitoring || !ring_monitoring)
      fail("the first resets did not last long enough to act");

    case (test_name)
      "workload": run_workload();
      "ordering": run_ordering();
      "bypass": run_bypass();
      "ecc": begin
        run_ecc();
        run_poison();
      end
      "poison": run_poison();
      "decoder": begin
        run_decoder();
        run_decoder_leg();
      end
      "fp": run_fp();
      "stalls": run_stalls();
      "evict": run_evict();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
