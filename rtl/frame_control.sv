module frame_control
  import pamlico_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // register file
  input  logic edges_ready,
  output logic end_of_frame,
  output logic ingest_open,
  output logic frame_done,

  // ingest and crossbar
  output logic frame_start,
  input  logic last_issued,
  input  logic crossbar_busy,
  input  logic [BANKS-1:0] update_valid,

  // end-of-frame units
  output logic mean_start,
  input  logic mean_done,
  output logic regression_start,
  input  logic regression_done,
  output logic solve_start,
  input  logic solve_done,
  output logic padding_start,
  input  logic padding_done,
  output logic output_start,
  input  logic output_done,
  input  logic [BANKS-1:0][ACCESS_BITS-1:0] mean_access,
  input  logic [BANKS-1:0][ACCESS_BITS-1:0] regression_access,
  input  logic [BANKS-1:0][ACCESS_BITS-1:0] padding_access,
  input  logic [BANKS-1:0][ACCESS_BITS-1:0] output_access,
  output logic [BANKS-1:0] unit_response_valid,
  output logic [BANKS-1:0][BEAT_BITS-1:0] unit_response_data,

  // banks
  output logic [BANKS-1:0][ACCESS_BITS-1:0] bank_access,
  input  logic [BANKS-1:0] bank_response_valid,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] bank_response_data,
  input  logic [BANKS-1:0] bank_busy,

  // clock gate enables
  output logic ingest_clock_enable,
  output logic end_of_frame_clock_enable,
  output logic [BANKS-1:0] bank_clock_enable
);

  typedef enum logic [3:0] {
    PHASE_CLEAR,
    PHASE_WAIT,
    PHASE_INGEST,
    PHASE_DRAIN,
    PHASE_MEAN,
    PHASE_REGRESS,
    PHASE_SOLVE,
    PHASE_PAD,
    PHASE_OUTPUT
  } phase_t;

  localparam int DRAIN_CYCLES = 3;

  phase_t phase;
  logic [ROW_BITS-1:0] clear_row;
  logic [1:0] drain_count;
  logic opening;
  logic reopen;
  logic [BANKS-1:0][ACCESS_BITS-1:0] selected_access;
  logic [BANKS-1:0] access_valid;
  logic [BANKS-1:0][ACCESS_BITS-2:0] access_command;

  // the ingest reopens in the cycle after the last result beat is taken,
  // which keeps the result_ready pin out of the ingest's enables.
  assign frame_start = opening || reopen;

  // phase sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_CLEAR;
      clear_row <= '0;
      drain_count <= '0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          clear_row <= clear_row + 1'b1;
          if (clear_row == ROW_BITS'(ROWS - 1)) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (edges_ready) begin
            phase <= PHASE_INGEST;
          end
        end
        PHASE_INGEST: begin
          drain_count <= '0;
          if (last_issued) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 2'(DRAIN_CYCLES - 1)) begin
            phase <= PHASE_MEAN;
          end
        end
        PHASE_MEAN: begin
          if (mean_done) begin
            phase <= PHASE_REGRESS;
          end
        end
        PHASE_REGRESS: begin
          if (regression_done) begin
            phase <= PHASE_SOLVE;
          end
        end
        PHASE_SOLVE: begin
          if (solve_done) begin
            phase <= PHASE_PAD;
          end
        end
        PHASE_PAD: begin
          if (padding_done) begin
            phase <= PHASE_OUTPUT;
          end
        end
        PHASE_OUTPUT: begin
          if (output_done) begin
            phase <= PHASE_INGEST;
          end
        end
        default: begin
          phase <= PHASE_CLEAR;
        end
      endcase
    end
  end

  // start pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      opening <= 1'b0;
      reopen <= 1'b0;
      mean_start <= 1'b0;
      regression_start <= 1'b0;
      solve_start <= 1'b0;
      padding_start <= 1'b0;
      output_start <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      opening <= phase == PHASE_WAIT && edges_ready;
      reopen <= phase == PHASE_OUTPUT && output_done;
      mean_start <= phase == PHASE_DRAIN && drain_count == 2'(DRAIN_CYCLES - 1);
      regression_start <= phase == PHASE_MEAN && mean_done;
      solve_start <= phase == PHASE_REGRESS && regression_done;
      padding_start <= phase == PHASE_SOLVE && solve_done;
      output_start <= phase == PHASE_PAD && padding_done;
      frame_done <= reopen;
    end
  end

  assign ingest_open = phase == PHASE_INGEST;
  assign end_of_frame = phase >= PHASE_DRAIN;

  // centre access registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (phase)
        PHASE_CLEAR: selected_access[b] = {1'b1, ACCESS_CLEAR, clear_row, 2'b00, 64'd0};
        PHASE_MEAN: selected_access[b] = mean_access[b];
        PHASE_REGRESS: selected_access[b] = regression_access[b];
        PHASE_PAD: selected_access[b] = padding_access[b];
        PHASE_OUTPUT: selected_access[b] = output_access[b];
        default: selected_access[b] = '0;
      endcase
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : centre
    always_ff @(posedge clk) begin
      if (rst) begin
        access_valid[b] <= 1'b0;
      end else begin
        access_valid[b] <= selected_access[b][ACCESS_BITS-1];
      end
      access_command[b] <= selected_access[b][ACCESS_BITS-2:0];
    end

    assign bank_access[b] = {access_valid[b], access_command[b]};
  end

  // centre response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_response_valid <= '0;
    end else begin
      unit_response_valid <= bank_response_valid;
    end
    unit_response_data <= bank_response_data;
  end

  // clock gate enables, all forced open by the reset
  assign ingest_clock_enable = rst || phase == PHASE_INGEST || reopen || crossbar_busy;
  assign end_of_frame_clock_enable = rst || phase >= PHASE_MEAN;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_clock_enable[b] = rst || bank_busy[b] || access_valid[b] || update_valid[b];
    end
  end

endmodule
