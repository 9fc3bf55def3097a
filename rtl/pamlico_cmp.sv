module pamlico_cmp
  import pamlico_pkg::*;
#(
  parameter int REGRESSION_PRODUCTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic sample_valid,
  output logic sample_ready,
  input  logic sample_last,
  input  logic [107:0] sample_data,

  output logic result_valid,
  input  logic result_ready,
  output logic result_last,
  output logic [63:0] result_data,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic ref_in_valid,
  input  logic [287:0] ref_in_data,
  output logic ref_out_valid,
  output logic [287:0] ref_out_data,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  logic core_reset_n;
  logic port_reset_n_core;
  logic rst;
  logic handshake_rst;
  logic port_reset_n;
  logic core_reset_n_port;
  logic port_rst;

  // the units' handshake registers, before the port's reset mask
  logic ingest_ready;
  logic output_valid;
  logic output_last;

  logic ingest_clk;
  logic end_of_frame_clk;
  logic [BANKS-1:0] bank_clk;
  logic ingest_clock_enable;
  logic end_of_frame_clock_enable;
  logic [BANKS-1:0] bank_clock_enable;

  logic request_toggle;
  logic request_write;
  logic [5:0] request_address;
  logic [31:0] request_data;
  logic acknowledge_toggle;
  logic [31:0] read_data;

  logic [EDGES*10-1:0] committed_edges;
  logic edges_ready;
  logic [31:0] ridge;
  logic overflow_set;
  logic pivot_set;
  logic end_of_frame;
  logic ingest_open;
  logic frame_done;
  logic frame_start;

  logic beat_valid;
  logic beat_ready;
  logic beat_last;
  logic [1:0][2:0] beat_bank;
  logic [1:0][5:0] beat_row;
  logic [1:0][53:0] beat_sample;
  logic [BANKS-1:0][UPDATE_BITS-1:0] update;
  logic [BANKS-1:0] update_valid;
  logic last_issued;
  logic crossbar_busy;

  logic [BANKS-1:0][ACCESS_BITS-1:0] bank_access;
  logic [BANKS-1:0] bank_response_valid;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_response_data;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] unit_response_valid;
  logic [BANKS-1:0][BEAT_BITS-1:0] unit_response_data;

  logic mean_start;
  logic mean_done;
  logic regression_start;
  logic regression_done;
  logic solve_start;
  logic solve_done;
  logic padding_start;
  logic padding_done;
  logic output_start;
  logic output_done;
  logic [BANKS-1:0][ACCESS_BITS-1:0] mean_access;
  logic [BANKS-1:0][ACCESS_BITS-1:0] regression_access;
  logic [BANKS-1:0][ACCESS_BITS-1:0] padding_access;
  logic [BANKS-1:0][ACCESS_BITS-1:0] output_access;
  logic [SUMS-1:0][31:0] sums;
  logic [COEFFICIENTS-1:0][31:0] coefficients;
  logic [31:0] stall_count;

  // reset synchronizers
  sync_cell core_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_reset_n)
  );

  sync_cell port_reset_core_sync (
    .clk(clk),
    .data_in(cfg_rst_n),
    .data_out(port_reset_n_core)
  );

  assign rst = !core_reset_n;
  assign handshake_rst = rst || !port_reset_n_core;

  sync_cell port_reset_sync (
    .clk(cfg_clk),
    .data_in(cfg_rst_n),
    .data_out(port_reset_n)
  );

  sync_cell core_reset_port_sync (
    .clk(cfg_clk),
    .data_in(rst_n),
    .data_out(core_reset_n_port)
  );

  assign port_rst = !port_reset_n || !core_reset_n_port;

  // functional clock gates
  clock_gate ingest_clock_gate (
    .clk(clk),
    .enable(ingest_clock_enable),
    .test_enable(scan_en),
    .gated_clk(ingest_clk)
  );

  clock_gate end_of_frame_clock_gate (
    .clk(clk),
    .enable(end_of_frame_clock_enable),
    .test_enable(scan_en),
    .gated_clk(end_of_frame_clk)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank_gate
    clock_gate bank_clock_gate (
      .clk(clk),
      .enable(bank_clock_enable[b]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );
  end

  // register port
  register_port port (
    .clk(cfg_clk),
    .rst(port_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data)
  );

  register_file #(
    .PRODUCTS(REGRESSION_PRODUCTS)
  ) registers (
    .clk(clk),
    .rst(rst),
    .handshake_rst(handshake_rst),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data),
    .committed_edges(committed_edges),
    .edges_ready(edges_ready),
    .ridge(ridge),
    .overflow_set(overflow_set),
    .pivot_set(pivot_set),
    .end_of_frame(end_of_frame),
    .ingest_open(ingest_open),
    .frame_done(frame_done),
    .stall_count(stall_count)
  );

  // frame control
  for (genvar b = 0; b < BANKS; b++) begin : update_flag
    assign update_valid[b] = update[b][UPDATE_BITS-1];
  end

  frame_control control (
    .clk(clk),
    .rst(rst),
    .edges_ready(edges_ready),
    .end_of_frame(end_of_frame),
    .ingest_open(ingest_open),
    .frame_done(frame_done),
    .frame_start(frame_start),
    .last_issued(last_issued),
    .crossbar_busy(crossbar_busy),
    .update_valid(update_valid),
    .mean_start(mean_start),
    .mean_done(mean_done),
    .regression_start(regression_start),
    .regression_done(regression_done),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .padding_start(padding_start),
    .padding_done(padding_done),
    .output_start(output_start),
    .output_done(output_done),
    .mean_access(mean_access),
    .regression_access(regression_access),
    .padding_access(padding_access),
    .output_access(output_access),
    .unit_response_valid(unit_response_valid),
    .unit_response_data(unit_response_data),
    .bank_access(bank_access),
    .bank_response_valid(bank_response_valid),
    .bank_response_data(bank_response_data),
    .bank_busy(bank_busy),
    .ingest_clock_enable(ingest_clock_enable),
    .end_of_frame_clock_enable(end_of_frame_clock_enable),
    .bank_clock_enable(bank_clock_enable)
  );

  // sample path
  ingest ingest (
    .clk(ingest_clk),
    .rst(rst),
    .sample_valid(sample_valid),
    .sample_ready(ingest_ready),
    .sample_last(sample_last),
    .sample_data(sample_data),
    .frame_start(frame_start),
    .committed_edges(committed_edges),
    // verilator lint_off PINCONNECTEMPTY
    .frame_first(),
    // verilator lint_on PINCONNECTEMPTY
    .stall_count(stall_count),
    .overflow_set(overflow_set),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_last(beat_last),
    .beat_bank(beat_bank),
    .beat_row(beat_row),
    .beat_sample(beat_sample)
  );

  crossbar crossbar (
    .clk(ingest_clk),
    .rst(rst),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_last(beat_last),
    .beat_bank(beat_bank),
    .beat_row(beat_row),
    .beat_sample(beat_sample),
    .update(update),
    .last_issued(last_issued),
    .busy(crossbar_busy)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    bank_update bank_update (
      .clk(bank_clk[b]),
      .rst(rst),
      .update(update[b]),
      .access(bank_access[b]),
      .response_valid(bank_response_valid[b]),
      .response_data(bank_response_data[b]),
      .busy(bank_busy[b])
    );
  end

  // end of frame
  mean_unit mean (
    .clk(end_of_frame_clk),
    .rst(rst),
    .start(mean_start),
    .done(mean_done),
    .access(mean_access),
    .response_valid(unit_response_valid),
    .response_data(unit_response_data)
  );

  regression_unit #(
    .PRODUCTS(REGRESSION_PRODUCTS)
  ) regression (
    .clk(end_of_frame_clk),
    .rst(rst),
    .start(regression_start),
    .done(regression_done),
    .access(regression_access),
    .response_valid(unit_response_valid),
    .response_data(unit_response_data),
    .sums(sums)
  );

  solve_sequencer sequencer (
    .clk(end_of_frame_clk),
    .rst(rst),
    .start(solve_start),
    .done(solve_done),
    .ridge(ridge),
    .sums(sums),
    .coefficients(coefficients),
    .pivot_set(pivot_set)
  );

  padding_unit padding (
    .clk(end_of_frame_clk),
    .rst(rst),
    .start(padding_start),
    .done(padding_done),
    .access(padding_access),
    .response_valid(unit_response_valid),
    .response_data(unit_response_data)
  );

  output_unit result (
    .clk(end_of_frame_clk),
    .rst(rst),
    .start(output_start),
    .done(output_done),
    .coefficients(coefficients),
    .access(output_access),
    .response_valid(unit_response_valid),
    .response_data(unit_response_data),
    .result_valid(output_valid),
    .result_ready(result_ready),
    .result_last(output_last),
    .result_data(result_data)
  );

  // The handshake registers follow the synchronized core reset one edge late, so the ports mask them with it: no
  // sample or result beat completes at an edge at which the logic behind the port is in reset. result_last stays 0
  // while result_valid is 0.
  assign sample_ready = ingest_ready && !rst;
  assign result_valid = output_valid && !rst;
  assign result_last = output_last && result_valid;

  // reference bus
  reference_bus reference (
    .clk(clk),
    .test_enable(scan_en),
    .in_valid(ref_in_valid),
    .in_data(ref_in_data),
    .out_valid(ref_out_valid),
    .out_data(ref_out_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
