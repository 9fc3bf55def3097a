module fp32_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int WIDTH = 48;
  localparam int DIGITS = 13;
  localparam int LEVELS = 5;

  function automatic int rows_at(input int level);
    int rows;
    rows = DIGITS + 1;
    for (int l = 0; l < level; l++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  // each radix-4 row is kept to 26 bits by folding its sign extension into one
  // constant, so a row of sign s reads {~s, bits} and the constant takes 2^25 off
  // at the weight of every row
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (25 + 2 * i < WIDTH) begin
        total = total + (WIDTH'(1) << (25 + 2 * i));
      end
    end
    return -total;
  endfunction

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinite = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // radix-4 partial products and carry-save tree
  logic [WIDTH-1:0] partial_rows [DIGITS + 1];
  logic [2*DIGITS:0] multiplier_bits;
  logic [DIGITS-1:0] negative;

  assign multiplier_bits = {2'b00, b_mantissa, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [2:0] code;
    logic single;
    logic double;
    logic [24:0] magnitude;
    logic [25:0] partial;

    assign code = multiplier_bits[2*i+2:2*i];
    assign single = code[1] ^ code[0];
    assign double = (code[2] && !code[1] && !code[0]) || (!code[2] && code[1] && code[0]);
    assign negative[i] = code[2] && !(code[1] && code[0]);
    assign magnitude = ({1'b0, a_mantissa} & {25{single}}) | ({a_mantissa, 1'b0} & {25{double}});
    assign partial = {~negative[i], magnitude ^ {25{negative[i]}}};

    // the +1 of a negative row sits in the free low bits of the next row
    if (i == 0) begin : g_first
      assign partial_rows[i] = WIDTH'(partial);
    end else begin : g_next
      assign partial_rows[i] = WIDTH'({partial, 1'b0, negative[i-1]} << (2 * i - 2));
    end
  end

  assign partial_rows[DIGITS] = sign_correction();

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_at(l);
    localparam int OUT_ROWS = rows_at(l + 1);
    localparam int GROUPS = IN_ROWS / 3;

    logic [WIDTH-1:0] in_rows [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (l == 0) begin : g_source
      assign in_rows = partial_rows;
    end else begin : g_source
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = in_rows[3 * g];
      assign y = in_rows[3 * g + 1];
      assign z = in_rows[3 * g + 2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign out_rows[2 * g] = x ^ y ^ z;
      assign out_rows[2 * g + 1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
      assign out_rows[2 * GROUPS + r] = in_rows[3 * GROUPS + r];
    end
  end

  // stage 1: exponent sum, classes, three carry-save rows
  logic one_valid;
  logic one_sign;
  logic one_nan;
  logic one_infinite;
  logic one_zero;
  logic signed [9:0] one_exponent;
  logic [WIDTH-1:0] one_rows [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    one_sign <= a[31] ^ b[31];
    one_nan <= a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite);
    one_infinite <= a_infinite || b_infinite;
    one_zero <= a_zero || b_zero;
    one_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    for (int r = 0; r < 3; r++) begin
      one_rows[r] <= g_level[LEVELS-1].out_rows[r];
    end
  end

  // stage 2: last compression, carry-propagate add, range flags for each exponent increment
  logic [WIDTH-1:0] last_sum;
  logic [WIDTH-2:0] last_majority;
  logic [WIDTH-1:0] product;

  assign last_sum = one_rows[0] ^ one_rows[1] ^ one_rows[2];
  assign last_majority = (one_rows[0][WIDTH-2:0] & one_rows[1][WIDTH-2:0]) | (one_rows[0][WIDTH-2:0] & one_rows[2][WIDTH-2:0]) | (one_rows[1][WIDTH-2:0] & one_rows[2][WIDTH-2:0]);
  assign product = last_sum + {last_majority, 1'b0};

  logic two_valid;
  logic two_sign;
  logic two_nan;
  logic two_infinite;
  logic two_zero;
  logic [7:0] two_exponent;
  logic [2:0] two_high;
  logic [2:0] two_low;
  logic [25:0] two_product;
  logic two_sticky;

  always_ff @(posedge clk) begin
    if (rst) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    two_sign <= one_sign;
    two_nan <= one_nan;
    two_infinite <= one_infinite;
    two_zero <= one_zero;
    two_exponent <= one_exponent[7:0];
    two_high <= {one_exponent >= 10'sd253, one_exponent >= 10'sd254, one_exponent >= 10'sd255};
    two_low <= {one_exponent <= -10'sd2, one_exponent <= -10'sd1, one_exponent <= 10'sd0};
    two_product <= product[47:22];
    two_sticky <= product[21:0] != 22'd0;
  end

  // stage 3: normalize, round to nearest even, range, special values
  logic [22:0] fraction;
  logic guard;
  logic sticky;
  logic round_up;
  logic [23:0] rounded;
  logic [1:0] increment;
  logic [7:0] final_exponent;

  always_comb begin
    if (two_product[25]) begin
      fraction = two_product[24:2];
      guard = two_product[1];
      sticky = two_product[0] || two_sticky;
    end else begin
      fraction = two_product[23:1];
      guard = two_product[0];
      sticky = two_sticky;
    end
  end

  // the hidden bit is always set, so a carry out of the fraction is a carry out of the mantissa
  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign increment = {1'b0, two_product[25]} + {1'b0, rounded[23]};
  assign final_exponent = two_exponent + {6'd0, increment};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= two_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (two_nan) begin
      result <= pamlico_pkg::FP32_NAN;
    end else if (two_infinite || two_high[increment]) begin
      result <= {two_sign, 8'hFF, 23'd0};
    end else if (two_zero || two_low[increment]) begin
      result <= {two_sign, 31'd0};
    end else begin
      result <= {two_sign, final_exponent, rounded[22:0]};
    end
  end

endmodule
