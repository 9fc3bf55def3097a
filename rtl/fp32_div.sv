module fp32_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int QUOTIENT_BITS = 26;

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

  // iteration control
  logic [4:0] step;
  logic iterating;
  logic rounding;
  logic busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      iterating <= 1'b0;
      rounding <= 1'b0;
      step <= 5'd0;
    end else begin
      rounding <= iterating && step == 5'(QUOTIENT_BITS - 1);
      if (in_valid && !busy) begin
        iterating <= 1'b1;
        step <= 5'd0;
      end else if (iterating) begin
        iterating <= step != 5'(QUOTIENT_BITS - 1);
        step <= step + 5'd1;
      end
    end
  end

  assign busy = iterating || rounding;

  // operands, classes and the partial remainder
  logic sign;
  logic nan;
  logic infinite;
  logic zero;
  logic signed [9:0] exponent;
  logic [23:0] divisor;
  logic [24:0] remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [23:0] difference;
  logic quotient_bit;

  assign quotient_bit = remainder >= {1'b0, divisor};
  assign difference = remainder[23:0] - divisor;

  always_ff @(posedge clk) begin
    if (in_valid && !busy) begin
      sign <= a[31] ^ b[31];
      nan <= a_nan || b_nan || (a_zero && b_zero) || (a_infinite && b_infinite);
      infinite <= a_infinite || b_zero;
      zero <= a_zero || b_infinite;
      exponent <= {2'b00, a[30:23]} - {2'b00, b[30:23]} + 10'd127;
      divisor <= {1'b1, b[22:0]};
      remainder <= {2'b01, a[22:0]};
    end else if (iterating) begin
      remainder <= quotient_bit ? {difference, 1'b0} : {remainder[23:0], 1'b0};
      quotient <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
    end
  end

  // round to nearest even, range, special values
  logic [22:0] fraction;
  logic guard;
  logic sticky;
  logic signed [9:0] normal_exponent;
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] final_exponent;

  always_comb begin
    if (quotient[25]) begin
      fraction = quotient[24:2];
      guard = quotient[1];
      sticky = quotient[0] || remainder != 25'd0;
      normal_exponent = exponent;
    end else begin
      fraction = quotient[23:1];
      guard = quotient[0];
      sticky = remainder != 25'd0;
      normal_exponent = exponent - 10'sd1;
    end
  end

  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign final_exponent = normal_exponent + {9'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rounding;
    end
  end

  always_ff @(posedge clk) begin
    if (rounding) begin
      if (nan) begin
        result <= pamlico_pkg::FP32_NAN;
      end else if (infinite || final_exponent >= 10'sd255) begin
        result <= {sign, 8'hFF, 23'd0};
      end else if (zero || final_exponent <= 10'sd0) begin
        result <= {sign, 31'd0};
      end else begin
        result <= {sign, final_exponent[7:0], rounded[22:0]};
      end
    end
  end

endmodule
