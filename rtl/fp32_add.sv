module fp32_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinite = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // order and exponent distance
  logic [8:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] distance;

  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = a_minus_b[8] ? b_minus_a : a_minus_b[7:0];

  // a subnormal has exponent 0, so the raw compare orders it below every normal
  // number, and its mantissa is cleared when it is the smaller operand
  logic a_larger;
  logic larger_sign;
  logic [7:0] larger_exponent;
  logic [23:0] larger;
  logic [23:0] smaller;
  logic near_shift;

  assign a_larger = a[30:0] >= b[30:0];
  assign larger_sign = a_larger ? a[31] : b[31];
  assign larger_exponent = a_larger ? a[30:23] : b[30:23];
  assign larger = a_larger ? {1'b1, a[22:0]} : {1'b1, b[22:0]};
  assign smaller = a_larger ? (b_zero ? 24'd0 : {1'b1, b[22:0]}) : (a_zero ? 24'd0 : {1'b1, a[22:0]});
  assign near_shift = distance == 8'd1;

  // stage 1: ordered operands, near path subtrahend, classes
  logic one_valid;
  logic one_sign;
  logic one_subtract;
  logic [7:0] one_exponent;
  logic [23:0] one_larger;
  logic [23:0] one_smaller;
  logic [24:0] one_near_subtrahend;
  logic [4:0] one_shift;
  logic one_nan;
  logic one_infinite;
  logic one_infinite_sign;
  logic one_both_zero;
  logic one_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    one_sign <= larger_sign;
    one_subtract <= a[31] ^ b[31];
    one_exponent <= larger_exponent;
    one_larger <= larger;
    one_smaller <= smaller;
    one_near_subtrahend <= near_shift ? {1'b0, smaller} : {smaller, 1'b0};
    one_shift <= distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
    one_nan <= a_nan || b_nan || (a_infinite && b_infinite && a[31] != b[31]);
    one_infinite <= a_infinite || b_infinite;
    one_infinite_sign <= a_infinite ? a[31] : b[31];
    one_both_zero <= a_zero && b_zero;
    one_zero_sign <= a[31] && b[31];
  end

  // far path alignment with guard, round and sticky
  logic [26:0] smaller_wide;
  logic [26:0] smaller_shifted;
  logic [26:0] lost_mask;
  logic smaller_sticky;

  assign smaller_wide = {one_smaller, 3'b000};
  assign smaller_shifted = smaller_wide >> one_shift;
  assign lost_mask = ~(27'h7FFFFFF << one_shift);
  assign smaller_sticky = (smaller_wide & lost_mask) != 27'd0;

  // near path difference, exact for a distance of 0 or 1
  logic [24:0] near_difference;

  assign near_difference = {one_larger, 1'b0} - one_near_subtrahend;

  // stage 2: aligned operands and near difference
  logic two_valid;
  logic two_sign;
  logic two_subtract;
  logic [7:0] two_exponent;
  logic [23:0] two_larger;
  logic [26:0] two_smaller;
  logic [24:0] two_near;
  logic two_nan;
  logic two_infinite;
  logic two_infinite_sign;
  logic two_both_zero;
  logic two_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    two_sign <= one_sign;
    two_subtract <= one_subtract;
    two_exponent <= one_exponent;
    two_larger <= one_larger;
    two_smaller <= {smaller_shifted[26:1], smaller_shifted[0] | smaller_sticky};
    two_near <= near_difference;
    two_nan <= one_nan;
    two_infinite <= one_infinite;
    two_infinite_sign <= one_infinite_sign;
    two_both_zero <= one_both_zero;
    two_zero_sign <= one_zero_sign;
  end

  // far path sum
  logic [27:0] far_sum;

  assign far_sum = two_subtract ? {1'b0, two_larger, 3'b000} - {1'b0, two_smaller} : {1'b0, two_larger, 3'b000} + {1'b0, two_smaller};

  // near path normalization
  logic [4:0] near_count;
  logic [24:0] near_step_16;
  logic [24:0] near_step_8;
  logic [24:0] near_step_4;
  logic [24:0] near_step_2;
  logic [24:1] near_normal;

  assign near_count[4] = two_near[24:9] == 16'd0;
  assign near_step_16 = near_count[4] ? {two_near[8:0], 16'd0} : two_near;
  assign near_count[3] = near_step_16[24:17] == 8'd0;
  assign near_step_8 = near_count[3] ? {near_step_16[16:0], 8'd0} : near_step_16;
  assign near_count[2] = near_step_8[24:21] == 4'd0;
  assign near_step_4 = near_count[2] ? {near_step_8[20:0], 4'd0} : near_step_8;
  assign near_count[1] = near_step_4[24:23] == 2'd0;
  assign near_step_2 = near_count[1] ? {near_step_4[22:0], 2'd0} : near_step_4;
  assign near_count[0] = !near_step_2[24];
  assign near_normal = near_count[0] ? near_step_2[23:0] : near_step_2[24:1];

  // stage 3: far sum, normalized near difference, exponent candidates
  logic three_valid;
  logic three_sign;
  logic [7:0] three_exponent;
  logic [27:0] three_far;
  logic [22:0] three_near;
  logic three_near_zero;
  logic [4:0] three_near_count;
  logic three_exponent_top;
  logic three_exponent_next;
  logic three_exponent_one;
  logic three_nan;
  logic three_infinite;
  logic three_infinite_sign;
  logic three_both_zero;
  logic three_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      three_valid <= 1'b0;
    end else begin
      three_valid <= two_valid;
    end
  end

  always_ff @(posedge clk) begin
    three_sign <= two_sign;
    three_exponent <= two_exponent;
    three_far <= far_sum;
    three_near <= near_normal[23:1];
    three_near_zero <= !near_normal[24];
    three_near_count <= near_count;
    three_exponent_top <= two_exponent == 8'd254;
    three_exponent_next <= two_exponent == 8'd253;
    three_exponent_one <= two_exponent == 8'd1;
    three_nan <= two_nan;
    three_infinite <= two_infinite;
    three_infinite_sign <= two_infinite_sign;
    three_both_zero <= two_both_zero;
    three_zero_sign <= two_zero_sign;
  end

  // far path: at most one position of normalization, then round to nearest even
  logic [22:0] far_fraction_in;
  logic far_guard;
  logic far_sticky;
  logic round_up;
  logic [23:0] increment_high;
  logic [23:0] increment_middle;
  logic [23:0] increment_low;
  logic [23:0] far_increment;
  logic [22:0] far_fraction;
  logic carry;
  logic use_far;
  logic [7:0] far_exponent;
  logic far_overflow;
  logic far_underflow;
  logic [8:0] near_exponent;
  logic near_underflow;
  logic [2:0] window;

  // each window is incremented alongside the rounding decision, and the and-or
  // selects keep synthesis from sharing one incrementer behind a mux
  // the hidden bit is always set, so a carry out of the fraction is a carry out of the mantissa
  assign increment_high = {1'b0, three_far[26:4]} + 24'd1;
  assign increment_middle = {1'b0, three_far[25:3]} + 24'd1;
  assign increment_low = {1'b0, three_far[24:2]} + 24'd1;

  assign window[2] = three_far[27];
  assign window[1] = !three_far[27] && three_far[26];
  assign window[0] = !three_far[27] && !three_far[26];
  assign far_fraction_in = (three_far[26:4] & {23{window[2]}}) | (three_far[25:3] & {23{window[1]}}) | (three_far[24:2] & {23{window[0]}});
  assign far_increment = (increment_high & {24{window[2]}}) | (increment_middle & {24{window[1]}}) | (increment_low & {24{window[0]}});
  assign far_guard = (three_far[3] && window[2]) || (three_far[2] && window[1]) || (three_far[1] && window[0]);
  assign far_sticky = (three_far[2:0] != 3'd0 && window[2]) || (three_far[1:0] != 2'd0 && window[1]) || (three_far[0] && window[0]);

  assign round_up = far_guard && (far_sticky || far_fraction_in[0]);
  assign carry = round_up && far_increment[23];
  assign far_fraction = round_up ? far_increment[22:0] : far_fraction_in;
  assign use_far = three_far[27:25] != 3'd0;

  always_comb begin
    if (three_far[27]) begin
      far_exponent = three_exponent + 8'd1 + {7'd0, carry};
      far_overflow = three_exponent_top || (three_exponent_next && carry);
      far_underflow = 1'b0;
    end else if (three_far[26]) begin
      far_exponent = three_exponent + {7'd0, carry};
      far_overflow = three_exponent_top && carry;
      far_underflow = 1'b0;
    end else begin
      far_exponent = three_exponent - 8'd1 + {7'd0, carry};
      far_overflow = 1'b0;
      far_underflow = three_exponent_one && !carry;
    end
  end

  assign near_exponent = {1'b0, three_exponent} - {4'd0, three_near_count};
  assign near_underflow = near_exponent[8] || near_exponent == 9'd0;

  // stage 4: select path, range, special values
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= three_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (three_nan) begin
      result <= pamlico_pkg::FP32_NAN;
    end else if (three_infinite) begin
      result <= {three_infinite_sign, 8'hFF, 23'd0};
    end else if (three_both_zero) begin
      result <= {three_zero_sign, 31'd0};
    end else if (use_far) begin
      if (far_overflow) begin
        result <= {three_sign, 8'hFF, 23'd0};
      end else if (far_underflow) begin
        result <= {three_sign, 31'd0};
      end else begin
        result <= {three_sign, far_exponent, far_fraction};
      end
    end else if (three_near_zero) begin
      result <= 32'd0;
    end else if (near_underflow) begin
      result <= {three_sign, 31'd0};
    end else begin
      result <= {three_sign, near_exponent[7:0], three_near};
    end
  end

endmodule
