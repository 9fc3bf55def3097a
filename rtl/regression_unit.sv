module regression_unit
  import pamlico_pkg::*;
#(
  parameter int PRODUCTS = 7
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                start,
  output logic                                done,
  output logic [BANKS-1:0][ACCESS_BITS-1:0]   access,
  input  logic [BANKS-1:0]                    response_valid,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]     response_data,
  output logic [SUMS-1:0][31:0]               sums
);

  localparam int CELLS = 512;
  localparam int SLOT = (SUMS + PRODUCTS - 1) / PRODUCTS;
  localparam logic [31:0] ONE = 32'h3F800000;

  // offsets in cycles from the first read decision of a cell
  localparam int READ_LAST = 2;
  localparam int LOAD_SDR_FIRST = 6;
  localparam int FEATURE_ISSUE = 7;
  localparam int MIDDLE_LOAD = 10;
  localparam int FEATURE_LOAD = 13;
  localparam int OPERAND_SELECT = 14;
  localparam int ACCUMULATOR_READ = 17;
  localparam int ADD_ISSUE = 18;
  localparam int WRITE_BACK = 22;
  localparam int DONE_SLOT = CELLS + (WRITE_BACK - 1) / SLOT;
  localparam int DONE_PHASE = (WRITE_BACK - 1) % SLOT;

  // an accumulator's next addition comes one slot after the previous one, so the
  // adder result is bypassed where the slot is as short as the adder or one longer
  localparam bit BYPASS_AT_ISSUE = SLOT == WRITE_BACK - ADD_ISSUE;
  localparam bit BYPASS_AT_READ = SLOT == WRITE_BACK - ACCUMULATOR_READ;

  function automatic logic [3:0] phase_of(input int offset);
    return 4'(offset % SLOT);
  endfunction

  function automatic logic [3:0] index_start(input int offset);
    return 4'((SLOT - offset % SLOT) % SLOT);
  endfunction

  // feature pair of each product: A upper triangle row by row, then B[0], B[1]
  function automatic int first_feature(input int product);
    int row;
    int remaining;
    if (product >= 36) begin
      return (product - 36) % 8;
    end
    row = 0;
    remaining = product;
    while (remaining >= 8 - row) begin
      remaining -= 8 - row;
      row++;
    end
    return row;
  endfunction

  function automatic int second_feature(input int product);
    int row;
    int remaining;
    if (product >= 36) begin
      return 8 + (product - 36) / 8;
    end
    row = 0;
    remaining = product;
    while (remaining >= 8 - row) begin
      remaining -= 8 - row;
      row++;
    end
    return row + remaining;
  endfunction

  // mean times 2^-24 as FP32, exact
  function automatic logic [31:0] to_float(input logic [23:0] mean);
    logic [23:0] value;
    logic [4:0] zeros;
    value = mean;
    zeros = 5'd0;
    if (value[23:8] == 16'd0) begin
      value = value << 16;
      zeros[4] = 1'b1;
    end
    if (value[23:16] == 8'd0) begin
      value = value << 8;
      zeros[3] = 1'b1;
    end
    if (value[23:20] == 4'd0) begin
      value = value << 4;
      zeros[2] = 1'b1;
    end
    if (value[23:22] == 2'd0) begin
      value = value << 2;
      zeros[1] = 1'b1;
    end
    if (!value[23]) begin
      value = value << 1;
      zeros[0] = 1'b1;
    end
    if (mean == 24'd0) begin
      return 32'd0;
    end
    return {1'b0, 8'd126 - {3'd0, zeros}, value[22:0]};
  endfunction

  // schedule
  logic running;
  logic [3:0] phase;
  logic [9:0] slot;
  logic reading;

  assign reading = running && !slot[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= 4'd0;
      slot <= 10'd0;
      done <= 1'b0;
    end else begin
      done <= running && slot == 10'(DONE_SLOT) && phase == 4'(DONE_PHASE);
      if (start) begin
        running <= 1'b1;
        phase <= 4'd0;
        slot <= 10'd0;
      end else if (running) begin
        if (slot == 10'(DONE_SLOT) && phase == 4'(DONE_PHASE)) begin
          running <= 1'b0;
        end
        if (phase == 4'(SLOT - 1)) begin
          phase <= 4'd0;
          slot <= slot + 10'd1;
        end else begin
          phase <= phase + 4'd1;
        end
      end
    end
  end

  // product index counters, each trailing the slot phase by its own offset
  logic [3:0] select_index;
  logic [3:0] read_index;
  logic [3:0] add_index;
  logic [3:0] write_index;

  always_ff @(posedge clk) begin
    if (start) begin
      select_index <= index_start(OPERAND_SELECT);
      read_index <= index_start(ACCUMULATOR_READ);
      add_index <= index_start(ADD_ISSUE);
      write_index <= index_start(WRITE_BACK);
    end else if (running) begin
      select_index <= select_index == 4'(SLOT - 1) ? 4'd0 : select_index + 4'd1;
      read_index <= read_index == 4'(SLOT - 1) ? 4'd0 : read_index + 4'd1;
      add_index <= add_index == 4'(SLOT - 1) ? 4'd0 : add_index + 4'd1;
      write_index <= write_index == 4'(SLOT - 1) ? 4'd0 : write_index + 4'd1;
    end
  end

  // reads of beats 1, 2, 0 so that the HDR means and the occupied flag come last
  logic [2:0] cell_y;
  logic [2:0] cell_cb;
  logic [2:0] cell_cr;
  logic [BANKS-1:0] command_bank;
  logic [ROW_BITS-1:0] command_row;
  logic [1:0] command_beat;

  assign cell_y = slot[8:6];
  assign cell_cb = slot[5:3];
  assign cell_cr = slot[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_bank <= '0;
    end else if (reading && phase <= 4'(READ_LAST)) begin
      command_bank <= BANKS'(1) << (cell_y + cell_cb + 3'(3 * cell_cr));
    end else begin
      command_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reading && phase <= 4'(READ_LAST)) begin
      command_row <= {cell_cb, cell_cr};
      command_beat <= phase == 4'(READ_LAST) ? 2'd0 : 2'(phase + 4'd1);
    end else begin
      command_row <= '0;
      command_beat <= '0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_access
    assign access[b] = {command_bank[b], ACCESS_READ, command_row, command_beat, 64'd0};
  end

  // response beat from whichever bank answered
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    beat = '0;
    for (int b = 0; b < BANKS; b++) begin
      beat = beat | (response_data[b] & {BEAT_BITS{response_valid[b]}});
    end
  end

  // stage registers: SDR features as FP32, HDR means raw
  logic [31:0] stage_y;
  logic [31:0] stage_cb;
  logic [31:0] stage_cr;
  logic [23:0] stage_hcb;
  logic [23:0] stage_hcr;
  logic stage_occupied;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_occupied <= 1'b0;
    end else if (running && phase == phase_of(LOAD_SDR_FIRST + 2)) begin
      stage_occupied <= beat[48];
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase == phase_of(LOAD_SDR_FIRST)) begin
      stage_y <= to_float({beat[21:0], 2'b00});
      stage_cb <= to_float({beat[43:22], 2'b00});
    end
    if (running && phase == phase_of(LOAD_SDR_FIRST + 1)) begin
      stage_cr <= to_float({beat[21:0], 2'b00});
    end
    if (running && phase == phase_of(LOAD_SDR_FIRST + 2)) begin
      stage_hcb <= beat[23:0];
      stage_hcr <= beat[47:24];
    end
  end

  // feature products y*cb, y*cr, cb*cr, (y*cb)*cr on one multiplier
  logic [3:0] feature_issue;
  logic [31:0] feature_a;
  logic [31:0] feature_b;
  logic feature_valid;
  logic [31:0] feature_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      feature_issue <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        feature_issue[f] <= running && phase == phase_of(FEATURE_ISSUE + f - 1);
      end
    end
  end

  // both operands have registers of their own, y then cb on one side and cb then
  // cr on the recoded side, so that only the last product passes a select
  logic [31:0] multiplicand;

  always_ff @(posedge clk) begin
    if (running && phase == phase_of(LOAD_SDR_FIRST)) begin
      multiplicand <= to_float({beat[21:0], 2'b00});
      feature_b <= to_float({beat[43:22], 2'b00});
    end
    if (running && phase == phase_of(LOAD_SDR_FIRST + 1)) begin
      feature_b <= to_float({beat[21:0], 2'b00});
    end
    if (running && phase == phase_of(FEATURE_ISSUE + 1)) begin
      multiplicand <= stage_cb;
    end
  end

  assign feature_a = feature_issue[3] ? feature_product : multiplicand;

  fp32_mul u_feature (
    .clk(clk),
    .rst(rst),
    .in_valid(feature_issue != 4'd0),
    .a(feature_a),
    .b(feature_b),
    .out_valid(feature_valid),
    .result(feature_product)
  );

  // middle registers hold a cell while the next one fills the stage registers
  logic [31:0] middle_y;
  logic [31:0] middle_cb;
  logic [31:0] middle_cr;
  logic [23:0] middle_hcb;
  logic [23:0] middle_hcr;
  logic middle_occupied;
  logic [31:0] middle_y_cb;
  logic [31:0] middle_y_cr;
  logic [31:0] middle_cb_cr;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      middle_occupied <= 1'b0;
    end else if (running && phase == phase_of(MIDDLE_LOAD)) begin
      middle_occupied <= stage_occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase == phase_of(MIDDLE_LOAD)) begin
      middle_y <= stage_y;
      middle_cb <= stage_cb;
      middle_cr <= stage_cr;
      middle_hcb <= stage_hcb;
      middle_hcr <= stage_hcr;
    end
    if (feature_valid && phase == phase_of(MIDDLE_LOAD)) begin
      middle_y_cb <= feature_product;
    end
    if (feature_valid && phase == phase_of(MIDDLE_LOAD + 1)) begin
      middle_y_cr <= feature_product;
    end
    if (feature_valid && phase == phase_of(MIDDLE_LOAD + 2)) begin
      middle_cb_cr <= feature_product;
    end
  end

  // features of the cell in its product slot: 1, y, cb, cr, y*cb, y*cr, cb*cr, y*cb*cr, then t0, t1
  logic [31:0] feature [10];
  logic [31:0] feature_held [1:9];
  logic feature_occupied;

  always_comb begin
    feature[0] = ONE;
    for (int f = 1; f < 10; f++) begin
      feature[f] = feature_held[f];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      feature_occupied <= 1'b0;
    end else if (running && phase == phase_of(FEATURE_LOAD)) begin
      feature_occupied <= middle_occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase == phase_of(FEATURE_LOAD)) begin
      feature_held[1] <= middle_y;
      feature_held[2] <= middle_cb;
      feature_held[3] <= middle_cr;
      feature_held[4] <= middle_y_cb;
      feature_held[5] <= middle_y_cr;
      feature_held[6] <= middle_cb_cr;
      feature_held[7] <= feature_product;
      feature_held[8] <= to_float(middle_hcb);
      feature_held[9] <= to_float(middle_hcr);
    end
  end

  // products and accumulation, lane m serving products m, m + P, m + 2P and so on
  logic [31:0] accumulator [SUMS];
  logic [PRODUCTS-1:0] sum_valid;
  logic [PRODUCTS-1:0][31:0] sum_result;

  for (genvar m = 0; m < PRODUCTS; m++) begin : g_lane
    localparam int LANE_SUMS = (SUMS - m + PRODUCTS - 1) / PRODUCTS;

    logic operand_valid;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [LANE_SUMS-1:0][31:0] first_choice;
    logic [LANE_SUMS-1:0][31:0] second_choice;
    logic [31:0] first_next;
    logic [31:0] second_next;
    logic product_valid;
    logic [31:0] product;
    logic [31:0] accumulator_read;
    logic [31:0] running_sum;
    logic [31:0] addend;

    for (genvar c = 0; c < LANE_SUMS; c++) begin : g_choice
      assign first_choice[c] = feature[first_feature(c * PRODUCTS + m)];
      assign second_choice[c] = feature[second_feature(c * PRODUCTS + m)];
    end

    always_comb begin
      first_next = '0;
      second_next = '0;
      for (int c = 0; c < LANE_SUMS; c++) begin
        if (select_index == 4'(c)) begin
          first_next = first_choice[c];
          second_next = second_choice[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= feature_occupied && select_index < 4'(LANE_SUMS);
      end
    end

    always_ff @(posedge clk) begin
      operand_a <= first_next;
      operand_b <= second_next;
    end

    fp32_mul u_multiply (
      .clk(clk),
      .rst(rst),
      .in_valid(operand_valid),
      .a(operand_a),
      .b(operand_b),
      .out_valid(product_valid),
      .result(product)
    );

    // accumulator operand, read a cycle ahead of the addition
    always_ff @(posedge clk) begin
      if (BYPASS_AT_READ && sum_valid[m]) begin
        running_sum <= sum_result[m];
      end else begin
        running_sum <= accumulator_read;
      end
    end

    always_comb begin
      accumulator_read = '0;
      for (int c = 0; c < LANE_SUMS; c++) begin
        if (read_index == 4'(c)) begin
          accumulator_read = accumulator[c * PRODUCTS + m];
        end
      end
    end

    assign addend = BYPASS_AT_ISSUE && sum_valid[m] ? sum_result[m] : running_sum;

    fp32_add u_add (
      .clk(clk),
      .rst(rst),
      .in_valid(product_valid),
      .a(addend),
      .b(product),
      .out_valid(sum_valid[m]),
      .result(sum_result[m])
    );
  end

  // accumulators start at +0 and take each lane's sums in turn
  always_ff @(posedge clk) begin
    for (int k = 0; k < SUMS; k++) begin
      if (start) begin
        accumulator[k] <= 32'd0;
      end else if (sum_valid[k % PRODUCTS] && write_index == 4'(k / PRODUCTS)) begin
        accumulator[k] <= sum_result[k % PRODUCTS];
      end
    end
  end

  for (genvar k = 0; k < SUMS; k++) begin : g_sums
    assign sums[k] = accumulator[k];
  end

endmodule
