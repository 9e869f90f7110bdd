`timescale 1ns/1ps

module nma_sched (
  input clk,
  input mrq_valid,
  input [29:0] mrq_addr,
  input [5:0] mrq_id,
  input mrq_up,
  output logic mrq_credit,
  output logic rdd_valid,
  output logic [5:0] rdd_id,
  output logic rdd_sector,
  output logic [287:0] rdd_data,
  input wrd_valid,
  input [29:0] wrd_addr,
  input wrd_sector,
  input [287:0] wrd_data,
  output logic wrd_credit
);
  import nma_ref::*;

  localparam int CREDITS = 16;

  typedef struct {
    logic [5:0] id;
    logic [29:0] addr;
    logic sector;
    longint due;
  } delivery_t;

  // settings that the runs change
  bit correct_enable = 1;
  bit rdd_hold = 0;
  int rdd_gap_percent = 0;
  bit rdd_shuffle = 0;
  int rdd_limit = -1;
  int sector_first = -1;
  int sector_gap = 0;
  int credit_skip_percent = 0;
  bit mrq_credit_hold = 0;
  bit wrd_credit_hold = 0;
  bit mrq_stall_mode = 0;
  bit wrd_stall_mode = 0;
  int stall_min = 20;
  int stall_max = 200;
  int free_min = 5;
  int free_max = 50;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  // a netlist starts from any state, so the links are watched only once the core reset has acted
  bit monitoring = 0;
  wire wrd_seen = monitoring && wrd_valid;
  wire mrq_seen = monitoring && mrq_valid;
  wire link_up = monitoring && mrq_up;

  // coded sectors, keyed by {line, sector}, and errors waiting for the first read of a sector
  logic [287:0] memory [logic [30:0]];
  logic [287:0] pending_error [logic [30:0]];

  delivery_t deliveries [$];
  delivery_t fetch_log [$];
  bit fetch_open [64];
  int fetch_sectors_left [64];
  int mrq_owed;
  int wrd_owed;
  int mrq_held;
  int wrd_held;
  bit up_seen;
  int mrq_stall_count;
  int wrd_stall_count;
  bit mrq_stalled;
  bit wrd_stalled;

  int errors;
  int fetches;
  int sectors_delivered;
  int writes_applied;
  int writes_while_down;
  int corrected_count;
  int uncorrectable_count;
  longint cycle;

  initial begin
    mrq_credit = 0;
    wrd_credit = 0;
    rdd_valid = 0;
    rdd_id = 0;
    rdd_sector = 0;
    rdd_data = 0;
  end

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return n <= 1 ? 0 : int'(next_random() % 64'(n));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR scheduler: %s", message);
  endfunction

  function automatic logic [255:0] initial_data(logic [30:0] key);
    logic [63:0] s;
    logic [255:0] data;
    s = 64'({key, 1'b1}) * 64'h9E3779B97F4A7C15;
    for (int i = 0; i < 4; i++) begin
      s ^= s << 13;
      s ^= s >> 7;
      s ^= s << 17;
      data[64*i +: 64] = s;
    end
    return data;
  endfunction

  function automatic logic [287:0] coded_read(logic [29:0] addr, logic sector);
    if (!memory.exists({addr, sector})) begin
      memory[{addr, sector}] = rs_encode(initial_data({addr, sector}));
      if (pending_error.exists({addr, sector})) begin
        memory[{addr, sector}] ^= pending_error[{addr, sector}];
        pending_error.delete({addr, sector});
      end
    end
    return memory[{addr, sector}];
  endfunction

  // errors stay stored, so a refetch sees them again
  // the encoder runs only where the sector is first read, because every call from a test step adds a copy of it
  // to the compiled bench
  function automatic void inject(logic [29:0] addr, logic sector, logic [287:0] pattern);
    if (memory.exists({addr, sector}))
      memory[{addr, sector}] ^= pattern;
    else if (pending_error.exists({addr, sector}))
      pending_error[{addr, sector}] ^= pattern;
    else
      pending_error[{addr, sector}] = pattern;
  endfunction

  function automatic bit idle();
    return deliveries.size() == 0 && mrq_owed == 0 && wrd_owed == 0;
  endfunction

  function automatic void clear_counts();
    corrected_count = 0;
    uncorrectable_count = 0;
  endfunction

  always @(posedge clk) begin
    delivery_t d;
    int index;
    logic [255:0] decoded;
    int outcome;

    cycle++;

    // write data, applied even while the link is down
    if (wrd_seen) begin
      if (up_seen) begin
        if (wrd_held == 0)
          fail($sformatf("wrd_ sector to line %h sent without a credit", wrd_addr));
        else
          wrd_held--;
        wrd_owed++;
      end else begin
        writes_while_down++;
      end
      memory[{wrd_addr, wrd_sector}] = wrd_data;
      writes_applied++;
    end

    // fetches, dropped while the link is down
    if (mrq_seen && up_seen) begin
      if (mrq_held == 0)
        fail($sformatf("fetch of line %h sent without a credit", mrq_addr));
      else
        mrq_held--;
      mrq_owed++;
      if (fetch_open[mrq_id])
        fail($sformatf("fetch for entry %0d while its previous fetch is unanswered", mrq_id));
      fetch_open[mrq_id] = 1;
      fetch_sectors_left[mrq_id] = 2;
      fetches++;
      fetch_log.push_back('{mrq_id, mrq_addr, 1'b0, cycle});
      if (sector_first == 1 || (sector_first < 0 && rdd_shuffle && random_below(2) == 1)) begin
        deliveries.push_back('{mrq_id, mrq_addr, 1'b1, 0});
        deliveries.push_back('{mrq_id, mrq_addr, 1'b0, 0});
      end else begin
        deliveries.push_back('{mrq_id, mrq_addr, 1'b0, 0});
        deliveries.push_back('{mrq_id, mrq_addr, 1'b1, 0});
      end
    end

    // link state
    if (link_up && !up_seen) begin
      mrq_owed = CREDITS;
      wrd_owed = CREDITS;
      mrq_held = 0;
      wrd_held = 0;
    end else if (!link_up && up_seen) begin
      mrq_owed = 0;
      wrd_owed = 0;
      mrq_held = 0;
      wrd_held = 0;
      deliveries.delete();
      for (int i = 0; i < 64; i++)
        fetch_open[i] = 0;
    end
    up_seen = link_up;

    // long credit stalls
    if (mrq_stall_mode) begin
      if (mrq_stall_count > 0) begin
        mrq_stall_count--;
      end else begin
        mrq_stalled = !mrq_stalled;
        mrq_stall_count = mrq_stalled ? stall_min + random_below(stall_max - stall_min + 1) : free_min + random_below(free_max - free_min + 1);
      end
    end else begin
      mrq_stalled = 0;
    end
    if (wrd_stall_mode) begin
      if (wrd_stall_count > 0) begin
        wrd_stall_count--;
      end else begin
        wrd_stalled = !wrd_stalled;
        wrd_stall_count = wrd_stalled ? stall_min + random_below(stall_max - stall_min + 1) : free_min + random_below(free_max - free_min + 1);
      end
    end else begin
      wrd_stalled = 0;
    end

    // credit returns
    mrq_credit <= 0;
    wrd_credit <= 0;
    if (up_seen && mrq_owed > 0 && !mrq_credit_hold && !mrq_stalled && random_below(100) >= credit_skip_percent) begin
      mrq_credit <= 1;
      mrq_owed--;
      mrq_held++;
    end
    if (up_seen && wrd_owed > 0 && !wrd_credit_hold && !wrd_stalled && random_below(100) >= credit_skip_percent) begin
      wrd_credit <= 1;
      wrd_owed--;
      wrd_held++;
    end

    // read data, one sector a cycle at most, the first that is due
    rdd_valid <= 0;
    index = -1;
    for (int i = 0; i < deliveries.size() && index < 0; i++)
      if (deliveries[i].due <= cycle)
        index = i;
    if (up_seen && !rdd_hold && rdd_limit != 0 && index >= 0 && random_below(100) >= rdd_gap_percent) begin
      if (rdd_shuffle)
        index = random_below(deliveries.size() < 4 ? deliveries.size() : 4);
      d = deliveries[index];
      deliveries.delete(index);

      // the other sector of this fetch waits sector_gap cycles
      foreach (deliveries[i])
        if (deliveries[i].id == d.id)
          deliveries[i].due = cycle + 1 + longint'(sector_gap);
      rdd_valid <= 1;
      rdd_id <= d.id;
      rdd_sector <= d.sector;
      rdd_data <= coded_read(d.addr, d.sector);
      outcome = rs_decode(coded_read(d.addr, d.sector), correct_enable, decoded);
      if (outcome == OUTCOME_CORRECTED)
        corrected_count++;
      if (outcome == OUTCOME_UNCORRECTABLE)
        uncorrectable_count++;
      sectors_delivered++;
      if (rdd_limit > 0)
        rdd_limit--;
      fetch_sectors_left[d.id]--;
      if (fetch_sectors_left[d.id] == 0)
        fetch_open[d.id] = 0;
    end
  end

endmodule
