module mean_unit
  import pamlico_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                start,
  output logic                                done,
  output logic [BANKS-1:0][ACCESS_BITS-1:0]   access,
  input  logic [BANKS-1:0]                    response_valid,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]     response_data
);

  localparam int SLOT = 28;
  localparam int CELLS = 512;

  // reads of a cell are decided in phases 0 to 2 and answered in phases 6 to 8,
  // where they load the dividers, which step through phases 9 to 27 and 0 to 4 of
  // the next slot (the 22-bit SDR ones from phase 11)
  // phases 5 to 8 of that slot write the means back while the sums of the next
  // cell load behind them
  localparam int LOAD_FIRST = 6;
  localparam int WRITE_FIRST = 5;
  localparam int COMMIT_PHASE = 8;
  localparam int DONE_PHASE = 9;

  // schedule
  logic running;
  logic [4:0] phase;
  logic [9:0] slot;
  logic reading;
  logic writing;
  logic last_slot;

  assign reading = running && !slot[9];
  assign writing = running && slot != 10'd0;
  assign last_slot = slot == 10'(CELLS);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= 5'd0;
      slot <= 10'd0;
      done <= 1'b0;
    end else begin
      done <= running && last_slot && phase == 5'(DONE_PHASE);
      if (start) begin
        running <= 1'b1;
        phase <= 5'd0;
        slot <= 10'd0;
      end else if (running) begin
        if (last_slot && phase == 5'(DONE_PHASE)) begin
          running <= 1'b0;
        end
        if (phase == 5'(SLOT - 1)) begin
          phase <= 5'd0;
          slot <= slot + 10'd1;
        end else begin
          phase <= phase + 5'd1;
        end
      end
    end
  end

  // cells in lattice order
  logic [2:0] cell_y;
  logic [2:0] cell_cb;
  logic [2:0] cell_cr;
  logic [2:0] read_bank;
  logic [5:0] read_row;
  logic [2:0] write_bank;
  logic [5:0] write_row;

  assign cell_y = slot[8:6];
  assign cell_cb = slot[5:3];
  assign cell_cr = slot[2:0];
  assign read_bank = cell_y + cell_cb + 3'(3 * cell_cr);
  assign read_row = {cell_cb, cell_cr};

  always_ff @(posedge clk) begin
    if (phase == 5'(SLOT - 1)) begin
      write_bank <= read_bank;
      write_row <= read_row;
    end
  end

  // response beat from whichever bank answered
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    beat = '0;
    for (int b = 0; b < BANKS; b++) begin
      beat = beat | (response_data[b] & {BEAT_BITS{response_valid[b]}});
    end
  end

  // divider loads, one beat a phase, and steps, decoded a phase ahead because
  // each strobe fans out to every bit of the dividers
  logic [4:0] next_phase;
  logic load_0;
  logic load_1;
  logic load_2;
  logic step;
  logic step_sdr;

  assign next_phase = phase == 5'(SLOT - 1) ? 5'd0 : phase + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_0 <= 1'b0;
      load_1 <= 1'b0;
      load_2 <= 1'b0;
      step <= 1'b0;
      step_sdr <= 1'b0;
    end else begin
      load_0 <= reading && next_phase == 5'(LOAD_FIRST);
      load_1 <= reading && next_phase == 5'(LOAD_FIRST + 1);
      load_2 <= reading && next_phase == 5'(LOAD_FIRST + 2);
      step <= running && (next_phase < 5'(WRITE_FIRST) || next_phase > 5'(COMMIT_PHASE));
      step_sdr <= running && (next_phase < 5'(WRITE_FIRST) || next_phase > 5'(COMMIT_PHASE + 2));
    end
  end

  logic [COUNT_BITS-1:0] count;
  logic occupied;

  always_ff @(posedge clk) begin
    if (load_0) begin
      count <= beat[22:0];
    end
    if (phase == 5'(DONE_PHASE)) begin
      occupied <= count != '0;
    end
  end

  // dividers, one per channel
  logic [32:0] y_value;
  logic [32:0] y_mask;
  logic [32:0] cb_value;
  logic [32:0] cb_mask;
  logic [32:0] cr_value;
  logic [32:0] cr_mask;
  logic [34:0] hcb_value;
  logic [34:0] hcb_mask;
  logic [34:0] hcr_value;
  logic [34:0] hcr_mask;

  assign y_value = beat[55:23];
  assign y_mask = {33{load_0}};
  assign cb_value = load_0 ? {25'd0, beat[63:56]} : {beat[24:0], 8'd0};
  assign cb_mask = {{25{load_1}}, {8{load_0}}};
  assign cr_value = beat[57:25];
  assign cr_mask = {33{load_1}};
  assign hcb_value = load_1 ? {29'd0, beat[63:58]} : {beat[28:0], 6'd0};
  assign hcb_mask = {{29{load_2}}, {6{load_1}}};
  assign hcr_value = beat[63:29];
  assign hcr_mask = {35{load_2}};

  logic [21:0] y_mean;
  logic [21:0] cb_mean;
  logic [21:0] cr_mean;
  logic [23:0] hcb_mean;
  logic [23:0] hcr_mean;

  mean_divider #(.SUM_BITS(SDR_SUM_BITS), .QUOTIENT_BITS(22)) u_y (
    .clk(clk), .load_value(y_value), .load_mask(y_mask), .step(step_sdr), .divisor(count), .quotient(y_mean)
  );

  mean_divider #(.SUM_BITS(SDR_SUM_BITS), .QUOTIENT_BITS(22)) u_cb (
    .clk(clk), .load_value(cb_value), .load_mask(cb_mask), .step(step_sdr), .divisor(count), .quotient(cb_mean)
  );

  mean_divider #(.SUM_BITS(SDR_SUM_BITS), .QUOTIENT_BITS(22)) u_cr (
    .clk(clk), .load_value(cr_value), .load_mask(cr_mask), .step(step_sdr), .divisor(count), .quotient(cr_mean)
  );

  mean_divider #(.SUM_BITS(HDR_SUM_BITS), .QUOTIENT_BITS(24)) u_hcb (
    .clk(clk), .load_value(hcb_value), .load_mask(hcb_mask), .step(step), .divisor(count), .quotient(hcb_mean)
  );

  mean_divider #(.SUM_BITS(HDR_SUM_BITS), .QUOTIENT_BITS(24)) u_hcr (
    .clk(clk), .load_value(hcr_value), .load_mask(hcr_mask), .step(step), .divisor(count), .quotient(hcr_mean)
  );

  // mean layout beats, zero means for a cell without samples
  logic [BEAT_BITS-1:0] write_beat_0;
  logic [BEAT_BITS-1:0] write_beat_1;
  logic [BEAT_BITS-1:0] write_beat_2;

  assign write_beat_0 = {14'd0, 1'b0, occupied, hcr_mean & {24{occupied}}, hcb_mean & {24{occupied}}};
  assign write_beat_1 = {20'd0, cb_mean & {22{occupied}}, y_mean & {22{occupied}}};
  assign write_beat_2 = {42'd0, cr_mean & {22{occupied}}};

  // command register shared by all banks
  logic [BANKS-1:0] command_bank;
  logic [1:0] command_op;
  logic [ROW_BITS-1:0] command_row;
  logic [1:0] command_beat;
  logic [BEAT_BITS-1:0] command_data;

  // only the bank valids need a reset, the fields clear in the first idle cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      command_bank <= '0;
    end else if (reading && phase < 5'd3) begin
      command_bank <= BANKS'(1) << read_bank;
    end else if (writing && phase >= 5'(WRITE_FIRST) && phase <= 5'(COMMIT_PHASE)) begin
      command_bank <= BANKS'(1) << write_bank;
    end else begin
      command_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reading && phase < 5'd3) begin
      command_op <= ACCESS_READ;
      command_row <= read_row;
      command_beat <= phase[1:0];
      command_data <= '0;
    end else if (writing && phase >= 5'(WRITE_FIRST) && phase <= 5'(COMMIT_PHASE)) begin
      command_op <= phase == 5'(COMMIT_PHASE) ? ACCESS_COMMIT : ACCESS_WRITE;
      command_row <= write_row;
      command_beat <= 2'(phase - 5'(WRITE_FIRST));
      case (phase)
        5'(WRITE_FIRST): command_data <= write_beat_0;
        5'(WRITE_FIRST + 1): command_data <= write_beat_1;
        5'(WRITE_FIRST + 2): command_data <= write_beat_2;
        default: command_data <= '0;
      endcase
    end else begin
      command_op <= ACCESS_READ;
      command_row <= '0;
      command_beat <= '0;
      command_data <= '0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_access
    assign access[b] = {command_bank[b], command_op, command_row, command_beat, command_data};
  end

endmodule
