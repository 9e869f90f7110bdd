`timescale 1ns/1ps

module nma_age_tb;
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
    longint earliest;
  } sector_t;

  // a fetch the open-line model predicts; with a free entry any free one is right
  typedef struct {
    logic [29:0] addr;
    int entry;
    logic [29:0] evicted;
    bit evicts;
    bit exact;
    longint due;
  } fetch_t;

  // with nothing in its way, a miss leaves on mrq_ three edges after it transfers, because P1 allocates
  // and queues it, the fetch queue pops it with a credit in hand, and the east output register follows
  localparam int FETCH_EDGES = 3;
  localparam int FILL_EDGES = 6;

  bit trace;
  longint cycle;
  int errors;
  logic [63:0] random_state = 64'h243F6A8885A308D3;
  int next_line = 1;

  // east side
  logic [287:0] memory [logic [30:0]];
  sector_t fill_queue [$];
  bit fill_first_odd;
  bit link_up;
  int mrq_owed;
  int wrd_owed;
  bit monitoring;

  // open-line model: the line in each entry, and the edge of the last response to each line, which
  // orders the lines by their last pass through P2
  bit entry_valid [64];
  logic [29:0] entry_line [64];
  int entry_of [logic [29:0]];
  int busy [logic [29:0]];
  longint last_use [logic [29:0]];
  fetch_t fetch_expect [$];
  int chosen_entry [logic [29:0]];
  longint fetch_edge [logic [29:0]];
  int free_claims;
  longint last_miss_edge = -100;
  bit last_miss_evicted;
  int fetch_count;
  int eviction_count;
  bit loose_timing;

  // west side
  request_t request_queue [$];
  request_t current;
  bit presenting;
  logic [11:0] next_tag = 12'h001;
  expect_t outstanding [int];
  int line_order [logic [29:0]][$];
  longint accept_edge [int];
  longint answer_edge [int];
  write_t write_expect [logic [30:0]][$];
  int writes_expected;
  int accepted_count;
  int response_count;
  int wrd_count;
  int fill_count;
  logic [255:0] model_data [logic [30:0]];
  bit model_poison [logic [30:0]];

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
    return 30'(next_line * 30'h0017_3A4B) ^ 30'h2B5_C3D1;
  endfunction

  function automatic logic [287:0] coded(logic [29:0] addr, logic sector);
    if (!memory.exists({addr, sector}))
      memory[{addr, sector}] = rs_encode(random_data());
    return memory[{addr, sector}];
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

  // a read, a partial write or an integer atomic, index i of a list
  function automatic request_t mixed_request(logic [29:0] addr, int i);
    logic sector;
    sector = 1'(random_below(2));
    case ((i + random_below(5)) % 5)
      0: return make(addr, sector, 0, OP_ADD, random_data(), 32'hFFFF_FFFF);
      1: return make(addr, sector, 1, OP_WRITE, random_data(), 32'h0FF0_F00F);
      2: return make(addr, sector, 1, OP_XOR, random_data(), 32'hFFFF_0000);
      default: return make(addr, sector, 0, OP_READ, '0, '0);
    endcase
  endfunction

  // a line whose miss took a free entry is in the table only once its fetch names the entry
  function automatic bit pending_fetch(logic [29:0] addr);
    foreach (fetch_expect[i])
      if (fetch_expect[i].addr == addr)
        return 1;
    return 0;
  endfunction

  // an evicted line loses its decoded copy, and a later fetch decodes it afresh
  function automatic void forget_line(logic [29:0] addr);
    for (int s = 0; s < 2; s++) begin
      model_data.delete({addr, 1'(s)});
      model_poison.delete({addr, 1'(s)});
    end
  endfunction

  function automatic bit writes_due(logic [29:0] addr);
    for (int s = 0; s < 2; s++)
      if (write_expect.exists({addr, 1'(s)}) && write_expect[{addr, 1'(s)}].size() > 0)
        return 1;
    return 0;
  endfunction

  // the victim of a miss: a free entry, else the least recently used line with nothing in flight
  function automatic void expect_fetch(logic [29:0] addr);
    fetch_t f;
    int free_count;
    longint oldest;
    f.addr = addr;
    f.entry = -1;
    f.evicts = 0;
    f.evicted = '0;
    free_count = 0;
    foreach (entry_valid[e])
      if (!entry_valid[e])
        free_count++;
    if (free_count > free_claims) begin
      free_claims++;
    end else begin
      oldest = -1;
      foreach (entry_valid[e])
        if (entry_valid[e] && busy[entry_line[e]] == 0 && !writes_due(entry_line[e]) &&
            (oldest < 0 || last_use[entry_line[e]] < oldest)) begin
          oldest = last_use[entry_line[e]];
          f.entry = e;
        end
      if (f.entry < 0) begin
        fail($sformatf("bench: miss to line %h with no idle open line", addr));
        return;
      end
      f.evicts = 1;
      f.evicted = entry_line[f.entry];
      entry_of.delete(f.evicted);
      forget_line(f.evicted);
      entry_line[f.entry] = addr;
      entry_of[addr] = f.entry;
      eviction_count++;
    end

    // the victim is chosen a cycle ahead, so a miss on the edge after one that evicted finds that choice
    // taken and waits one cycle
    f.due = cycle + FETCH_EDGES;
    if (cycle == last_miss_edge + 1 && last_miss_evicted && f.evicts)
      f.due++;
    f.exact = !loose_timing;
    chosen_entry[addr] = f.entry;
    last_miss_edge = cycle;
    last_miss_evicted = f.evicts;
    fetch_expect.push_back(f);
  endfunction

  // the model, applied in acceptance order
  function automatic void accept(request_t request);
    logic [30:0] key;
    logic [255:0] decoded;
    int outcome;
    outcome_t r;
    expect_t e;
    key = {request.addr, request.sector};
    if (!entry_of.exists(request.addr) && !pending_fetch(request.addr))
      expect_fetch(request.addr);
    if (!busy.exists(request.addr))
      busy[request.addr] = 0;
    busy[request.addr]++;
    if (!model_data.exists(key)) begin
      outcome = rs_decode(coded(request.addr, request.sector), 1'b1, decoded);
      model_data[key] = decoded;
      model_poison[key] = outcome == OUTCOME_UNCORRECTABLE;
    end
    r = execute(request.opcode, request.window, request.data, request.be, model_data[key], model_poison[key], 1'b1,
                1'b0);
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

  function automatic void check_fetch();
    fetch_t f;
    int found;
    found = -1;
    foreach (fetch_expect[i])
      if (found < 0 && fetch_expect[i].addr == mrq_addr)
        found = i;
    if (found < 0) begin
      fail($sformatf("fetch of line %h into entry %0d, but every request to it since the last fetch hit an open line",
                     mrq_addr, mrq_id));
      return;
    end
    for (int i = 0; i < found; i++)
      fail($sformatf("fetch of line %h came before that of line %h", mrq_addr, fetch_expect[i].addr));
    f = fetch_expect[found];
    fetch_expect.delete(found);
    fetch_edge[f.addr] = cycle;
    if (f.exact ? cycle != f.due : cycle < f.due)
      fail($sformatf("fetch of line %h at edge %0d, expected at edge %0d%s", mrq_addr, cycle, f.due,
                     f.exact ? "" : " or later"));
    if (f.evicts) begin
      if (mrq_id !== 6'(f.entry))
        fail($sformatf("fetch of line %h took entry %0d, the least recently used idle line %h is in entry %0d",
                       mrq_addr, mrq_id, f.evicted, f.entry));
    end else begin
      free_claims--;
      if (entry_valid[mrq_id])
        fail($sformatf("fetch of line %h took entry %0d, which holds line %h while a free entry is left", mrq_addr,
                       mrq_id, entry_line[mrq_id]));
      entry_valid[mrq_id] = 1;
      entry_line[mrq_id] = f.addr;
      entry_of[f.addr] = int'(mrq_id);
    end
    fetch_count++;

    // both sectors as the scheduler holds them now, alternating which comes first
    for (int i = 0; i < 2; i++)
      fill_queue.push_back('{mrq_id, 1'(i) ^ fill_first_odd, coded(mrq_addr, 1'(i) ^ fill_first_odd),
                            cycle + FILL_EDGES});
    fill_first_odd = !fill_first_odd;
  endfunction

  function automatic void check_response();
    expect_t e;
    int tag;
    tag = int'(rsp_tag);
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
    last_use[e.addr] = cycle;
    busy[e.addr]--;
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

    if (trace) begin
      if (req_valid && req_ready === 1'b1)
        $display("[%0d] request tag %03h line %h sector %0d opcode %02h", cycle, req_tag, req_addr, req_sector,
                 req_opcode);
      if (rsp_valid === 1'b1)
        $display("[%0d] response tag %03h status %0d", cycle, rsp_tag, rsp_status);
      if (mrq_valid === 1'b1)
        $display("[%0d] fetch line %h entry %0d", cycle, mrq_addr, mrq_id);
      if (rdd_valid)
        $display("[%0d] fill entry %0d sector %0d", cycle, rdd_id, rdd_sector);
      if (wrd_valid === 1'b1)
        $display("[%0d] write line %h sector %0d", cycle, wrd_addr, wrd_sector);
    end

    // fetches against the open-line model
    if (monitoring && link_up && mrq_valid === 1'b1)
      check_fetch();
    for (int i = fetch_expect.size() - 1; i >= 0; i--)
      if (fetch_expect[i].exact && fetch_expect[i].due < cycle) begin
        fail($sformatf("no fetch of line %h at edge %0d", fetch_expect[i].addr, fetch_expect[i].due));
        if (!fetch_expect[i].evicts)
          free_claims--;
        fetch_expect.delete(i);
      end

    // requests, in queue order
    if (req_valid && req_ready === 1'b1) begin
      accept(current);
      presenting = 0;
    end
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

    // credits, granted again once the transfer is taken
    if (monitoring && link_up && mrq_valid === 1'b1)
      mrq_owed++;
    if (monitoring && link_up && wrd_valid === 1'b1)
      wrd_owed++;
    if (mrq_up === 1'b1 && !link_up) begin
      mrq_owed = 16;
      wrd_owed = 16;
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
    if (fill_queue.size() > 0 && fill_queue[0].earliest <= cycle + 1) begin
      s = fill_queue.pop_front();
      rdd_valid = 1;
      rdd_id = s.id;
      rdd_sector = s.sector;
      rdd_data = s.data;
    end else begin
      rdd_valid = 0;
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

  task automatic wait_quiet(int limit = 3000);
    int settled;
    int waited;
    settled = 0;
    waited = 0;
    while (settled < 8 && waited < limit) begin
      @(negedge clk);
      waited++;
      settled = request_queue.size() == 0 && !presenting && outstanding.size() == 0 && writes_expected == 0 &&
                fill_queue.size() == 0 && fetch_expect.size() == 0 ? settled + 1 : 0;
    end
    if (settled < 8) begin
      fail($sformatf("no progress: %0d queued, %0d outstanding, %0d wrd_ sectors due, %0d fills, %0d fetches",
                     request_queue.size(), outstanding.size(), writes_expected, fill_queue.size(),
                     fetch_expect.size()));
      foreach (outstanding[tag])
        $display("  outstanding tag %03h line %h opcode %02h", tag, outstanding[tag].addr, outstanding[tag].opcode);
      outstanding.delete();
      line_order.delete();
      write_expect.delete();
      writes_expected = 0;
      request_queue.delete();
      fill_queue.delete();
      busy.delete();
    end
  endtask

  // two requests that transfer exactly at the given edges, with the port idle around them
  task automatic issue_pair(request_t a, longint edge_a, request_t b, longint edge_b);
    if (cycle > edge_a - 2 || edge_b <= edge_a)
      fail($sformatf("bench: requests for edges %0d and %0d asked for at %0d", edge_a, edge_b, cycle));
    until_edge(edge_a - 2);
    void'(issue(a));
    until_edge(edge_b - 2);
    void'(issue(b));
    until_edge(edge_b);
    @(negedge clk);
    if (!accept_edge.exists(int'(a.tag)) || accept_edge[int'(a.tag)] != edge_a ||
        !accept_edge.exists(int'(b.tag)) || accept_edge[int'(b.tag)] != edge_b)
      fail($sformatf("bench: requests %03h and %03h did not transfer at edges %0d and %0d", a.tag, b.tag, edge_a,
                     edge_b));
  endtask

  function automatic void report(string name, int errors_before);
    if (errors == errors_before)
      $display("PASS %s", name);
    else
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
  endfunction

  // every entry takes a new line, the misses back to back; the replays of the first lines go ahead of the
  // later misses, so those fetches leave when P1 takes them
  task automatic fill_table();
    int errors_before;
    errors_before = errors;
    loose_timing = 1;
    for (int i = 0; i < 64; i++)
      void'(issue(mixed_request(fresh_line(), i)));
    wait_quiet();
    loose_timing = 0;
    foreach (entry_valid[e])
      if (!entry_valid[e])
        fail($sformatf("entry %0d still free after 64 misses", e));
    report("64 misses fill every entry", errors_before);
  endtask

  // hits on every open line, the two given entries first, the rest in a random order
  task automatic touch_all(int first, int second);
    logic [29:0] order [$];
    logic [29:0] held;
    int k;
    for (int e = 0; e < 64; e++)
      if (e != first && e != second)
        order.push_back(entry_line[e]);
    for (int i = order.size() - 1; i > 0; i--) begin
      k = random_below(i + 1);
      held = order[i];
      order[i] = order[k];
      order[k] = held;
    end
    order.push_front(entry_line[second]);
    order.push_front(entry_line[first]);
    foreach (order[i])
      void'(issue(mixed_request(order[i], i)));
    wait_quiet();
  endtask

  // two misses after a known order of use, the second one the given number of idle edges after the first
  task automatic age_round(int first, int second, int gap);
    request_t a;
    request_t b;
    logic [29:0] evicted [2];
    longint edge_a;
    int errors_before;
    string name;
    errors_before = errors;
    name = $sformatf("entries %0d then %0d least recent, second miss %0d idle edges after the first", first, second,
                     gap);
    touch_all(first, second);
    cycles(4 + random_below(4));

    evicted[0] = entry_line[first];
    evicted[1] = entry_line[second];
    a = mixed_request(fresh_line(), 0);
    b = mixed_request(fresh_line(), 1);
    edge_a = cycle + 3;
    issue_pair(a, edge_a, b, edge_a + 1 + gap);
    if (chosen_entry[a.addr] != first || chosen_entry[b.addr] != second)
      fail($sformatf("%s: bench model chose entries %0d and %0d", name, chosen_entry[a.addr],
                     chosen_entry[b.addr]));
    wait_quiet();

    // the evicted lines miss again, each alone
    for (int i = 0; i < 2; i++) begin
      if (entry_of.exists(evicted[i]))
        fail($sformatf("%s: bench model still holds line %h", name, evicted[i]));
      void'(issue(make(evicted[i], 1'(i), 0, OP_READ, '0, '0)));
      wait_quiet();
    end
    report(name, errors_before);
  endtask

  // entry 0 second least recent under each gap, then other pairs. A miss finds no tag, so it leaves entry
  // number 0 behind in P2 while P2 stays empty, and an age update from the empty stage would make entry 0
  // the most recent before the second miss chooses.
  task automatic run_rounds();
    int rounds [12][3] = '{'{5, 0, 0}, '{40, 0, 1}, '{17, 0, 2}, '{63, 0, 3}, '{1, 0, 4}, '{33, 0, 7}, '{0, 9, 2},
                           '{0, 9, 5}, '{21, 48, 2}, '{48, 21, 6}, '{12, 0, 12}, '{62, 0, 2}};
    int errors_before;
    errors_before = errors;
    foreach (rounds[i])
      age_round(rounds[i][0], rounds[i][1], rounds[i][2]);
    report("victim order after a known order of use", errors_before);
  endtask

  // a hit and then a miss wait at P1 while the response port is stalled and every response slot is
  // taken; returns the edges from the first response after the stall to the fetch, and the entry taken
  task automatic stalled_miss(int first, int second, int held, output longint delay, output int taken);
    request_t hit;
    request_t miss;
    logic [29:0] lines [2];
    logic [29:0] evicted;
    longint release_edge;
    int fillers;
    touch_all(first, second);
    cycles(4 + random_below(4));
    lines[0] = entry_line[first];
    lines[1] = entry_line[second];

    loose_timing = 1;
    rsp_ready = 0;
    fillers = 0;
    for (int e = 63; e >= 0 && fillers < 8; e--)
      if (e != first && e != second && e != held) begin
        void'(issue(make(entry_line[e], 1'(e), 0, OP_READ, '0, '0)));
        fillers++;
      end
    hit = make(entry_line[held], 0, 0, OP_READ, '0, '0);
    miss = mixed_request(fresh_line(), 0);
    void'(issue(hit));
    void'(issue(miss));
    wait_accepted();
    cycles(6 + random_below(4));
    rsp_ready = 1;
    release_edge = cycle + 1;
    wait_quiet();
    loose_timing = 0;

    taken = chosen_entry.exists(miss.addr) ? chosen_entry[miss.addr] : -1;
    delay = fetch_edge.exists(miss.addr) ? fetch_edge[miss.addr] - release_edge : -1;
    if (trace)
      $display("[%0d] stalled miss behind a hit to entry %0d: entry %0d, fetch %0d edges after the release", cycle,
               held, taken, delay);

    // the evicted line misses again
    if (taken == first || taken == second) begin
      evicted = taken == first ? lines[0] : lines[1];
      if (entry_of.exists(evicted))
        fail($sformatf("bench: model still holds line %h after the stalled miss", evicted));
      void'(issue(make(evicted, 0, 0, OP_READ, '0, '0)));
      wait_quiet();
    end
  endtask

  // The victim is chosen a cycle ahead of the miss, from the lines with nothing in P2 to P8, so a hit that
  // leaves P1 just before a miss can still be in that choice. When the hit is to the least recently used
  // idle line, the choice is refused because the line is now in P2, and the miss waits one cycle for the
  // next one. Behind a hit to any other line it takes the choice at once. The stall also leaves the hit's
  // entry number in P2 while P2 is empty, and an age update from that empty stage would make the hit's line
  // more recent than the second one before the choice, so the miss would not wait.
  task automatic run_stalled_misses();
    int pairs [4][2] = '{'{15, 50}, '{50, 15}, '{0, 9}, '{62, 3}};
    longint base_delay;
    longint delay;
    int taken;
    int errors_before;
    errors_before = errors;
    stalled_miss(15, 50, 33, base_delay, taken);
    if (taken != 15)
      fail($sformatf("bench: miss behind a hit to entry 33 predicted into entry %0d, not 15", taken));
    foreach (pairs[i]) begin
      stalled_miss(pairs[i][0], pairs[i][1], pairs[i][0], delay, taken);
      if (taken != pairs[i][1])
        fail($sformatf("bench: miss behind a hit to entry %0d predicted into entry %0d, not %0d", pairs[i][0], taken,
                       pairs[i][1]));
      if (delay != base_delay + 1)
        fail($sformatf("miss behind a hit to the least recent entry %0d fetched %0d edges after the release, %s %0d",
                       pairs[i][0], delay, "expected one more than behind a hit to another line,", base_delay));
    end
    report("a miss behind a stalled hit to the least recently used line", errors_before);
  endtask

  initial begin
    trace = $test$plusargs("trace");
    $display("open-line age bench, clock period %0.3f ns", period_ns);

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
      fail("mrq_up did not rise after the reset");
    cycles(20);

    fill_table();
    run_rounds();
    run_stalled_misses();

    wait_quiet();
    $display("requests %0d, responses %0d, fetches %0d (%0d evictions), wrd_ sectors %0d, fill sectors %0d, cycles %0d",
             accepted_count, response_count, fetch_count, eviction_count, wrd_count, fill_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog: the run took too long");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
