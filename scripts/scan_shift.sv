`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_LENGTH = 4096;
  localparam integer MAX_PATTERN = 1024;
  localparam real PERIOD = 10.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;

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

  // functional inputs are idle, so only the scan path moves
  nma dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_addr(30'd0),
    .req_sector(1'b0),
    .req_window(1'b0),
    .req_opcode(5'd0),
    .req_tag(12'd0),
    .req_data(256'd0),
    .req_be(32'd0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b0),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .mrq_valid(mrq_valid),
    .mrq_addr(mrq_addr),
    .mrq_id(mrq_id),
    .mrq_up(mrq_up),
    .mrq_credit(1'b0),
    .rdd_valid(1'b0),
    .rdd_id(6'd0),
    .rdd_sector(1'b0),
    .rdd_data(288'd0),
    .wrd_valid(wrd_valid),
    .wrd_addr(wrd_addr),
    .wrd_sector(wrd_sector),
    .wrd_data(wrd_data),
    .wrd_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table
  integer length [0:CHAINS-1];
  reg on_ring [0:CHAINS-1];
  reg listed [0:CHAINS-1];
  integer pattern_bits;
  integer scan_flops;
  integer failures;

  string chains_file;
  string line;
  string clock_name;
  integer file;
  integer fields;
  integer index;
  integer flops;
  integer listed_flops;

  task automatic fail(input string message);
    $display("scan shift: %s", message);
    failures = failures + 1;
  endtask

  initial begin
    failures = 0;
    listed_flops = 0;
    for (index = 0; index < CHAINS; index = index + 1) begin
      length[index] = 0;
      on_ring[index] = 1'b0;
      listed[index] = 1'b0;
    end

    if (!$value$plusargs("chains=%s", chains_file))
      fail("no chain table given (+chains=FILE)");
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      fail("no scan flop count given (+scan_flops=N)");
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 64;
    if (pattern_bits < 8 || pattern_bits > MAX_PATTERN)
      fail($sformatf("pattern of %0d bits is outside 8 to %0d", pattern_bits, MAX_PATTERN));

    if (failures == 0) begin
      file = $fopen(chains_file, "r");
      if (file == 0)
        fail($sformatf("cannot open %s", chains_file));
    end

    // one line a chain: chain INDEX CLOCK FLOPS FIRST LAST
    if (failures == 0) begin
      while ($fgets(line, file) > 0) begin
        if (line.len() > 0 && line[line.len() - 1] == "\n")
          line = line.substr(0, line.len() - 2);
        if (line.len() == 0)
          continue;
        fields = $sscanf(line, "chain %d %s %d", index, clock_name, flops);
        // the scan of a number takes x and z digits, so an unknown is refused first
        if (fields != 3 || $isunknown({index, flops}) || index < 0 || index >= CHAINS || flops < 1 ||
            flops > MAX_LENGTH) begin
          fail($sformatf("unparsed line in %s: %s", chains_file, line));
        end else if (listed[index]) begin
          fail($sformatf("chain %0d is listed twice", index));
        end else if (clock_name != "clk" && clock_name != "ring_clk") begin
          fail($sformatf("chain %0d shifts on an unknown clock %s", index, clock_name));
        end else begin
          listed[index] = 1'b1;
          length[index] = flops;
          on_ring[index] = clock_name == "ring_clk";
          listed_flops = listed_flops + flops;
        end
      end
      $fclose(file);
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (!listed[index])
          fail($sformatf("chain %0d is missing from %s", index, chains_file));
      end
      if (listed_flops !== scan_flops)
        fail($sformatf("the chains hold %0d flops but the netlist has %0d scan flops", listed_flops, scan_flops));
    end

    if (failures != 0) begin
      $display("scan shift: fail, the chain table could not be used");
      $fatal(1);
    end
  end

  // pattern
  // the first eight bits are the usual 00110011 flush, the rest come from a 16-bit lfsr seeded by the chain
  reg [MAX_PATTERN-1:0] bits [0:CHAINS-1];
  reg [15:0] state;
  integer chain;
  integer position;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 16'hACE1 ^ (chain * 16'h1357);
      for (position = 0; position < MAX_PATTERN; position = position + 1) begin
        if (position < 8) begin
          bits[chain][position] = position[1];
        end else begin
          bits[chain][position] = state[0];
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        end
      end
      scan_in[chain] = bits[chain][0];
    end
  end

  // clocks
  // the two clocks are asynchronous, so the ring clock is offset by 3 ns and shares no edge with the core clock
  initial begin
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD / 2.0 + 3.0);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // shift and compare
  // after N rising edges the last of L flops holds pattern bit N - L, inverted once by every flop on the way
  integer edges [0:1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg done [0:1];

  task automatic step(input integer domain);
    integer c;
    integer offset;
    reg expected;
    begin
      edges[domain] = edges[domain] + 1;
      done[domain] = 1'b1;
      for (c = 0; c < CHAINS; c = c + 1) begin
        if (on_ring[c] == (domain == 1)) begin
          offset = edges[domain] - length[c];
          if (offset >= 0 && offset < pattern_bits) begin
            expected = bits[c][offset] ^ length[c][0];
            compared[c] = compared[c] + 1;
            if (scan_out[c] !== expected) begin
              if (mismatches[c] == 0)
                first_mismatch[c] = offset;
              mismatches[c] = mismatches[c] + 1;
              if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
                unknown[c] = unknown[c] + 1;
            end
          end
          if (offset < pattern_bits - 1)
            done[domain] = 1'b0;
          if (edges[domain] < MAX_PATTERN)
            scan_in[c] = bits[c][edges[domain]];
        end
      end
    end
  endtask

  initial begin
    edges[0] = 0;
    edges[1] = 0;
    done[0] = 1'b0;
    done[1] = 1'b0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  always @(negedge clk) begin
    if (!done[0])
      step(0);
  end

  always @(negedge ring_clk) begin
    if (!done[1])
      step(1);
  end

  // result
  integer passed;
  integer limit_ns;

  initial begin
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = 200000;
    fork
      wait (done[0] && done[1]);
      #(limit_ns * 1.0);
    join_any
    passed = done[0] && done[1];
    if (!passed)
      $display("scan shift: the shift did not finish within %0d ns", limit_ns);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (compared[chain] != pattern_bits || mismatches[chain] != 0)
        passed = 0;
      $display("chain %0d %s %0d flops, %0d shifts, %0d of %0d bits intact%s", chain,
               on_ring[chain] ? "ring_clk" : "clk", length[chain], length[chain] + pattern_bits - 1,
               compared[chain] - mismatches[chain], pattern_bits,
               mismatches[chain] == 0 ? "" :
               $sformatf(", first wrong bit %0d, %0d unknown", first_mismatch[chain], unknown[chain]));
    end
    $display("scan shift: %s, %0d chains, %0d flops, %0d shifts on clk and %0d on ring_clk, period %0.0f ns, %0.0f ns simulated",
             passed ? "pass" : "fail", CHAINS, listed_flops, edges[0], edges[1], PERIOD, $realtime);
    if (!passed)
      $fatal(1);
    $finish;
  end

endmodule
