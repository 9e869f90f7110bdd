`timescale 1ns/1ps
module nma_exec_tb;

  typedef struct packed {
    logic [5:0] entry;
    logic sector;
    logic window;
    logic [4:0] opcode;
    logic [11:0] tag;
    logic [31:0] be;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [1:0] status;
    logic [255:0] data;
  } response_t;

  typedef struct packed {
    logic [29:0] addr;
    logic sector;
    logic [255:0] data;
  } sector_write_t;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg rst_late1 = 1'b1;
  reg atomic_enable = 1'b1;
  reg poison_data = 1'b0;
  reg credit_available = 1'b0;
  reg fill_valid = 1'b0;
  reg [5:0] fill_entry = 6'd0;
  reg fill_sector = 1'b0;
  reg [255:0] fill_data = 256'd0;

  reg p2_valid = 1'b0;
  request_t p2;
  reg p2_poison = 1'b0;
  reg [255:0] sram_read_data;

  wire p3_ready;
  wire rsp_push;
  wire [11:0] rsp_push_tag;
  wire [1:0] rsp_push_status;
  wire [255:0] rsp_push_data;
  wire poison_clear;
  wire [5:0] poison_clear_entry;
  wire poison_clear_sector;
  wire [63:0] busy_entries;
  wire credit_take;
  wire p7_valid;
  wire [29:0] p7_addr;
  wire p7_sector;
  wire [255:0] p7_data;
  wire [3:0] sram_write_enable;
  wire [6:0] sram_write_address;
  wire [255:0] sram_write_data;

  nma_exec #(.LANES(4)) dut (
    .clk(clk),
    .rst(rst),
    .rst_late1(rst_late1),
    .scan_en(1'b0),
    .p2_valid(p2_valid),
    .p3_ready(p3_ready),
    .p2_entry(p2.entry),
    .p2_sector(p2.sector),
    .p2_window(p2.window),
    .p2_opcode(p2.opcode),
    .p2_tag(p2.tag),
    .p2_addr({24'd0, p2.entry}),
    .p2_be(p2.be),
    .p2_data(p2.data),
    .p2_poison(p2_poison),
    .sram_read_data(sram_read_data),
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
    .fill_poison(1'b0),
    .sram_write_enable(sram_write_enable),
    .sram_write_address(sram_write_address),
    .sram_write_data(sram_write_data)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk)
    rst_late1 <= rst;

  integer cycle = 0;
  integer failures = 0;
  integer checks = 0;
  integer seed = 1;
  string test_name = "random";

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    begin
      failures = failures + 1;
      if (failures < 30)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // reference model state
  reg [255:0] memory [0:127];
  reg poison_model [0:127];
  reg [255:0] sram [0:127];
  reg front_poison [0:127];
  request_t request_queue [$];
  integer gap_queue [$];
  response_t response_queue [$];
  sector_write_t write_queue [$];
  integer requests_sent = 0;
  integer tag_counter = 0;

  // float reference
  function automatic real to_real(input [31:0] f);
    reg [63:0] bits;
    begin
      if (f[30:23] == 8'd0)
        bits = {f[31], 63'd0};
      else
        bits = {f[31], {3'd0, f[30:23]} - 11'd127 + 11'd1023, f[22:0], 29'd0};
      to_real = $bitstoreal(bits);
    end
  endfunction

  function automatic [31:0] to_single(input real x);
    reg [63:0] bits;
    reg [24:0] mantissa;
    integer exponent;
    begin
      bits = $realtobits(x);
      if (bits[62:52] == 11'd0) begin
        to_single = {bits[63], 31'd0};
      end else begin
        exponent = bits[62:52] - 1023 + 127;
        mantissa = {2'b01, bits[51:29]};
        if (bits[28] & ((bits[27:0] != 28'd0) | mantissa[0]))
          mantissa = mantissa + 25'd1;
        if (mantissa[24]) begin
          mantissa = mantissa >> 1;
          exponent = exponent + 1;
        end
        if (exponent >= 255)
          to_single = {bits[63], 8'hff, 23'd0};
        else if (exponent <= 0)
          to_single = {bits[63], 31'd0};
        else
          to_single = {bits[63], exponent[7:0], mantissa[22:0]};
      end
    end
  endfunction

  function automatic [31:0] flush(input [31:0] f);
    flush = (f[30:23] == 8'd0) ? {f[31], 31'd0} : f;
  endfunction

  function automatic [31:0] order_key(input [31:0] f);
    reg [31:0] g;
    begin
      g = flush(f);
      order_key = g[31] ? ~g : {1'b1, g[30:0]};
    end
  endfunction

  function automatic [31:0] model_float(input [3:0] c, input [31:0] a, input [31:0] b);
    reg a_nan;
    reg b_nan;
    reg a_inf;
    reg b_inf;
    begin
      a_nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
      b_nan = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);
      a_inf = (a[30:23] == 8'hff) & (a[22:0] == 23'd0);
      b_inf = (b[30:23] == 8'hff) & (b[22:0] == 23'd0);
      if (a_nan | b_nan)
        model_float = 32'h7fc00000;
      else if (c == 4'hd)
        model_float = (order_key(b) < order_key(a)) ? flush(b) : flush(a);
      else if (c == 4'he)
        model_float = (order_key(b) > order_key(a)) ? flush(b) : flush(a);
      else if (a_inf & b_inf & (a[31] != b[31]))
        model_float = 32'h7fc00000;
      else if (a_inf)
        model_float = a;
      else if (b_inf)
        model_float = b;
      else
        model_float = to_single(to_real(a) + to_real(b));
    end
  endfunction

  function automatic [31:0] op32(input [3:0] c, input [31:0] a, input [31:0] b);
    begin
      case (c)
        4'h2: op32 = a + b;
        4'h3: op32 = ($signed(b) < $signed(a)) ? b : a;
        4'h4: op32 = ($signed(b) > $signed(a)) ? b : a;
        4'h5: op32 = (b < a) ? b : a;
        4'h6: op32 = (b > a) ? b : a;
        4'h7: op32 = a & b;
        4'h8: op32 = a | b;
        4'h9: op32 = a ^ b;
        4'ha: op32 = b;
        default: op32 = model_float(c, a, b);
      endcase
    end
  endfunction

  function automatic [63:0] op64(input [3:0] c, input [63:0] a, input [63:0] b, input [63:0] k);
    begin
      case (c)
        4'h2: op64 = a + b;
        4'h3: op64 = ($signed(b) < $signed(a)) ? b : a;
        4'h4: op64 = ($signed(b) > $signed(a)) ? b : a;
        4'h5: op64 = (b < a) ? b : a;
        4'h6: op64 = (b > a) ? b : a;
        4'h7: op64 = a & b;
        4'h8: op64 = a | b;
        4'h9: op64 = a ^ b;
        4'ha: op64 = b;
        default: op64 = (a == k) ? b : a;
      endcase
    end
  endfunction

  // one request applied to the model in arrival order
  task automatic send(input [4:0] opcode, input [5:0] entry, input sector, input window, input [31:0] be, input [255:0] data, input integer gap);
    request_t r;
    response_t answer;
    sector_write_t written;
    reg [6:0] row;
    reg [255:0] old;
    reg [255:0] updated;
    reg [127:0] own;
    reg [127:0] argument;
    reg [127:0] other;
    reg [15:0] enable;
    reg poisoned;
    reg is_read;
    reg is_write;
    reg atomic;
    reg wide;
    reg unsupported;
    reg full;
    reg modify;
    integer b;
    integer w;
    begin
      r.entry = entry;
      r.sector = sector;
      r.window = window;
      r.opcode = opcode;
      r.tag = tag_counter[11:0];
      r.be = be;
      r.data = data;
      tag_counter = tag_counter + 1;
      row = {entry, sector};
      old = memory[row];
      poisoned = poison_model[row];
      is_read = opcode == 5'h00;
      is_write = opcode == 5'h01;
      wide = opcode[4];
      atomic = (~wide & (((opcode[3:0] >= 4'h2) & (opcode[3:0] <= 4'ha)) | ((opcode[3:0] >= 4'hc) & (opcode[3:0] <= 4'he)))) | (wide & (opcode[3:0] >= 4'h2) & (opcode[3:0] <= 4'hb));
      unsupported = (~is_read & ~is_write & ~atomic) | (atomic & ~atomic_enable);
      full = be == 32'hffffffff;
      updated = old;
      modify = 1'b0;
      if (unsupported) begin
        answer.status = 2'd2;
      end else if (is_read) begin
        answer.status = poisoned ? 2'd1 : 2'd0;
      end else if (is_write) begin
        if (poisoned & ~full) begin
          answer.status = 2'd1;
        end else begin
          answer.status = 2'd0;
          modify = 1'b1;
          for (b = 0; b < 32; b = b + 1)
            if (be[b])
              updated[8*b +: 8] = data[8*b +: 8];
          if (full)
            poison_model[row] = 1'b0;
        end
      end else if (poisoned) begin
        answer.status = 2'd1;
      end else begin
        answer.status = 2'd0;
        modify = 1'b1;
        own = window ? old[255:128] : old[127:0];
        argument = window ? data[255:128] : data[127:0];
        other = window ? data[127:0] : data[255:128];
        enable = window ? be[31:16] : be[15:0];
        if (wide) begin
          for (w = 0; w < 2; w = w + 1)
            if (enable[8*w +: 8] == 8'hff)
              own[64*w +: 64] = op64(opcode[3:0], own[64*w +: 64], argument[64*w +: 64], other[64*w +: 64]);
        end else begin
          for (w = 0; w < 4; w = w + 1)
            if (enable[4*w +: 4] == 4'hf)
              own[32*w +: 32] = op32(opcode[3:0], own[32*w +: 32], argument[32*w +: 32]);
        end
        if (window)
          updated[255:128] = own;
        else
          updated[127:0] = own;
      end
      answer.tag = r.tag;
      answer.data = ((answer.status == 2'd0) | ((answer.status == 2'd1) & poison_data)) ? old : 256'd0;
      memory[row] = updated;
      request_queue.push_back(r);
      gap_queue.push_back(gap);
      response_queue.push_back(answer);
      if (modify) begin
        written.addr = {24'd0, entry};
        written.sector = sector;
        written.data = updated;
        write_queue.push_back(written);
      end
    end
  endtask

  function automatic [255:0] random_sector();
    random_sector = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // front end: p2 register and the data memory
  integer gap_left = 0;
  reg [6:0] read_row;
  integer leave_count = 0;
  integer last_leave = -1;
  integer worst_interval = 0;
  integer measure_interval = 0;

  always @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      gap_left <= 0;
    end else if (~p2_valid | p3_ready) begin
      if ((gap_left == 0) && (request_queue.size() != 0)) begin
        p2 <= request_queue[0];
        p2_poison <= front_poison[{request_queue[0].entry, request_queue[0].sector}];
        p2_valid <= 1'b1;
        sram_read_data <= sram[{request_queue[0].entry, request_queue[0].sector}];
        gap_left <= gap_queue[0];
        request_queue.pop_front();
        gap_queue.pop_front();
        requests_sent <= requests_sent + 1;
      end else begin
        p2_valid <= 1'b0;
        if (gap_left != 0)
          gap_left <= gap_left - 1;
      end
    end else begin
      // a held request reads its row again
      sram_read_data <= sram[{p2.entry, p2.sector}];
    end

    for (int k = 0; k < 4; k = k + 1)
      if (sram_write_enable[k])
        sram[sram_write_address][64*k +: 64] <= sram_write_data[64*k +: 64];

    if (poison_clear)
      front_poison[{poison_clear_entry, poison_clear_sector}] <= 1'b0;
  end

  // write credits
  integer credits = 16;
  integer credit_block = 0;
  integer credit_limit = 16;
  integer credit_return_percent = 100;

  always @(posedge clk) begin
    if (credit_take)
      credits = credits - 1;
    if (credits < 0)
      fail("credit taken without one available");
    if ((credit_block == 0) && (credits < credit_limit) && (($urandom % 100) < credit_return_percent))
      credits = credits + 1;
    if (credit_block != 0)
      credit_block = credit_block - 1;
    credit_available <= credits > 0;
  end

  // checks at every edge
  response_t expected_response;
  sector_write_t expected_write;
  integer stall_cycles = 0;
  integer full_cycles = 0;
  integer most_entries = 0;

  always @(posedge clk) begin
    if (~rst & rsp_push) begin
      checks = checks + 1;
      if (response_queue.size() == 0) begin
        fail("response with none expected");
      end else begin
        expected_response = response_queue.pop_front();
        if ((rsp_push_tag !== expected_response.tag) || (rsp_push_status !== expected_response.status) || (rsp_push_data !== expected_response.data))
          fail($sformatf("response tag %h status %0d data %h, expected tag %h status %0d data %h", rsp_push_tag, rsp_push_status, rsp_push_data, expected_response.tag, expected_response.status, expected_response.data));
      end
    end

    if (p7_valid) begin
      checks = checks + 1;
      if (write_queue.size() == 0) begin
        fail("sector write with none expected");
      end else begin
        expected_write = write_queue.pop_front();
        if ((p7_addr !== expected_write.addr) || (p7_sector !== expected_write.sector) || (p7_data !== expected_write.data))
          fail($sformatf("sector write %h/%0d data %h, expected %h/%0d data %h", p7_addr, p7_sector, p7_data, expected_write.addr, expected_write.sector, expected_write.data));
      end
    end

    // the register file must always find entries for the windows at p6
    if (~rst) begin
      if ($isunknown({p3_ready, rsp_push, credit_take, poison_clear, p7_valid, sram_write_enable, busy_entries}))
        fail("unknown control output");
      if (dut.write_operand & (dut.write0_select == 8'd0))
        fail("no register file entry for the operand window");
      if (dut.write_sibling & (dut.write1_select == 8'd0))
        fail("no register file entry for the sibling window");
      if ((dut.write0_select & dut.write1_select) != 8'd0)
        fail("both windows written to one register file entry");
      if (dut.p3_valid & ~busy_entries[dut.p3_entry])
        fail("entry at p3 not marked busy");
      for (int e = 0; e < 8; e = e + 1)
        if (dut.rf_valid[e] & ~busy_entries[dut.rf_tags[8*e+2 +: 6]])
          fail("entry with a window in the register file not marked busy");
    end

    if (~rst & dut.p3_valid & ~dut.leave)
      stall_cycles = stall_cycles + 1;

    if (~rst & dut.p3_valid & dut.p3_changes & ~dut.room)
      full_cycles = full_cycles + 1;

    if ($countones(dut.rf_valid) > most_entries)
      most_entries = $countones(dut.rf_valid);

    if (~rst & dut.leave) begin
      leave_count = leave_count + 1;
      if ((measure_interval != 0) && (last_leave >= 0) && (cycle - last_leave > worst_interval))
        worst_interval = cycle - last_leave;
      last_leave = cycle;
    end
  end

  // fills on rows that no request uses
  integer fill_percent = 0;

  always @(posedge clk) begin
    if (~rst && (($urandom % 100) < fill_percent)) begin
      fill_valid <= 1'b1;
      fill_entry <= 6'd48 + ($urandom % 16);
      fill_sector <= $urandom;
      fill_data <= random_sector();
    end else begin
      fill_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fill_valid)
      memory[{fill_entry, fill_sector}] = fill_data;
  end

  task automatic wait_idle;
    integer limit;
    begin
      limit = 0;
      while (((request_queue.size() != 0) || p2_valid || dut.p3_valid || dut.p4_valid || dut.p5_valid || dut.p6_valid || dut.p7_valid_q || (dut.rf_dirty != 8'd0) || (fill_percent != 0)) && (limit < 20000)) begin
        @(posedge clk);
        limit = limit + 1;
      end
      repeat (4) @(posedge clk);
      if (limit >= 20000)
        fail("pipeline did not drain");
    end
  endtask

  task automatic check_memory;
    integer row;
    begin
      for (row = 0; row < 128; row = row + 1) begin
        checks = checks + 1;
        if (sram[row] !== memory[row])
          fail($sformatf("row %0d holds %h, expected %h", row, sram[row], memory[row]));
      end
      if (response_queue.size() != 0)
        fail($sformatf("%0d responses missing", response_queue.size()));
      if (write_queue.size() != 0)
        fail($sformatf("%0d sector writes missing", write_queue.size()));
      if (dut.rf_valid != 8'd0)
        fail("register file not empty after the drain");
      if (busy_entries != 64'd0)
        fail("entries still busy after the drain");
    end
  endtask

  function automatic [31:0] word_enable(input integer w);
    word_enable = 32'hf << (4 * w);
  endfunction

  // random mix on a few sectors
  task automatic random_traffic(input integer count, input integer rows);
    integer i;
    integer c;
    reg [4:0] opcode;
    reg [31:0] be;
    begin
      for (i = 0; i < count; i = i + 1) begin
        c = $urandom % 24;
        if (c < 3)
          opcode = 5'h00;
        else if (c < 7)
          opcode = 5'h01;
        else if (c < 20)
          opcode = 5'h02 + ($urandom % 13);
        else
          opcode = 5'h12 + ($urandom % 14);
        case ($urandom % 4)
          0: be = 32'hffffffff;
          1: be = $urandom;
          2: be = word_enable($urandom % 8) | word_enable($urandom % 8);
          default: be = 32'hffff << (16 * ($urandom % 2));
        endcase
        send(opcode, $urandom % rows, $urandom % 2, $urandom % 2, be, random_sector(), (($urandom % 4) == 0) ? $urandom % 3 : 0);
      end
    end
  endtask

  integer i;
  integer j;
  integer row;
  integer first;
  integer leaves;
  real rate;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      i = $urandom(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    for (row = 0; row < 128; row = row + 1) begin
      sram[row] = random_sector();
      memory[row] = sram[row];
      poison_model[row] = 1'b0;
      front_poison[row] = 1'b0;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    if (test_name == "dependent") begin
      // 32-bit integer atomics to one word, back to back
      measure_interval = 1;
      for (i = 0; i < 60; i = i + 1)
        send(5'h02 + (i % 9), 6'd1, 1'b0, 1'b0, word_enable(0), random_sector(), 0);
      wait_idle();
      $display("dependent 32-bit: worst issue interval %0d cycles", worst_interval);
      if (worst_interval != 1)
        fail("dependent 32-bit atomics did not issue on consecutive cycles");
      worst_interval = 0;
      last_leave = -1;
      for (i = 0; i < 40; i = i + 1)
        send(5'h12 + (i % 10), 6'd2, 1'b1, 1'b1, 32'hffff0000, random_sector(), 0);
      wait_idle();
      $display("dependent 64-bit: worst issue interval %0d cycles", worst_interval);
      if (worst_interval != 1)
        fail("dependent 64-bit atomics did not issue on consecutive cycles");
      measure_interval = 0;
    end else if (test_name == "sibling") begin
      // atomic then atomic to the other window, write then atomic, atomic then partial write
      for (i = 0; i < 8; i = i + 1) begin
        send(5'h02, 6'd3, 1'b0, 1'b0, 32'hffffffff, random_sector(), 0);
        send(5'h09, 6'd3, 1'b0, 1'b1, 32'hffffffff, random_sector(), i % 3);
        send(5'h01, 6'd3, 1'b0, 1'b0, 32'hffffffff, random_sector(), 0);
        send(5'h12, 6'd3, 1'b0, 1'b1, 32'hffffffff, random_sector(), 0);
        send(5'h1b, 6'd3, 1'b0, 1'b0, 32'hffffffff, {memory[{6'd3, 1'b0}][127:0], 128'd0}, 0);
        send(5'h01, 6'd3, 1'b0, 1'b0, 32'h0f0f00f0, random_sector(), 0);
        send(5'h08, 6'd3, 1'b0, 1'b0, 32'h0000ffff, random_sector(), i % 2);
        send(5'h01, 6'd3, 1'b0, 1'b1, 32'hff000001, random_sector(), 0);
        send(5'h00, 6'd3, 1'b0, 1'b0, 32'h0, 256'd0, 0);
      end
      wait_idle();
      // a dependent atomic 1 to 9 requests behind its source, the register file kept full by fills for the second half
      for (i = 0; i < 18; i = i + 1) begin
        fill_percent = (i >= 9) ? 95 : 0;
        send(5'h02, 6'd10, 1'b1, 1'b0, word_enable(2), random_sector(), 0);
        for (j = 0; j < i % 9; j = j + 1)
          send(5'h01, 6'd11 + j, 1'b0, j % 2, 32'hffffffff, random_sector(), 0);
        send(5'h02, 6'd10, 1'b1, 1'b0, word_enable(2), random_sector(), 0);
        while (request_queue.size() != 0)
          @(posedge clk);
      end
      fill_percent = 0;
      wait_idle();
    end else if (test_name == "wait") begin
      // the second atomic waits at p3 for a credit while its source leaves the pipeline
      for (i = 0; i < 6; i = i + 1) begin
        wait_idle();
        credit_limit = 1;
        credits = 1;
        credit_block = 30;
        fill_percent = (i >= 3) ? 90 : 0;
        send(5'h02, 6'd4, i % 2, 1'b0, word_enable(1), random_sector(), 0);
        send(5'h02, 6'd4, i % 2, 1'b0, word_enable(1) | word_enable(5), random_sector(), 0);
        send(5'h00, 6'd4, i % 2, 1'b1, 32'h0, 256'd0, 0);
        repeat (40) @(posedge clk);
        fill_percent = 0;
      end
      credit_limit = 16;
      wait_idle();
      $display("wait: %0d cycles held at p3", stall_cycles);
      if (stall_cycles < 60)
        fail("requests did not wait at p3 for credits");
    end else if (test_name == "poison") begin
      // requests that read the poison bit before a full-sector write cleared it
      poison_data = 1'b1;
      for (i = 0; i < 12; i = i + 1) begin
        row = {6'd8 + i, i[0]};
        poison_model[row] = 1'b1;
        front_poison[row] = 1'b1;
      end
      for (i = 0; i < 12; i = i + 1) begin
        send(5'h00, 6'd8 + i, i % 2, 1'b0, 32'h0, 256'd0, 0);
        send(5'h02, 6'd8 + i, i % 2, 1'b1, 32'hffffffff, random_sector(), 0);
        send(5'h01, 6'd8 + i, i % 2, 1'b0, 32'h0000ff00, random_sector(), 0);
        send(5'h01, 6'd8 + i, i % 2, i % 2, 32'hffffffff, random_sector(), i % 6);
        send(5'h02, 6'd8 + i, i % 2, 1'b1, 32'hffffffff, random_sector(), 0);
        send(5'h00, 6'd8 + i, i % 2, 1'b0, 32'h0, 256'd0, 0);
      end
      wait_idle();
      // the same with the request behind the write held at p3 until the write has left the register file
      for (i = 0; i < 4; i = i + 1) begin
        row = {6'd20 + i, 1'b0};
        poison_model[row] = 1'b1;
        front_poison[row] = 1'b1;
        wait_idle();
        credits = 1;
        credit_limit = 1;
        credit_block = 30;
        send(5'h01, 6'd20 + i, 1'b0, 1'b0, 32'hffffffff, random_sector(), 0);
        send(5'h03, 6'd20 + i, 1'b0, 1'b1, 32'hffffffff, random_sector(), 0);
        send(5'h00, 6'd20 + i, 1'b0, 1'b1, 32'h0, 256'd0, 0);
        repeat (40) @(posedge clk);
      end
      credit_limit = 16;
      wait_idle();
    end else if (test_name == "float") begin
      // anything behind a float to the same sector waits for its result
      for (i = 0; i < 6; i = i + 1) begin
        send(5'h0c, 6'd5, 1'b1, 1'b0, 32'h0000ffff, {4{64'h3f800000_40490fdb}}, 0);
        send(5'h02, 6'd5, 1'b1, 1'b0, word_enable(1), random_sector(), 0);
        send(5'h0c, 6'd5, 1'b1, 1'b0, word_enable(0), {8{32'h3f800000}}, 0);
        send(5'h01, 6'd5, 1'b1, 1'b0, 32'h000000f0, random_sector(), 0);
        send(5'h0d, 6'd5, 1'b1, 1'b1, 32'hffff0000, random_sector(), 0);
        send(5'h0e, 6'd5, 1'b1, 1'b1, 32'hffff0000, random_sector(), 0);
        send(5'h00, 6'd5, 1'b1, 1'b0, 32'h0, 256'd0, 0);
        send(5'h0c, 6'd5, 1'b0, 1'b0, 32'h0000ffff, random_sector(), 0);
        send(5'h0c, 6'd6, 1'b0, 1'b0, 32'h0000ffff, random_sector(), 0);
      end
      wait_idle();
      $display("float: %0d cycles held at p3", stall_cycles);
      if (stall_cycles < 6 * 12)
        fail("requests behind a float did not wait");
    end else if (test_name == "fullwrite") begin
      // full-sector writes to a different sector every cycle, no fills
      credit_limit = 64;
      for (i = 0; i < 400; i = i + 1)
        send(5'h01, i % 40, (i / 40) % 2, i % 2, 32'hffffffff, random_sector(), 0);
      while (requests_sent < 50)
        @(posedge clk);
      first = leave_count;
      repeat (300) @(posedge clk);
      leaves = leave_count - first;
      rate = leaves / 300.0;
      $display("full_write_sectors_per_cycle %0.3f", rate);
      if (leaves < 300)
        fail("full-sector writes did not reach one a cycle");
      wait_idle();
      if (stall_cycles != 0)
        fail($sformatf("full-sector writes held at p3 for %0d cycles", stall_cycles));
      // rewrites of one sector share its two entries
      for (i = 0; i < 100; i = i + 1)
        send(5'h01, 6'd7, 1'b1, i % 2, 32'hffffffff, random_sector(), 0);
      wait_idle();
      if (stall_cycles != 0)
        fail($sformatf("rewrites of one sector held at p3 for %0d cycles", stall_cycles));
      // again with fills holding the write port
      fill_percent = 70;
      for (i = 0; i < 300; i = i + 1)
        send(5'h01, i % 40, (i / 40) % 2, i % 2, (i % 3 == 0) ? 32'hffffffff : $urandom, random_sector(), 0);
      random_traffic(300, 12);
      while (request_queue.size() != 0)
        @(posedge clk);
      fill_percent = 0;
      wait_idle();
      $display("with fills: %0d cycles held at p3", stall_cycles);
    end else if (test_name == "reset") begin
      // a core reset in mid-traffic, then a request in the first cycle after it
      credit_return_percent = 60;
      fill_percent = 30;
      random_traffic(200, 6);
      repeat (60) @(posedge clk);
      @(negedge clk);
      while (~dut.p6_valid | ~dut.p7_valid_q)
        @(negedge clk);
      i = dut.p6_valid + dut.p7_valid_q;
      j = write_queue.size();
      rst <= 1'b1;
      @(posedge clk);
      fill_percent = 0;
      repeat (5) @(posedge clk);
      if (write_queue.size() != j - i)
        fail($sformatf("%0d sector writes after the reset, expected %0d", j - write_queue.size(), i));
      if (rsp_push | p7_valid)
        fail("outputs active in reset");
      request_queue.delete();
      gap_queue.delete();
      response_queue.delete();
      write_queue.delete();
      for (row = 0; row < 128; row = row + 1) begin
        memory[row] = sram[row];
        poison_model[row] = front_poison[row];
      end
      credits = 16;
      credit_return_percent = 100;
      send(5'h02, 6'd0, 1'b0, 1'b0, word_enable(0), random_sector(), 0);
      send(5'h02, 6'd0, 1'b0, 1'b0, word_enable(0), random_sector(), 0);
      rst <= 1'b0;
      @(posedge clk);
      #0.1;
      if (~p2_valid | ~p3_ready)
        fail("request not taken in the first cycle after reset");
      random_traffic(100, 6);
      wait_idle();
    end else begin
      // random mix with fills, credit stalls and poison
      for (row = 0; row < 48; row = row + 1)
        if ($urandom % 6 == 0) begin
          poison_model[row] = 1'b1;
          front_poison[row] = 1'b1;
        end
      poison_data = $urandom;
      credit_return_percent = 40;
      credit_limit = 4;
      fill_percent = 25;
      random_traffic(1500, 8);
      atomic_enable = 1'b1;
      while (request_queue.size() != 0)
        @(posedge clk);
      fill_percent = 0;
      wait_idle();
      atomic_enable = 1'b0;
      random_traffic(200, 8);
      wait_idle();
      $display("random: %0d cycles held at p3", stall_cycles);
    end

    wait_idle();
    check_memory();
    $display("register file: at most %0d entries valid, %0d cycles held at p3 for entries", most_entries, full_cycles);
    $display("nma_exec_tb %s: %0d checks, %0d failures", test_name, checks, failures);
    if (failures == 0)
      $display("%0d passed, 0 failed", checks);
    else
      $fatal(1, "%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog expired");
  end

endmodule
