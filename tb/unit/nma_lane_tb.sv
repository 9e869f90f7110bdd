`timescale 1ns/1ps
module nma_lane_tb;

  reg clk = 1'b0;
  reg [63:0] old_value = 64'd0;
  reg [63:0] argument = 64'd0;
  reg [63:0] compare = 64'd0;
  reg [63:0] merged = 64'd0;
  reg [1:0] enable = 2'b00;
  reg [4:0] opcode = 5'd0;
  reg float_load = 1'b0;
  reg float_shift = 1'b0;

  wire [3:0] code = opcode[3:0];
  wire wide = opcode[4];
  wire op_add = code == 4'h2;
  wire op_min = (code == 4'h3) | (code == 4'h5);
  wire op_max = (code == 4'h4) | (code == 4'h6);
  wire op_signed = (code == 4'h3) | (code == 4'h4);
  wire op_and = code == 4'h7;
  wire op_or = code == 4'h8;
  wire op_xor = code == 4'h9;
  wire op_swap = code == 4'ha;
  wire op_cas = wide & (code == 4'hb);
  wire op_write = opcode == 5'h01;
  wire op_fadd = ~wide & (code == 4'hc);
  wire op_fmin = ~wide & (code == 4'hd);

  wire [1:0] carry;
  wire [1:0] less;
  wire [1:0] equal;
  wire [1:0] match;
  wire [63:0] result;
  wire [63:0] float_result;

  genvar n;

  generate
    for (n = 0; n < 2; n = n + 1) begin : lane
      nma_lane #(.HIGH(n)) u_lane (
        .clk(clk),
        .scan_en(1'b0),
        .old_value(old_value[32*n+31:32*n]),
        .argument(argument[32*n+31:32*n]),
        .compare(compare[32*n+31:32*n]),
        .merged(merged[32*n+31:32*n]),
        .enable(enable[n]),
        .op_add(op_add),
        .op_min(op_min),
        .op_max(op_max),
        .op_signed(op_signed),
        .op_and(op_and),
        .op_or(op_or),
        .op_xor(op_xor),
        .op_swap(op_swap),
        .op_cas(op_cas),
        .op_write(op_write),
        .op_fadd(op_fadd),
        .op_fmin(op_fmin),
        .pair(wide),
        .carry_in(carry[n ^ 1]),
        .partner_less(less[n ^ 1]),
        .partner_equal(equal[n ^ 1]),
        .partner_match(match[n ^ 1]),
        .carry_out(carry[n]),
        .less(less[n]),
        .equal(equal[n]),
        .match(match[n]),
        .result(result[32*n+31:32*n]),
        .float_load(float_load),
        .float_shift(float_shift),
        .float_result(float_result[32*n+31:32*n])
      );
    end
  endgenerate

  always #0.5 clk = ~clk;

  integer checks = 0;
  integer failures = 0;
  integer seed = 1;

  // reference arithmetic
  function [31:0] op32(input [3:0] c, input [31:0] a, input [31:0] b);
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
        default: op32 = a;
      endcase
    end
  endfunction

  function [63:0] op64(input [3:0] c, input [63:0] a, input [63:0] b, input [63:0] k);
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
        4'hb: op64 = (a == k) ? b : a;
        default: op64 = a;
      endcase
    end
  endfunction

  function real to_real(input [31:0] f);
    reg [63:0] bits;
    begin
      if (f[30:23] == 8'd0)
        bits = {f[31], 63'd0};
      else
        bits = {f[31], {3'd0, f[30:23]} - 11'd127 + 11'd1023, f[22:0], 29'd0};
      to_real = $bitstoreal(bits);
    end
  endfunction

  // rounds a double to single, ties to even, with results below the normal range flushed
  function [31:0] to_single(input real x);
    reg [63:0] bits;
    reg [24:0] mantissa;
    reg round_bit;
    reg sticky;
    integer exponent;
    begin
      bits = $realtobits(x);
      if (bits[62:52] == 11'd0) begin
        to_single = {bits[63], 31'd0};
      end else begin
        exponent = bits[62:52] - 1023 + 127;
        mantissa = {2'b01, bits[51:29]};
        round_bit = bits[28];
        sticky = bits[27:0] != 28'd0;
        if (round_bit & (sticky | mantissa[0]))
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

  function is_nan(input [31:0] f);
    is_nan = (f[30:23] == 8'hff) & (f[22:0] != 23'd0);
  endfunction

  function is_infinite(input [31:0] f);
    is_infinite = (f[30:23] == 8'hff) & (f[22:0] == 23'd0);
  endfunction

  function [31:0] flush(input [31:0] f);
    flush = (f[30:23] == 8'd0) ? {f[31], 31'd0} : f;
  endfunction

  // order key: -inf < negatives < -0 < +0 < positives < +inf
  function [31:0] order_key(input [31:0] f);
    reg [31:0] g;
    begin
      g = flush(f);
      order_key = g[31] ? ~g : {1'b1, g[30:0]};
    end
  endfunction

  function [31:0] model_float(input [3:0] c, input [31:0] a, input [31:0] b);
    begin
      if (is_nan(a) | is_nan(b))
        model_float = 32'h7fc00000;
      else if (c == 4'hd)
        model_float = (order_key(b) < order_key(a)) ? flush(b) : flush(a);
      else if (c == 4'he)
        model_float = (order_key(b) > order_key(a)) ? flush(b) : flush(a);
      else if (is_infinite(a) & is_infinite(b) & (a[31] != b[31]))
        model_float = 32'h7fc00000;
      else if (is_infinite(a))
        model_float = a;
      else if (is_infinite(b))
        model_float = b;
      else
        model_float = to_single(to_real(a) + to_real(b));
    end
  endfunction

  task fail(input [8*40-1:0] what, input [63:0] got, input [63:0] want);
    begin
      failures = failures + 1;
      if (failures < 20)
        $display("FAIL %0s opcode %h old %h arg %h cmp %h en %b: got %h want %h", what, opcode, old_value, argument, compare, enable, got, want);
    end
  endtask

  // integer ops settle in the same cycle
  task check_integer(input [4:0] op, input [63:0] a, input [63:0] b, input [63:0] k, input [7:0] be, input [1:0] en);
    reg [63:0] want;
    integer l;
    integer i;
    begin
      opcode = op;
      old_value = a;
      argument = b;
      compare = k;
      enable = en;
      for (i = 0; i < 8; i = i + 1)
        merged[8*i +: 8] = be[i] ? b[8*i +: 8] : a[8*i +: 8];
      if (op == 5'h01) begin
        for (l = 0; l < 2; l = l + 1)
          want[32*l +: 32] = en[l] ? merged[32*l +: 32] : a[32*l +: 32];
      end else if (op[4]) begin
        want = en[0] ? op64(op[3:0], a, b, k) : a;
      end else begin
        for (l = 0; l < 2; l = l + 1)
          want[32*l +: 32] = en[l] ? op32(op[3:0], a[32*l +: 32], b[32*l +: 32]) : a[32*l +: 32];
      end
      #0.1;
      checks = checks + 1;
      if (result !== want)
        fail("integer", result, want);
    end
  endtask

  // floats take two edges; inputs change after the falling edge
  reg [63:0] float_want [0:2];
  reg [2:0] float_live;

  task float_step(input [4:0] op, input [63:0] a, input [63:0] b);
    begin
      @(negedge clk);
      if (float_live[2]) begin
        checks = checks + 1;
        if (float_result !== float_want[2])
          fail("float", float_result, float_want[2]);
      end
      opcode = op;
      old_value = a;
      argument = b;
      enable = 2'b11;
      float_load = 1'b1;
      float_shift = 1'b1;
      float_want[0] = {model_float(op[3:0], a[63:32], b[63:32]), model_float(op[3:0], a[31:0], b[31:0])};
      @(posedge clk);
      float_want[2] <= float_want[1];
      float_want[1] <= float_want[0];
      float_live <= {float_live[1:0], 1'b1};
    end
  endtask

  task float_flush;
    begin
      repeat (3) float_step(5'h0c, 64'd0, 64'd0);
    end
  endtask

  function [31:0] random_float(input integer style);
    reg [31:0] r;
    begin
      r = $urandom;
      case (style % 8)
        0: r[30:23] = 8'd0;
        1: r[30:23] = 8'hff;
        2: r[30:23] = 8'd1 + ($urandom % 3);
        3: r[30:23] = 8'd252 + ($urandom % 3);
        4: r[30:23] = 8'd127;
        default: ;
      endcase
      random_float = r;
    end
  endfunction

  integer t;
  integer c;
  reg [31:0] x;
  reg [31:0] y;
  reg [4:0] random_op;
  reg [63:0] ra;
  reg [63:0] rb;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      t = $urandom(seed);
    float_live = 3'b000;

    // 32-bit integer ops, one per lane
    check_integer(5'h02, {32'hffffffff, 32'h00000001}, {32'h00000001, 32'h7fffffff}, 64'd0, 8'hff, 2'b11);
    check_integer(5'h03, {32'h80000000, 32'h00000005}, {32'h7fffffff, 32'hfffffffb}, 64'd0, 8'hff, 2'b11);
    check_integer(5'h04, {32'h80000000, 32'h00000005}, {32'h7fffffff, 32'hfffffffb}, 64'd0, 8'hff, 2'b11);
    check_integer(5'h05, {32'h80000000, 32'h00000005}, {32'h7fffffff, 32'hfffffffb}, 64'd0, 8'hff, 2'b11);
    check_integer(5'h06, {32'h80000000, 32'h00000005}, {32'h7fffffff, 32'hfffffffb}, 64'd0, 8'hff, 2'b11);
    check_integer(5'h03, {32'h12345678, 32'h12345678}, {32'h12345678, 32'h12345678}, 64'd0, 8'hff, 2'b11);
    check_integer(5'h07, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h08, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h09, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h0a, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h02, 64'h00000001_00000001, 64'h00000002_00000002, 64'd0, 8'hff, 2'b10);
    check_integer(5'h0a, 64'h00000001_00000001, 64'h00000002_00000002, 64'd0, 8'hff, 2'b00);
    check_integer(5'h01, 64'h11223344_55667788, 64'haabbccdd_eeff0011, 64'd0, 8'b10100101, 2'b11);
    check_integer(5'h01, 64'h11223344_55667788, 64'haabbccdd_eeff0011, 64'd0, 8'h00, 2'b11);

    // 64-bit forms: the carry, ties broken by the low half, and the compare of both halves
    check_integer(5'h12, 64'h00000000_ffffffff, 64'h00000000_00000001, 64'd0, 8'hff, 2'b11);
    check_integer(5'h12, 64'hffffffff_ffffffff, 64'h00000000_00000001, 64'd0, 8'hff, 2'b11);
    check_integer(5'h12, 64'h7fffffff_80000000, 64'h00000000_80000000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h13, 64'h00000005_00000001, 64'h00000005_ffffffff, 64'd0, 8'hff, 2'b11);
    check_integer(5'h13, 64'h00000005_00000001, 64'hfffffffb_00000000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h14, 64'h00000005_00000001, 64'h00000005_ffffffff, 64'd0, 8'hff, 2'b11);
    check_integer(5'h14, 64'h80000000_00000000, 64'h7fffffff_ffffffff, 64'd0, 8'hff, 2'b11);
    check_integer(5'h15, 64'h80000000_00000000, 64'h7fffffff_ffffffff, 64'd0, 8'hff, 2'b11);
    check_integer(5'h16, 64'h80000000_00000000, 64'h7fffffff_ffffffff, 64'd0, 8'hff, 2'b11);
    check_integer(5'h16, 64'h00000001_00000002, 64'h00000001_00000002, 64'd0, 8'hff, 2'b11);
    check_integer(5'h17, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h18, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h19, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h1a, 64'hf0f0f0f0_12345678, 64'h0ff00ff0_ffff0000, 64'd0, 8'hff, 2'b11);
    check_integer(5'h1b, 64'h01234567_89abcdef, 64'hdeadbeef_cafef00d, 64'h01234567_89abcdef, 8'hff, 2'b11);
    check_integer(5'h1b, 64'h01234567_89abcdef, 64'hdeadbeef_cafef00d, 64'h01234567_89abcdee, 8'hff, 2'b11);
    check_integer(5'h1b, 64'h01234567_89abcdef, 64'hdeadbeef_cafef00d, 64'h11234567_89abcdef, 8'hff, 2'b11);
    check_integer(5'h1b, 64'h01234567_89abcdef, 64'hdeadbeef_cafef00d, 64'h01234567_89abcdef, 8'hff, 2'b00);

    // random integer ops
    for (t = 0; t < 4000; t = t + 1) begin
      c = $urandom % 20;
      if (c < 9)
        random_op = 5'h02 + c;
      else if (c < 18)
        random_op = 5'h12 + (c - 9);
      else if (c == 18)
        random_op = 5'h1b;
      else
        random_op = 5'h01;
      ra = {$urandom, $urandom};
      rb = ($urandom % 4 == 0) ? ra ^ {32'd0, 31'd0, 1'b1} : {$urandom, $urandom};
      if ($urandom % 4 == 0)
        rb[63:32] = ra[63:32];
      check_integer(random_op, ra, rb, ($urandom % 2 == 0) ? ra : {ra[63:32], $urandom}, $urandom, random_op[4] ? {2{$urandom % 4 != 0}} : 2'($urandom));
    end

    // float corner cases
    float_flush;
    float_step(5'h0c, {32'h3f800000, 32'h3f800000}, {32'h33800000, 32'h33c00000});
    float_step(5'h0c, {32'h3f800001, 32'h3f800000}, {32'h33800000, 32'hb3800000});
    float_step(5'h0c, {32'h3fffffff, 32'h7f7fffff}, {32'h34000000, 32'h7f7fffff});
    float_step(5'h0c, {32'h00c00000, 32'h80c00000}, {32'h80800000, 32'h00800000});
    float_step(5'h0c, {32'h00400000, 32'h80000000}, {32'h3f800000, 32'h80000000});
    float_step(5'h0c, {32'h00000000, 32'h80000000}, {32'h80000000, 32'h00000000});
    float_step(5'h0c, {32'h40490fdb, 32'hc0490fdb}, {32'hc0490fdb, 32'h40490fdb});
    float_step(5'h0c, {32'h7f800000, 32'h7f800000}, {32'hff800000, 32'h7f800000});
    float_step(5'h0c, {32'h7fc00001, 32'hff800000}, {32'h3f800000, 32'h3f800000});
    float_step(5'h0c, {32'h7f800001, 32'h3f800000}, {32'h7f800000, 32'hffa00000});
    float_step(5'h0c, {32'h3f800000, 32'h4b800000}, {32'hb3ffffff, 32'hbf800000});
    float_step(5'h0c, {32'h00800001, 32'h00800000}, {32'h80800000, 32'h007fffff});
    float_step(5'h0d, {32'h80000000, 32'h00000000}, {32'h00000000, 32'h80000000});
    float_step(5'h0e, {32'h80000000, 32'h00000000}, {32'h00000000, 32'h80000000});
    float_step(5'h0d, {32'h80000001, 32'h00400000}, {32'h00000000, 32'h80000000});
    float_step(5'h0e, {32'h80000001, 32'h00400000}, {32'h00000000, 32'h80000000});
    float_step(5'h0d, {32'hff800000, 32'h7f800000}, {32'hc0000000, 32'h7f7fffff});
    float_step(5'h0e, {32'hff800000, 32'h7f800000}, {32'hc0000000, 32'h7f7fffff});
    float_step(5'h0d, {32'h7fc00000, 32'h3f800000}, {32'h3f800000, 32'hff800001});
    float_step(5'h0e, {32'hbf800000, 32'hbf800000}, {32'hc0000000, 32'hbf800001});
    float_step(5'h0d, {32'hbf800000, 32'hbf800000}, {32'hc0000000, 32'hbf800001});

    // random floats, with exponents steered to the edges and to cancellation
    for (t = 0; t < 20000; t = t + 1) begin
      c = $urandom % 3;
      x = random_float($urandom);
      y = random_float($urandom);
      if ($urandom % 4 == 0)
        y = {~x[31], x[30:23], x[22:0] ^ (23'd1 << ($urandom % 23))};
      if ($urandom % 8 == 0)
        y = {$urandom % 2 == 0, x[30:0]};
      float_step(5'h0c + c, {y, x}, {x, y});
    end
    float_flush;

    $display("nma_lane_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("%0d passed, 0 failed", checks);
    else
      $fatal(1, "%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
