module solve_sequencer
  import pamlico_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               start,
  output logic                               done,
  input  logic [31:0]                        ridge,
  input  logic [SUMS-1:0][31:0]              sums,
  output logic [COEFFICIENTS-1:0][31:0]      coefficients,
  output logic                               pivot_set
);

  // every step of the solve is a chain of a start value, one subtraction of a
  // product per term, and a store or a division
  // a term takes four cycles, with the multiplier operands selected in quarter 0
  // and issued in quarter 1, so that the product and the previous difference meet
  // at the adder in quarter 0 of the next term
  typedef enum logic [2:0] {
    KIND_WORK,
    KIND_PIVOT,
    KIND_LOWER,
    KIND_FORWARD,
    KIND_SCALE,
    KIND_BACK
  } kind_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_STEP,
    STATE_FINISH,
    STATE_DIVIDE
  } state_t;

  // index of L[row][column], row above column, packed row by row
  function automatic logic [4:0] lower_index(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] row_start;
    case (row)
      3'd2: row_start = 5'd1;
      3'd3: row_start = 5'd3;
      3'd4: row_start = 5'd6;
      3'd5: row_start = 5'd10;
      3'd6: row_start = 5'd15;
      3'd7: row_start = 5'd21;
      default: row_start = 5'd0;
    endcase
    return row_start + {2'd0, column};
  endfunction

  // index of A[row][column] in the upper triangle, row not above column
  function automatic logic [5:0] upper_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] row_start;
    case (row)
      3'd1: row_start = 6'd8;
      3'd2: row_start = 6'd15;
      3'd3: row_start = 6'd21;
      3'd4: row_start = 6'd26;
      3'd5: row_start = 6'd30;
      3'd6: row_start = 6'd33;
      3'd7: row_start = 6'd35;
      default: row_start = 6'd0;
    endcase
    return row_start + {3'd0, column} - {3'd0, row};
  endfunction

  // registers
  logic [31:0] ridge_held;
  logic [31:0] lower [28];
  logic [31:0] pivot [8];
  logic [31:0] coefficient [16];

  for (genvar c = 0; c < COEFFICIENTS; c++) begin : g_coefficients
    assign coefficients[c] = coefficient[c];
  end

  // chain position
  state_t state;
  kind_t kind;
  logic [2:0] column;
  logic [2:0] row;
  logic target;
  logic [2:0] step;
  logic [1:0] quarter;

  // chain shape
  logic [2:0] terms;
  logic [2:0] term;
  logic [2:0] x_row;
  logic [2:0] x_column;
  logic adds;

  always_comb begin
    case (kind)
      KIND_WORK: terms = column;
      KIND_PIVOT: terms = column;
      KIND_LOWER: terms = column;
      KIND_FORWARD: terms = row;
      KIND_BACK: terms = 3'd7 - row;
      default: terms = 3'd0;
    endcase
    term = kind == KIND_BACK ? row + 3'd1 + step : step;
    if (kind == KIND_BACK) begin
      x_row = term;
      x_column = row;
    end else if (kind == KIND_WORK || kind == KIND_PIVOT) begin
      x_row = column;
      x_column = term;
    end else begin
      x_row = row;
      x_column = term;
    end
    adds = terms != 3'd0 || kind == KIND_PIVOT;
  end

  // next chain
  kind_t next_kind;
  logic [2:0] next_column;
  logic [2:0] next_row;
  logic next_target;
  logic last_chain;

  always_comb begin
    next_kind = kind;
    next_column = column;
    next_row = row;
    next_target = target;
    last_chain = 1'b0;
    case (kind)
      KIND_WORK: begin
        next_kind = KIND_PIVOT;
      end
      KIND_PIVOT: begin
        if (column == 3'd7) begin
          next_kind = KIND_FORWARD;
          next_row = 3'd0;
        end else begin
          next_kind = KIND_LOWER;
          next_row = column + 3'd1;
        end
      end
      KIND_LOWER: begin
        if (row == 3'd7) begin
          next_kind = KIND_WORK;
          next_column = column + 3'd1;
        end else begin
          next_row = row + 3'd1;
        end
      end
      KIND_FORWARD: begin
        if (row == 3'd7) begin
          next_kind = KIND_SCALE;
          next_row = 3'd0;
        end else begin
          next_row = row + 3'd1;
        end
      end
      KIND_SCALE: begin
        if (row == 3'd7) begin
          next_kind = KIND_BACK;
        end else begin
          next_row = row + 3'd1;
        end
      end
      default: begin
        if (row != 3'd0) begin
          next_row = row - 3'd1;
        end else if (!target) begin
          next_kind = KIND_FORWARD;
          next_target = 1'b1;
        end else begin
          last_chain = 1'b1;
        end
      end
    endcase
  end

  // arithmetic units
  logic [31:0] start_value;
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic multiply_issue;
  logic product_valid;
  logic [31:0] product;
  logic add_issue;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic sum_valid;
  logic [31:0] difference;
  logic divide_issue;
  logic [31:0] divisor;
  logic quotient_valid;
  logic [31:0] quotient;
  logic [31:0] chain_result;

  fp32_mul u_multiply (
    .clk(clk),
    .rst(rst),
    .in_valid(multiply_issue),
    .a(operand_x),
    .b(operand_y),
    .out_valid(product_valid),
    .result(product)
  );

  fp32_add u_add (
    .clk(clk),
    .rst(rst),
    .in_valid(add_issue),
    .a(add_a),
    .b(add_b),
    .out_valid(sum_valid),
    .result(difference)
  );

  fp32_div u_divide (
    .clk(clk),
    .rst(rst),
    .in_valid(divide_issue),
    .a(chain_result),
    .b(divisor),
    .out_valid(quotient_valid),
    .result(quotient)
  );

  logic stepping;
  logic take_start;
  logic take_ridge;

  assign stepping = state == STATE_STEP && quarter == 2'd0;
  assign multiply_issue = state == STATE_STEP && quarter == 2'd1 && step < terms;
  assign add_issue = stepping && ((step == 3'd0 && kind == KIND_PIVOT) || (product_valid && kind != KIND_WORK));
  assign add_a = take_start ? start_value : difference;
  assign add_b = take_ridge ? ridge_held : {~product[31], product[30:0]};

  // adder operand selects, registered a cycle ahead to keep the control decode
  // off the path into the adder
  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      take_start <= 1'b1;
      take_ridge <= 1'b1;
    end else if (state == STATE_STEP && quarter == 2'd3) begin
      take_start <= step == 3'd0 && kind != KIND_PIVOT;
      take_ridge <= 1'b0;
    end
  end

  // a chain without additions ends with its start value
  assign chain_result = sum_valid ? difference : start_value;
  assign divide_issue = state == STATE_FINISH && (kind == KIND_LOWER || kind == KIND_SCALE);

  // pivot test: positive unless zero, negative or NaN
  logic positive;

  assign positive = !chain_result[31] && chain_result[30:23] != 8'd0 && !(chain_result[30:23] == 8'hFF && chain_result[22:0] != 23'd0);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      done <= 1'b0;
      pivot_set <= 1'b0;
    end else begin
      done <= 1'b0;
      pivot_set <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          if (adds) begin
            state <= STATE_STEP;
          end else begin
            state <= STATE_FINISH;
          end
        end
        STATE_STEP: begin
          if (quarter == 2'd3 && step == terms) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          pivot_set <= kind == KIND_PIVOT && !positive;
          if (kind == KIND_LOWER || kind == KIND_SCALE) begin
            state <= STATE_DIVIDE;
          end else if (last_chain) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end else begin
            state <= STATE_SETUP;
          end
        end
        default: begin
          if (quotient_valid) begin
            state <= STATE_SETUP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      kind <= KIND_PIVOT;
      column <= 3'd0;
      row <= 3'd0;
      target <= 1'b0;
    end else if ((state == STATE_FINISH && !divide_issue) || (state == STATE_DIVIDE && quotient_valid)) begin
      kind <= next_kind;
      column <= next_column;
      row <= next_row;
      target <= next_target;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      step <= 3'd0;
      quarter <= 2'd0;
    end else if (state == STATE_STEP) begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        step <= step + 3'd1;
      end
    end
  end

  // shared read ports: coefficients for a start value or a term, pivots for a term or a divisor
  logic [3:0] coefficient_read;
  logic [2:0] pivot_read;
  logic [31:0] coefficient_value;
  logic [31:0] pivot_value;

  assign coefficient_read = state == STATE_SETUP ? {target, row} : {target, term};
  assign coefficient_value = coefficient[coefficient_read];
  assign pivot_read = state == STATE_STEP ? term : (kind == KIND_LOWER ? column : row);
  assign pivot_value = pivot[pivot_read];

  // the divisor is read at the start of the chain, so no select sits in front of the divider
  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      divisor <= pivot_value;
    end
  end

  // start value of the chain
  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      case (kind)
        KIND_PIVOT: start_value <= sums[upper_index(column, column)];
        KIND_LOWER: start_value <= sums[upper_index(column, row)];
        KIND_FORWARD: start_value <= sums[6'd36 + {2'd0, target, row}];
        default: start_value <= coefficient_value;
      endcase
    end
  end

  // multiplier operands of the next term
  always_ff @(posedge clk) begin
    if (stepping && step < terms) begin
      operand_x <= lower[lower_index(x_row, x_column)];
      operand_y <= kind == KIND_WORK ? pivot_value : coefficient_value;
    end
  end

  // coefficient writes: work products during the factorization, then z, w and x in place
  logic coefficient_write;
  logic [3:0] coefficient_index;
  logic [31:0] coefficient_data;

  always_comb begin
    coefficient_write = 1'b0;
    coefficient_index = {target, row};
    coefficient_data = chain_result;
    if (stepping && product_valid && kind == KIND_WORK) begin
      coefficient_write = 1'b1;
      coefficient_index = {1'b0, step - 3'd1};
      coefficient_data = product;
    end else if (state == STATE_FINISH && (kind == KIND_FORWARD || kind == KIND_BACK)) begin
      coefficient_write = 1'b1;
    end else if (state == STATE_DIVIDE && quotient_valid && kind == KIND_SCALE) begin
      coefficient_write = 1'b1;
      coefficient_data = quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      ridge_held <= ridge;
    end
    if (state == STATE_FINISH && kind == KIND_PIVOT) begin
      pivot[column] <= chain_result;
    end
    if (state == STATE_DIVIDE && quotient_valid && kind == KIND_LOWER) begin
      lower[lower_index(row, column)] <= quotient;
    end
    if (coefficient_write) begin
      coefficient[coefficient_index] <= coefficient_data;
    end
  end

endmodule
