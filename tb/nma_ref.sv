`timescale 1ns/1ps

package nma_ref;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_POISON = 2'd1;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd2;

  localparam int OUTCOME_CLEAN = 0;
  localparam int OUTCOME_CORRECTED = 1;
  localparam int OUTCOME_UNCORRECTABLE = 2;

  localparam logic [4:0] OP_READ = 5'h00;
  localparam logic [4:0] OP_WRITE = 5'h01;
  localparam logic [4:0] OP_ADD = 5'h02;
  localparam logic [4:0] OP_SMIN = 5'h03;
  localparam logic [4:0] OP_SMAX = 5'h04;
  localparam logic [4:0] OP_UMIN = 5'h05;
  localparam logic [4:0] OP_UMAX = 5'h06;
  localparam logic [4:0] OP_AND = 5'h07;
  localparam logic [4:0] OP_OR = 5'h08;
  localparam logic [4:0] OP_XOR = 5'h09;
  localparam logic [4:0] OP_SWAP = 5'h0A;
  localparam logic [4:0] OP_FADD = 5'h0C;
  localparam logic [4:0] OP_FMIN = 5'h0D;
  localparam logic [4:0] OP_FMAX = 5'h0E;
  localparam logic [4:0] OP_ADD64 = 5'h12;
  localparam logic [4:0] OP_SWAP64 = 5'h1A;
  localparam logic [4:0] OP_CAS64 = 5'h1B;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // opcode classes

  function automatic bit is_atomic32(logic [4:0] opcode);
    return (opcode >= OP_ADD && opcode <= OP_SWAP) || (opcode >= OP_FADD && opcode <= OP_FMAX);
  endfunction

  function automatic bit is_atomic64(logic [4:0] opcode);
    return opcode >= OP_ADD64 && opcode <= OP_CAS64;
  endfunction

  function automatic bit is_atomic(logic [4:0] opcode);
    return is_atomic32(opcode) || is_atomic64(opcode);
  endfunction

  function automatic bit is_fp(logic [4:0] opcode);
    return opcode >= OP_FADD && opcode <= OP_FMAX;
  endfunction

  function automatic bit is_supported(logic [4:0] opcode);
    return opcode == OP_READ || opcode == OP_WRITE || is_atomic(opcode);
  endfunction

  // GF(2^8) with x^8+x^4+x^3+x^2+1

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(int n);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < n % 255; i++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), coefficients from x^0 up
  function automatic logic [31:0] generator_poly();
    logic [7:0] coefficient [5];
    logic [7:0] next [5];
    coefficient[0] = 8'h01;
    for (int i = 1; i < 5; i++)
      coefficient[i] = 8'h00;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 5; i++)
        next[i] = gf_mul(coefficient[i], alpha_power(j)) ^ (i > 0 ? coefficient[i-1] : 8'h00);
      coefficient = next;
    end
    return {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
  endfunction

  function automatic logic [287:0] rs_encode(logic [255:0] data);
    logic [31:0] g;
    logic [7:0] remainder [4];
    logic [7:0] feedback;
    g = generator_poly();
    for (int i = 0; i < 4; i++)
      remainder[i] = 8'h00;
    for (int b = 31; b >= 0; b--) begin
      feedback = data[8*b +: 8] ^ remainder[3];
      remainder[3] = remainder[2] ^ gf_mul(feedback, g[24 +: 8]);
      remainder[2] = remainder[1] ^ gf_mul(feedback, g[16 +: 8]);
      remainder[1] = remainder[0] ^ gf_mul(feedback, g[8 +: 8]);
      remainder[0] = gf_mul(feedback, g[0 +: 8]);
    end
    return {data, remainder[3], remainder[2], remainder[1], remainder[0]};
  endfunction

  function automatic logic [31:0] syndromes(logic [287:0] coded);
    logic [7:0] s [4];
    logic [7:0] root;
    for (int j = 0; j < 4; j++) begin
      root = alpha_power(j);
      s[j] = 8'h00;
      for (int k = 35; k >= 0; k--)
        s[j] = gf_mul(s[j], root) ^ coded[8*k +: 8];
    end
    return {s[3], s[2], s[1], s[0]};
  endfunction

  // outcome and the 256 data bits that the block keeps; an uncorrectable
  // sector keeps its received data bytes
  function automatic int rs_decode(input logic [287:0] coded, input bit correct_enable, output logic [255:0] data);
    logic [31:0] s;
    logic [7:0] s0, s1, s2, s3;
    logic [7:0] locator;
    int position;
    s = syndromes(coded);
    {s3, s2, s1, s0} = s;
    data = coded[287:32];
    if (s == 32'h0)
      return OUTCOME_CLEAN;
    position = -1;
    if (s0 != 8'h00 && gf_mul(s1, s1) == gf_mul(s0, s2) && gf_mul(s2, s2) == gf_mul(s1, s3)) begin
      locator = s0;
      for (int k = 0; k < 36; k++) begin
        if (locator == s1 && position < 0)
          position = k;
        locator = gf_mul(locator, 8'h02);
      end
    end
    if (position < 0 || !correct_enable)
      return OUTCOME_UNCORRECTABLE;
    coded[8*position +: 8] ^= s0;
    data = coded[287:32];
    return OUTCOME_CORRECTED;
  endfunction

  // FP32 with flush to zero

  function automatic bit fp_is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp_is_inf(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp_flush(logic [31:0] x);
    return x[30:23] == 8'h00 ? {x[31], 31'h0} : x;
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a, b, larger, smaller;
    int larger_exponent, shift, lead, exponent;
    logic [67:0] larger_mantissa, smaller_mantissa, magnitude, kept, rest, half;
    logic result_sign;
    if (fp_is_nan(a_in) || fp_is_nan(b_in))
      return CANONICAL_NAN;
    if (fp_is_inf(a_in) && fp_is_inf(b_in))
      return a_in[31] == b_in[31] ? a_in : CANONICAL_NAN;
    if (fp_is_inf(a_in))
      return a_in;
    if (fp_is_inf(b_in))
      return b_in;
    a = fp_flush(a_in);
    b = fp_flush(b_in);
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'h0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // exact sum in units of 2^(larger_exponent - 190)
    if (a[30:23] >= b[30:23]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    larger_exponent = larger[30:23];
    shift = larger[30:23] - smaller[30:23];

    // anything more than 40 binades down is under a quarter of an ulp and can't move the rounding
    if (shift > 40)
      return larger;
    larger_mantissa = 68'({1'b1, larger[22:0]}) << 40;
    smaller_mantissa = 68'({1'b1, smaller[22:0]}) << (40 - shift);
    result_sign = larger[31];
    if (larger[31] == smaller[31]) begin
      magnitude = larger_mantissa + smaller_mantissa;
    end else if (larger_mantissa >= smaller_mantissa) begin
      magnitude = larger_mantissa - smaller_mantissa;
    end else begin
      magnitude = smaller_mantissa - larger_mantissa;
      result_sign = smaller[31];
    end
    if (magnitude == 0)
      return 32'h0;

    lead = 0;
    for (int i = 0; i < 68; i++)
      if (magnitude[i])
        lead = i;

    // round to 24 significant bits, ties to even
    kept = magnitude >> (lead - 23);
    rest = magnitude & ((68'(1) << (lead - 23)) - 1);
    half = 68'(1) << (lead - 24);
    exponent = lead + larger_exponent - 63;
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 1;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {result_sign, 8'hFF, 23'h0};
    if (exponent <= 0)
      return {result_sign, 31'h0};
    return {result_sign, 8'(exponent), kept[22:0]};
  endfunction

  // total order after the flush: -inf < negatives < -0 < +0 < positives < +inf
  function automatic logic [31:0] fp_order_key(logic [31:0] x);
    return x[31] ? ~x : (x | 32'h80000000);
  endfunction

  function automatic logic [31:0] fp_min_max(logic [31:0] a_in, logic [31:0] b_in, bit maximum);
    logic [31:0] a, b;
    if (fp_is_nan(a_in) || fp_is_nan(b_in))
      return CANONICAL_NAN;
    a = fp_flush(a_in);
    b = fp_flush(b_in);
    if (maximum)
      return fp_order_key(a) >= fp_order_key(b) ? a : b;
    return fp_order_key(a) <= fp_order_key(b) ? a : b;
  endfunction

  // integer and FP operations, selected by the low four opcode bits

  function automatic logic [63:0] integer_op(logic [3:0] operation, logic [63:0] old, logic [63:0] operand, int width);
    logic [63:0] mask;
    logic [63:0] o, v;
    logic signed [64:0] old_signed, operand_signed;
    mask = width == 64 ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
    o = old & mask;
    v = operand & mask;
    old_signed = width == 64 ? {o[63], o} : {{33{o[31]}}, o[31:0]};
    operand_signed = width == 64 ? {v[63], v} : {{33{v[31]}}, v[31:0]};
    case (operation)
      4'h2: return (o + v) & mask;
      4'h3: return old_signed <= operand_signed ? o : v;
      4'h4: return old_signed >= operand_signed ? o : v;
      4'h5: return o <= v ? o : v;
      4'h6: return o >= v ? o : v;
      4'h7: return o & v;
      4'h8: return o | v;
      4'h9: return o ^ v;
      4'hA: return v;
      4'hC: return {32'h0, fp_add(o[31:0], v[31:0])};
      4'hD: return {32'h0, fp_min_max(o[31:0], v[31:0], 1'b0)};
      4'hE: return {32'h0, fp_min_max(o[31:0], v[31:0], 1'b1)};
      default: return o;
    endcase
  endfunction

  function automatic logic [255:0] atomic_result(logic [4:0] opcode, logic window, logic [255:0] old, logic [255:0] data, logic [31:0] be);
    logic [255:0] result;
    int word;
    int other;
    logic [63:0] compare;
    result = old;
    other = window ? 0 : 4;
    if (is_atomic32(opcode)) begin
      for (int w = 0; w < 4; w++) begin
        word = (window ? 4 : 0) + w;
        if (&be[4*word +: 4])
          result[32*word +: 32] = integer_op(opcode[3:0], {32'h0, old[32*word +: 32]}, {32'h0, data[32*word +: 32]}, 32)[31:0];
      end
    end else if (is_atomic64(opcode)) begin
      for (int p = 0; p < 2; p++) begin
        word = (window ? 4 : 0) + 2 * p;
        if (&be[4*word +: 8]) begin
          if (opcode == OP_CAS64) begin
            compare = data[32*(other + 2 * p) +: 64];
            if (old[32*word +: 64] == compare)
              result[32*word +: 64] = data[32*word +: 64];
          end else begin
            result[32*word +: 64] = integer_op(opcode[3:0], old[32*word +: 64], data[32*word +: 64], 64);
          end
        end
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old, logic [255:0] data, logic [31:0] be);
    logic [255:0] result;
    result = old;
    for (int b = 0; b < 32; b++)
      if (be[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  // one request against the block's view of its sector
  typedef struct {
    logic [1:0] status;
    logic [255:0] response;
    logic [255:0] sector;
    bit poison;
    bit sends;
  } outcome_t;

  function automatic outcome_t execute(logic [4:0] opcode, logic window, logic [255:0] data, logic [31:0] be,
                                       logic [255:0] old, bit poison, bit atomic_enable, bit poison_data);
    outcome_t r;
    r.status = STATUS_OK;
    r.response = old;
    r.sector = old;
    r.poison = poison;
    r.sends = 0;
    if (!is_supported(opcode) || (is_atomic(opcode) && !atomic_enable)) begin
      r.status = STATUS_UNSUPPORTED;
      r.response = '0;
    end else if (poison && !(opcode == OP_WRITE && &be)) begin
      r.status = STATUS_POISON;
      r.response = poison_data ? old : '0;
    end else if (opcode == OP_WRITE) begin
      r.sector = merge(old, data, be);
      r.poison = 0;
      r.sends = 1;
    end else if (is_atomic(opcode)) begin
      r.sector = atomic_result(opcode, window, old, data, be);
      r.sends = 1;
    end
    return r;
  endfunction

endpackage
