module nma_lane #(parameter HIGH = 0) (
  input clk,
  input scan_en,
  input [31:0] old_value,
  input [31:0] argument,
  input [31:0] compare,
  input [31:0] merged,
  input enable,
  input op_add,
  input op_min,
  input op_max,
  input op_signed,
  input op_and,
  input op_or,
  input op_xor,
  input op_swap,
  input op_cas,
  input op_write,
  input op_fadd,
  input op_fmin,
  input pair,
  input carry_in,
  input partner_less,
  input partner_equal,
  input partner_match,
  output carry_out,
  output less,
  output equal,
  output match,
  output [31:0] result,
  input float_load,
  input float_shift,
  output [31:0] float_result
);

  integer i;

  // integer compare
  wire high_half = HIGH != 0;
  wire compare_signed = op_signed & (high_half | ~pair);
  wire [31:0] old_key = {old_value[31] ^ compare_signed, old_value[30:0]};
  wire [31:0] argument_key = {argument[31] ^ compare_signed, argument[30:0]};

  assign less = argument_key < old_key;
  assign equal = argument == old_value;
  assign match = old_value == compare;

  // the high lane of a pair decides, the low lane breaks a tie
  wire pair_less;
  wire pair_equal;

  generate
    if (HIGH != 0) begin : pair_high
      assign pair_less = less | (equal & partner_less);
    end else begin : pair_low
      assign pair_less = partner_less | (partner_equal & less);
    end
  endgenerate

  assign pair_equal = equal & partner_equal;

  wire take_less = pair ? pair_less : less;
  wire take_equal = pair ? pair_equal : equal;

  // adder
  wire [32:0] sum_plain = {1'b0, old_value} + {1'b0, argument};
  wire [31:0] sum;

  assign carry_out = sum_plain[32];

  // carry select, so that the pair carry adds one mux to the 32-bit add
  generate
    if (HIGH != 0) begin : high_sum
      wire [31:0] sum_carry = old_value + argument + 32'd1;
      assign sum = (pair & carry_in) ? sum_carry : sum_plain[31:0];
    end else begin : low_sum
      assign sum = sum_plain[31:0];
    end
  endgenerate

  // result select
  wire choose_argument = op_swap | (op_min & take_less) | (op_max & ~take_less & ~take_equal) | (op_cas & match & partner_match);
  wire computed = op_add | op_and | op_or | op_xor | op_write;
  wire keep_old = ~enable | (~computed & ~choose_argument);

  assign result = ({32{enable & op_add}} & sum)
                | ({32{enable & op_and}} & (old_value & argument))
                | ({32{enable & op_or}} & (old_value | argument))
                | ({32{enable & op_xor}} & (old_value ^ argument))
                | ({32{enable & op_write}} & merged)
                | ({32{enable & choose_argument}} & argument)
                | ({32{keep_old}} & old_value);

  // float unpack
  wire a_sign = old_value[31];
  wire b_sign = argument[31];
  wire a_zero = old_value[30:23] == 8'd0;
  wire b_zero = argument[30:23] == 8'd0;
  wire a_top = old_value[30:23] == 8'hff;
  wire b_top = argument[30:23] == 8'hff;
  wire a_nan = a_top & (old_value[22:0] != 23'd0);
  wire b_nan = b_top & (argument[22:0] != 23'd0);
  wire a_infinite = a_top & (old_value[22:0] == 23'd0);
  wire b_infinite = b_top & (argument[22:0] == 23'd0);
  wire [30:0] a_magnitude = a_zero ? 31'd0 : old_value[30:0];
  wire [30:0] b_magnitude = b_zero ? 31'd0 : argument[30:0];

  wire magnitude_less = a_magnitude < b_magnitude;
  wire magnitude_equal = a_magnitude == b_magnitude;

  // float order, with -0 below +0
  wire a_below = (a_sign != b_sign) ? a_sign : (a_sign ? (~magnitude_less & ~magnitude_equal) : magnitude_less);
  wire take_b = op_fmin ? ~a_below : a_below;
  wire [31:0] chosen = take_b ? {b_sign, b_magnitude} : {a_sign, a_magnitude};

  // float add, special results
  wire any_nan = a_nan | b_nan;
  wire add_nan = any_nan | (a_infinite & b_infinite & (a_sign ^ b_sign));
  wire add_infinite = a_infinite | b_infinite;
  wire infinite_sign = a_infinite ? a_sign : b_sign;
  wire both_zero = a_zero & b_zero;

  reg [31:0] direct;

  always @* begin
    if ((op_fadd & add_nan) | (~op_fadd & any_nan))
      direct = 32'h7fc00000;
    else if (~op_fadd)
      direct = chosen;
    else if (add_infinite)
      direct = {infinite_sign, 8'hff, 23'd0};
    else
      direct = {a_sign & b_sign, 31'd0};
  end

  wire direct_valid = ~op_fadd | add_nan | add_infinite | both_zero;

  // float add, operand swap so that the first is not smaller, and alignment
  wire [31:0] larger = magnitude_less ? argument : old_value;
  wire [31:0] smaller = magnitude_less ? old_value : argument;
  wire smaller_zero = magnitude_less ? a_zero : b_zero;
  wire [8:0] a_minus_b = {1'b0, old_value[30:23]} - {1'b0, argument[30:23]};
  wire [7:0] b_minus_a = argument[30:23] - old_value[30:23];
  wire [7:0] exponent_difference = a_minus_b[8] ? b_minus_a : a_minus_b[7:0];
  wire [4:0] shift_amount = (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
  wire [23:0] smaller_mantissa = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};
  wire [49:0] aligned = {smaller_mantissa, 26'd0} >> shift_amount;

  // stage one registers
  wire stage_one_clk;
  wire stage_two_clk;

  nma_icg u_stage_one_gate (
    .clk(clk),
    .enable(float_load),
    .test_enable(scan_en),
    .gated_clk(stage_one_clk)
  );

  nma_icg u_stage_two_gate (
    .clk(clk),
    .enable(float_shift),
    .test_enable(scan_en),
    .gated_clk(stage_two_clk)
  );

  reg [31:0] one_direct;
  reg one_direct_valid;
  reg one_sign;
  reg [7:0] one_exponent;
  reg [22:0] one_fraction;
  reg [49:0] one_aligned;
  reg one_subtract;

  always @(posedge stage_one_clk) begin
    one_direct <= direct;
    one_direct_valid <= direct_valid;
    one_sign <= larger[31];
    one_exponent <= larger[30:23];
    one_fraction <= larger[22:0];
    one_aligned <= aligned;
    one_subtract <= a_sign ^ b_sign;
  end

  // add and count leading zeros, the bits shifted out kept as one sticky bit
  wire [27:0] larger_extended = {2'b01, one_fraction, 3'd0};
  wire [27:0] smaller_extended = {1'b0, one_aligned[49:24], one_aligned[23:0] != 24'd0};
  wire [27:0] raw_sum = one_subtract ? larger_extended - smaller_extended : larger_extended + smaller_extended;
  reg [4:0] leading_zeros;

  always @* begin
    leading_zeros = 5'd0;
    for (i = 0; i < 27; i = i + 1) begin
      if (raw_sum[i])
        leading_zeros = 5'd26 - i[4:0];
    end
  end

  // stage two registers
  reg [31:0] two_direct;
  reg two_direct_valid;
  reg two_sign;
  reg [7:0] two_exponent;
  reg [27:0] two_sum;
  reg [4:0] two_zeros;

  always @(posedge stage_two_clk) begin
    two_direct <= one_direct;
    two_direct_valid <= one_direct_valid;
    two_sign <= one_sign;
    two_exponent <= one_exponent;
    two_sum <= raw_sum;
    two_zeros <= leading_zeros;
  end

  // normalize
  wire [26:0] normalized = two_sum[26:0] << two_zeros;
  wire carried = two_sum[27];
  wire [23:0] mantissa = carried ? two_sum[27:4] : normalized[26:3];
  wire round_bit = carried ? two_sum[3] : normalized[2];
  wire sticky = carried ? (two_sum[2:0] != 3'd0) : (normalized[1:0] != 2'd0);
  wire [9:0] exponent = carried ? {2'b00, two_exponent} + 10'd1 : {2'b00, two_exponent} - {5'd0, two_zeros};

  // round to nearest even
  wire round_up = round_bit & (sticky | mantissa[0]);
  wire [24:0] rounded = {1'b0, mantissa} + {24'd0, round_up};
  wire [9:0] final_exponent = exponent + {9'd0, rounded[24]};
  wire [22:0] fraction = rounded[24] ? 23'd0 : rounded[22:0];
  wire overflow = ~final_exponent[9] & (final_exponent[8:0] >= 9'd255);
  wire underflow = final_exponent[9] | (final_exponent == 10'd0);
  wire sum_zero = two_sum == 28'd0;

  reg [31:0] add_result;

  always @* begin
    if (two_direct_valid)
      add_result = two_direct;
    else if (sum_zero)
      add_result = 32'd0;
    else if (overflow)
      add_result = {two_sign, 8'hff, 23'd0};
    else if (underflow)
      add_result = {two_sign, 31'd0};
    else
      add_result = {two_sign, final_exponent[7:0], fraction};
  end

  assign float_result = add_result;

endmodule
