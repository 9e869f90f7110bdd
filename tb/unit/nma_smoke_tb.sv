`timescale 1ns/1ps
module nma_smoke_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  reg req_valid = 1'b0;
  reg [29:0] req_addr = 30'd0;
  reg req_sector = 1'b0;
  reg req_window = 1'b0;
  reg [4:0] req_opcode = 5'd0;
  reg [11:0] req_tag = 12'd0;
  reg [255:0] req_data = 256'd0;
  reg [31:0] req_be = 32'd0;
  reg rsp_ready = 1'b1;
  reg mrq_credit = 1'b0;
  reg rdd_valid = 1'b0;
  reg [5:0] rdd_id = 6'd0;
  reg rdd_sector = 1'b0;
  reg [287:0] rdd_data = 288'd0;
  reg wrd_credit = 1'b0;

  wire req_ready;
  wire rsp_valid;
  wire [11:0] rsp_tag;
  wire [1:0] rsp_status;
  wire [255:0] rsp_data;
  wire mrq_valid;
  wire [29:0] mrq_addr;
  wire [5:0] mrq_id;
  wire mrq_up;
  wire wrd_valid;
  wire [29:0] wrd_addr;
  wire wrd_sector;
  wire [287:0] wrd_data;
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
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  localparam READ = 5'h00;
  localparam WRITE = 5'h01;
  localparam ADD = 5'h02;
  localparam SWAP = 5'h0A;
  localparam RESERVED = 5'h0B;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // gf(2^8) with polynomial 0x11d
  function automatic [7:0] gf_mul(input [7:0] a, input [7:0] b);
    reg [7:0] product;
    reg [7:0] shifted;
    integer i;
    begin
      product = 8'd0;
      shifted = a;
      for (i = 0; i < 8; i = i + 1) begin
        if (b[i])
          product = product ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      end
      gf_mul = product;
    end
  endfunction

  // check symbols 0 to 3, the remainder of d(x) x^4 by the generator
  function automatic [31:0] rs_check(input [255:0] data);
    reg [7:0] generator [0:4];
    reg [7:0] remainder [0:3];
    reg [7:0] root;
    reg [7:0] feedback;
    integer j;
    integer k;
    integer b;
    begin
      for (k = 0; k < 5; k = k + 1)
        generator[k] = 8'd0;
      generator[0] = 8'd1;
      root = 8'd1;
      for (j = 0; j < 4; j = j + 1) begin
        for (k = j + 1; k > 0; k = k - 1)
          generator[k] = generator[k-1] ^ gf_mul(root, generator[k]);
        generator[0] = gf_mul(root, generator[0]);
        root = gf_mul(root, 8'd2);
      end
      for (k = 0; k < 4; k = k + 1)
        remainder[k] = 8'd0;
      for (b = 31; b >= 0; b = b - 1) begin
        feedback = data[8*b +: 8] ^ remainder[3];
        remainder[3] = remainder[2] ^ gf_mul(feedback, generator[3]);
        remainder[2] = remainder[1] ^ gf_mul(feedback, generator[2]);
        remainder[1] = remainder[0] ^ gf_mul(feedback, generator[1]);
        remainder[0] = gf_mul(feedback, generator[0]);
      end
      rs_check = {remainder[3], remainder[2], remainder[1], remainder[0]};
    end
  endfunction

  function automatic [31:0] syndromes(input [287:0] code);
    reg [7:0] value;
    reg [7:0] root;
    integer j;
    integer k;
    begin
      root = 8'd1;
      for (j = 0; j < 4; j = j + 1) begin
        value = 8'd0;
        for (k = 35; k >= 0; k = k - 1)
          value = gf_mul(value, root) ^ code[8*k +: 8];
        syndromes[8*j +: 8] = value;
        root = gf_mul(root, 8'd2);
      end
    end
  endfunction

  function automatic [255:0] pattern(input [29:0] addr, input sector);
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1)
        pattern[32*w +: 32] = {addr[21:0], sector, w[2:0], 6'h15};
    end
  endfunction

  // scheduler memory, keyed by {line, sector}
  reg [255:0] memory [bit [30:0]];
  bit memory_poison [bit [30:0]];

  function automatic [255:0] memory_read(input [30:0] key);
    reg [255:0] value;
    begin
      if (memory.exists(key))
        value = memory[key];
      else
        value = pattern(key[30:1], key[0]);
      memory_read = value;
    end
  endfunction

  // reference state in acceptance order
  reg [255:0] model [bit [30:0]];
  bit model_poison [bit [30:0]];
  reg [255:0] expect_data [bit [11:0]];
  reg [1:0] expect_status [bit [11:0]];
  integer expect_order [bit [11:0]];
  reg [29:0] expect_line [bit [11:0]];
  integer last_order [bit [29:0]];
  integer accepted = 0;
  integer answered = 0;
  integer resync = 0;

  function automatic [255:0] model_read(input [30:0] key);
    reg [255:0] value;
    begin
      if (model.exists(key))
        value = model[key];
      else
        value = memory_read(key);
      model_read = value;
    end
  endfunction

  function automatic bit model_poisoned(input [30:0] key);
    model_poisoned = model_poison.exists(key) ? model_poison[key] : (memory_poison.exists(key) && memory_poison[key]);
  endfunction

  task automatic accept(input [29:0] addr, input sector, input window, input [4:0] opcode, input [11:0] tag,
                        input [255:0] data, input [31:0] be);
    reg [30:0] key;
    reg [255:0] old;
    reg [255:0] updated;
    bit poisoned;
    integer w;
    begin
      if (resync) begin
        model.delete();
        model_poison.delete();
        resync = 0;
      end
      key = {addr, sector};
      old = model_read(key);
      poisoned = model_poisoned(key);
      updated = old;
      expect_status[tag] = 2'd0;
      expect_data[tag] = old;
      if (opcode == RESERVED) begin
        expect_status[tag] = 2'd2;
        expect_data[tag] = 256'd0;
      end else if (poisoned && !(opcode == WRITE && be == 32'hffffffff)) begin
        expect_status[tag] = 2'd1;
        expect_data[tag] = 256'd0;
      end else if (opcode == WRITE) begin
        for (w = 0; w < 32; w = w + 1)
          if (be[w])
            updated[8*w +: 8] = data[8*w +: 8];
        model_poison[key] = 1'b0;
      end else if (opcode == ADD || opcode == SWAP) begin
        for (w = 4 * window; w < 4 * window + 4; w = w + 1)
          if (&be[4*w +: 4])
            updated[32*w +: 32] = (opcode == ADD) ? old[32*w +: 32] + data[32*w +: 32] : data[32*w +: 32];
      end
      model[key] = updated;
      expect_order[tag] = accepted;
      expect_line[tag] = addr;
      accepted = accepted + 1;
    end
  endtask

  // requests are driven after the falling edge and taken by the monitor at the rising edge
  reg [11:0] next_tag = 12'd0;
  integer accept_cycle = 0;
  bit transferred = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      accept(req_addr, req_sector, req_window, req_opcode, req_tag, req_data, req_be);
      accept_cycle = cycle;
      transferred = 1;
    end
  end

  task automatic send(input [29:0] addr, input sector, input window, input [4:0] opcode,
                      input [255:0] data, input [31:0] be);
    begin
      req_valid = 1'b1;
      req_addr = addr;
      req_sector = sector;
      req_window = window;
      req_opcode = opcode;
      req_tag = next_tag;
      req_data = data;
      req_be = be;
      transferred = 0;
      @(negedge clk);
      while (!transferred)
        @(negedge clk);
      next_tag = next_tag + 12'd1;
      req_valid = 1'b0;
    end
  endtask

  // responses, checked against the reference and for order within a line
  integer response_cycle = 0;

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      response_cycle = cycle;
      if (!expect_status.exists(rsp_tag)) begin
        $display("FAIL unexpected response tag %0d at cycle %0d", rsp_tag, cycle);
        errors = errors + 1;
      end else begin
        if (rsp_status !== expect_status[rsp_tag] || rsp_data !== expect_data[rsp_tag]) begin
          $display("FAIL tag %0d status %0d expected %0d data %h expected %h", rsp_tag, rsp_status,
                   expect_status[rsp_tag], rsp_data, expect_data[rsp_tag]);
          errors = errors + 1;
        end
        if (last_order.exists(expect_line[rsp_tag]) && last_order[expect_line[rsp_tag]] > expect_order[rsp_tag]) begin
          $display("FAIL tag %0d answered out of order on line %h", rsp_tag, expect_line[rsp_tag]);
          errors = errors + 1;
        end
        last_order[expect_line[rsp_tag]] = expect_order[rsp_tag];
        expect_status.delete(rsp_tag);
        answered = answered + 1;
      end
    end
  end

  // scheduler: fetch answers, sector writes and credits; a fetch credit returns with the answer,
  // which bounds the fetches held to the sixteen credits
  localparam FETCH_DEPTH = 32;
  integer fetch_latency = 12;
  reg [29:0] fetch_addr [0:FETCH_DEPTH-1];
  reg [5:0] fetch_id [0:FETCH_DEPTH-1];
  integer fetch_due [0:FETCH_DEPTH-1];
  integer fetch_beats [0:FETCH_DEPTH-1];
  reg [255:0] fetch_data0 [0:FETCH_DEPTH-1];
  reg [255:0] fetch_data1 [0:FETCH_DEPTH-1];
  bit fetch_poison0 [0:FETCH_DEPTH-1];
  bit fetch_poison1 [0:FETCH_DEPTH-1];
  integer fetch_count = 0;
  integer mrq_owed = 0;
  integer wrd_owed = 0;
  reg mrq_up_seen = 1'b0;
  integer wrd_count = 0;

  task automatic fill_beat(input integer index);
    reg sector;
    reg [255:0] data;
    reg [31:0] check;
    bit poisoned;
    begin
      sector = fetch_id[index][0] ^ (fetch_beats[index] == 1);
      data = sector ? fetch_data1[index] : fetch_data0[index];
      poisoned = sector ? fetch_poison1[index] : fetch_poison0[index];
      check = rs_check(data);
      if (poisoned)
        check = check ^ 32'h0000c35a;
      rdd_valid <= 1'b1;
      rdd_id <= fetch_id[index];
      rdd_sector <= sector;
      rdd_data <= {data, check};
      fetch_beats[index] = fetch_beats[index] + 1;
    end
  endtask

  always @(posedge clk) begin : scheduler
    integer i;
    reg [30:0] key;
    rdd_valid <= 1'b0;
    mrq_credit <= 1'b0;
    wrd_credit <= 1'b0;

    if (wrd_valid) begin
      key = {wrd_addr, wrd_sector};
      if (wrd_data[31:0] !== rs_check(wrd_data[287:32])) begin
        $display("FAIL wrd check symbols for line %h sector %0d", wrd_addr, wrd_sector);
        errors = errors + 1;
      end
      memory[key] = wrd_data[287:32];
      memory_poison[key] = 1'b0;
      wrd_count = wrd_count + 1;
      if (mrq_up)
        wrd_owed = wrd_owed + 1;
    end

    if (!mrq_up) begin
      fetch_count = 0;
      mrq_up_seen <= 1'b0;
    end else begin
      if (!mrq_up_seen) begin
        mrq_owed = 16;
        wrd_owed = 16;
        mrq_up_seen <= 1'b1;
      end
      if (mrq_valid) begin
        fetch_addr[fetch_count] = mrq_addr;
        fetch_id[fetch_count] = mrq_id;
        fetch_due[fetch_count] = cycle + fetch_latency;
        fetch_beats[fetch_count] = 0;
        fetch_data0[fetch_count] = memory_read({mrq_addr, 1'b0});
        fetch_data1[fetch_count] = memory_read({mrq_addr, 1'b1});
        fetch_poison0[fetch_count] = memory_poison.exists({mrq_addr, 1'b0}) && memory_poison[{mrq_addr, 1'b0}];
        fetch_poison1[fetch_count] = memory_poison.exists({mrq_addr, 1'b1}) && memory_poison[{mrq_addr, 1'b1}];
        fetch_count = fetch_count + 1;
      end
      if (fetch_count > 0 && fetch_due[0] <= cycle) begin
        fill_beat(0);
        fetch_due[0] = cycle + 3 * fetch_id[0][1:0];
        if (fetch_beats[0] == 2) begin
          for (i = 1; i < fetch_count; i = i + 1) begin
            fetch_addr[i-1] = fetch_addr[i];
            fetch_id[i-1] = fetch_id[i];
            fetch_due[i-1] = fetch_due[i];
            fetch_beats[i-1] = fetch_beats[i];
            fetch_data0[i-1] = fetch_data0[i];
            fetch_data1[i-1] = fetch_data1[i];
            fetch_poison0[i-1] = fetch_poison0[i];
            fetch_poison1[i-1] = fetch_poison1[i];
          end
          fetch_count = fetch_count - 1;
          mrq_owed = mrq_owed + 1;
        end
      end
      if (mrq_owed > 0) begin
        mrq_credit <= 1'b1;
        mrq_owed = mrq_owed - 1;
      end
      if (wrd_owed > 0) begin
        wrd_credit <= 1'b1;
        wrd_owed = wrd_owed - 1;
      end
    end
  end

  // ports held low while the core is in reset, and no write drained from before a reset once
  // mrq_up has risen again (a new request needs more than four cycles to reach wrd_)
  reg [2:0] rst_history = 3'b000;
  reg [3:0] up_history = 4'b0000;

  always @(posedge clk) begin
    rst_history <= {rst_history[1:0], ~rst_n};
    up_history <= {up_history[2:0], mrq_up};
    if (wrd_valid && mrq_up && up_history != 4'b1111 && up_history != 4'b0000) begin
      $display("FAIL a write drained after the core reset left with mrq_up high at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (cycle > 20 && $isunknown({req_ready, rsp_valid, mrq_valid, mrq_up, wrd_valid, ring_out_valid})) begin
      $display("FAIL a control output is unknown at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (rst_history[2] && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || mrq_valid !== 1'b0)) begin
      $display("FAIL a port is active in reset at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain;
    integer start;
    begin
      start = cycle;
      while (expect_status.num() != 0 && cycle - start < 2000)
        @(negedge clk);
      if (expect_status.num() != 0) begin
        $display("FAIL %0d responses missing", expect_status.num());
        errors = errors + 1;
        expect_status.delete();
      end
      idle(10);
    end
  endtask

  function automatic [255:0] words(input [31:0] value);
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1)
        words[32*w +: 32] = value + w;
    end
  endfunction

  // random response stalls when enabled
  bit stall_responses = 0;

  always @(posedge clk)
    rsp_ready <= stall_responses ? (($urandom % 3) != 0) : 1'b1;

  localparam [29:0] LINE_A = 30'h0000_1040;
  localparam [29:0] LINE_B = 30'h0000_2200;
  localparam [29:0] LINE_C = 30'h0123_4567;
  localparam [29:0] LINE_D = 30'h0000_0d0d;
  localparam [29:0] LINE_E = 30'h0000_0e0e;
  localparam [29:0] LINE_F = 30'h0000_0f0f;

  integer latency;
  integer i;

  initial begin : stimulus
    reg [287:0] code;

    code = {pattern(LINE_A, 1'b0), rs_check(pattern(LINE_A, 1'b0))};
    if (syndromes(code) !== 32'd0) begin
      $display("FAIL the bench encoder gives nonzero syndromes");
      errors = errors + 1;
    end
    memory_poison[{LINE_D, 1'b1}] = 1'b1;

    idle(6);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (!req_ready || !mrq_up)
      @(negedge clk);

    // a miss with requests parked behind it
    send(LINE_A, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_A, 1'b1, 1'b0, WRITE, words(32'h1111_0000), 32'h0000_fff0);
    send(LINE_A, 1'b0, 1'b1, ADD, words(32'h0000_0100), 32'hffff_0000);
    send(LINE_A, 1'b0, 1'b1, ADD, words(32'h0000_0001), 32'h0f0f_0000);
    send(LINE_A, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_A, 1'b1, 1'b0, READ, 256'd0, 32'd0);
    drain();

    // a stream to one line, parked while it fills and behind its own replay
    for (i = 0; i < 24; i = i + 1)
      send(LINE_F, i[1], i[0], (i % 3 == 2) ? READ : ADD, words(32'h1000 * i), 32'hffff_ffff);
    drain();

    // an uncontended hit
    send(LINE_A, 1'b1, 1'b0, READ, 256'd0, 32'd0);
    drain();
    latency = response_cycle - accept_cycle;
    $display("hit latency %0d cycles", latency);
    if (latency > 7) begin
      $display("FAIL hit latency %0d above 7", latency);
      errors = errors + 1;
    end

    // dependent atomics on hits
    send(LINE_A, 1'b0, 1'b0, ADD, words(32'h10), 32'h0000_ffff);
    send(LINE_A, 1'b0, 1'b0, ADD, words(32'h20), 32'h0000_ffff);
    send(LINE_A, 1'b0, 1'b0, SWAP, words(32'h5a5a_0000), 32'h0000_00f0);
    send(LINE_A, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    drain();

    // interleaved lines, a poisoned sector and response stalls
    stall_responses = 1;
    send(LINE_B, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_C, 1'b1, 1'b1, ADD, words(32'h7), 32'hffff_ffff);
    send(LINE_D, 1'b1, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_B, 1'b0, 1'b1, ADD, words(32'h3), 32'hffff_0000);
    send(LINE_D, 1'b1, 1'b0, WRITE, words(32'hdddd_0000), 32'h0000_00ff);
    send(LINE_D, 1'b1, 1'b1, ADD, words(32'h1), 32'hffff_0000);
    send(LINE_C, 1'b1, 1'b1, READ, 256'd0, 32'd0);
    send(LINE_D, 1'b1, 1'b0, WRITE, words(32'hd00d_0000), 32'hffff_ffff);
    send(LINE_B, 1'b0, 1'b0, RESERVED, 256'd0, 32'hffff_ffff);
    send(LINE_D, 1'b1, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_D, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_B, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    drain();

    // more lines than entries, so old lines are evicted and fetched again
    for (i = 0; i < 70; i = i + 1)
      send(30'h0010_0000 + i, i[0], 1'b0, (i % 5 == 0) ? ADD : READ, words(i), 32'h0000_ffff);
    for (i = 0; i < 6; i = i + 1)
      send(30'h0010_0000 + i, i[0], 1'b0, READ, 256'd0, 32'd0);
    send(LINE_A, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_D, 1'b1, 1'b0, READ, 256'd0, 32'd0);
    drain();

    // slow fills, so that parked requests use every request slot and the intake backs up
    fetch_latency = 150;
    for (i = 0; i < 72; i = i + 1)
      send(30'h0030_0000 + i % 3, i[2], i[0], (i % 4 == 1) ? ADD : READ, words(i), 32'hffff_ffff);
    drain();
    fetch_latency = 12;

    // back-to-back misses once every entry holds a line
    for (i = 0; i < 8; i = i + 1)
      send(30'h0020_0000 + i, i[0], 1'b0, READ, 256'd0, 32'd0);
    drain();

    // core reset in mid-traffic, then a request in the first cycle after it
    for (i = 0; i < 12; i = i + 1)
      send((i % 3 == 0) ? LINE_E : LINE_A, 1'b0, 1'b0, ADD, words(32'h100 * i), 32'h0000_ffff);
    rst_n = 1'b0;
    idle(3);
    expect_status.delete();
    idle(1);
    resync = 1;
    rst_n = 1'b1;
    send(LINE_E, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_A, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    send(LINE_E, 1'b0, 1'b0, ADD, words(32'h9), 32'h0000_000f);
    send(LINE_E, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    stall_responses = 0;
    drain();

    // a core reset of one cycle that is first seen at the edge where an atomic's response
    // transfers, so its write is still in the last stages and must still reach the scheduler
    for (i = 0; i < 8; i = i + 1)
      send(LINE_E, 1'b0, 1'b0, ADD, words(32'h10 * i), 32'h0000_ffff);
    drain();
    send(LINE_E, 1'b0, 1'b0, ADD, words(32'h7700), 32'h0000_ffff);
    idle(latency - 3);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    drain();
    send(LINE_E, 1'b0, 1'b0, READ, 256'd0, 32'd0);
    drain();

    // every written sector reached the scheduler
    foreach (model[key]) begin
      if (memory_read(key) !== model[key]) begin
        $display("FAIL memory of line %h sector %0d differs from the reference", key[30:1], key[0]);
        errors = errors + 1;
      end
    end

    $display("requests %0d, responses %0d, sector writes %0d", accepted, answered, wrd_count);
    if (errors == 0)
      $display("BENCH PASS nma_smoke");
    else
      $display("BENCH FAIL nma_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL nma_smoke: watchdog");
    $finish;
  end

endmodule
