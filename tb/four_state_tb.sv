`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_PHASE = 1.337;
  localparam real RESET_NS = 20.0;
  localparam int RESET_EDGES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int REGISTER_TIMEOUT = 200;
  localparam int FRAME_BEATS = 4;
  localparam int FRAME_RESULTS = 520;
  localparam int FRAME_TIMEOUT = 60000;
  localparam int MAX_REPORTS = 20;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_EDGES_A = 6'h02;
  localparam logic [5:0] ADDRESS_EDGE_COMMIT = 6'h05;
  localparam logic [5:0] ADDRESS_STATUS = 6'h07;
  localparam logic [5:0] ADDRESS_STALL_COUNT = 6'h09;
  localparam logic [31:0] ID_VALUE = 32'h434D5002;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic sample_ready;
  logic sample_last = 1'b0;
  logic [107:0] sample_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic result_last;
  logic [63:0] result_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic ref_in_valid = 1'b0;
  logic [287:0] ref_in_data = '0;
  logic ref_out_valid;
  logic [287:0] ref_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pamlico_cmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_last(sample_last),
    .sample_data(sample_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_data(result_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ref_in_valid(ref_in_valid),
    .ref_in_data(ref_in_data),
    .ref_out_valid(ref_out_valid),
    .ref_out_data(ref_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // reporting
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("FOUR STATE FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
  endtask

  // edges of each clock since its reset pin fell
  int core_edges = 0;
  int config_edges = 0;
  bit core_checked = 1'b0;
  bit config_checked = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      core_edges++;
    if (core_edges > RESET_EDGES)
      core_checked = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (!rst_n || !cfg_rst_n)
      config_edges++;
    if (config_edges > RESET_EDGES)
      config_checked = 1'b1;
  end

  // clk outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(sample_ready))
        fail($sformatf("sample_ready is %b", sample_ready));
      if ($isunknown(result_valid))
        fail($sformatf("result_valid is %b", result_valid));
      if ($isunknown(result_last))
        fail($sformatf("result_last is %b", result_last));
      if ($isunknown(ref_out_valid))
        fail($sformatf("ref_out_valid is %b", ref_out_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail($sformatf("result_data is %h while result_valid is 1", result_data));
    end
  end

  // cfg_clk outputs, sampled mid-cycle
  always @(negedge cfg_clk) begin
    if (config_checked) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h", reg_rdata));
    end
  end

  // stall cycles of the frame from the sample port: sample_valid 1 and sample_ready 0 strictly between the
  // edges that accept the first beat and the sample_last beat
  bit stall_open = 1'b0;
  int stall_cycles = 0;
  int stall_closed = -1;

  always begin
    @(negedge clk);
    #(CLK_PERIOD / 4.0);
    if (core_checked && rst_n) begin
      if (sample_valid === 1'b1 && sample_ready === 1'b1) begin
        if (!stall_open)
          stall_cycles = 0;
        stall_open = sample_last !== 1'b1;
        if (sample_last === 1'b1)
          stall_closed = stall_cycles;
      end else if (stall_open && sample_valid === 1'b1 && sample_ready === 1'b0) begin
        stall_cycles++;
      end
    end
  end

  // neighbour traffic on the reference bus, known from the start
  always @(negedge clk) begin
    ref_in_valid = $urandom_range(0, 99) < 40;
    ref_in_data = {9{$urandom}};
  end

  // the receiver holds result_ready low until the frame has been sent, then stalls at random
  bit result_stalls = 1'b0;

  always @(negedge clk)
    if (result_stalls)
      result_ready = $urandom_range(0, 99) < 70;

  // register transfer, held until acknowledged
  task automatic register_transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("register %s of address %h not acknowledged", write ? "write" : "read", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("FOUR STATE PASS after %0d clk cycles", cycle);
    else
      $display("FOUR STATE FAIL: %0d errors", errors);
    $finish;
  endtask

  logic [31:0] value;
  int results;
  int waited;
  bit accepted;

  initial begin
    // registers start unknown, with both clocks running
    repeat (6)
      @(negedge clk);
    #(0.21);

    // both resets together at the minimum length
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // idle
    repeat (IDLE_CYCLES)
      @(negedge clk);

    // one write and its read-back
    register_transfer(1'b1, ADDRESS_EDGES_A, 32'h1234_5678, value);
    register_transfer(1'b0, ADDRESS_EDGES_A, 32'h0, value);
    if (value !== 32'h1234_5678)
      fail($sformatf("EDGES_A reads %h after a write of 12345678", value));
    register_transfer(1'b0, ADDRESS_ID, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    register_transfer(1'b0, ADDRESS_STALL_COUNT, 32'h0, value);
    if (value !== 32'h0)
      fail($sformatf("STALL_COUNT reads %h after reset", value));

    // a short frame once the ingest opens
    register_transfer(1'b1, ADDRESS_EDGE_COMMIT, 32'h1, value);
    waited = 0;
    while (sample_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("sample_ready still low 200 cycles after EDGE_COMMIT");
        finish_run();
      end
    end
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      sample_valid = 1'b1;
      sample_last = beat == FRAME_BEATS - 1;
      sample_data = {4{$urandom}};
      do begin
        accepted = sample_ready === 1'b1;
        @(negedge clk);
      end while (!accepted);
    end
    sample_valid = 1'b0;
    sample_last = 1'b0;
    result_stalls = 1'b1;

    results = 0;
    waited = 0;
    while (results < FRAME_RESULTS) begin
      @(posedge clk);
      waited++;
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (result_last !== (results == FRAME_RESULTS - 1))
          fail($sformatf("result_last is %b on result beat %0d", result_last, results));
        results++;
      end
      if (waited > FRAME_TIMEOUT) begin
        fail($sformatf("%0d of %0d result beats in %0d cycles", results, FRAME_RESULTS, FRAME_TIMEOUT));
        finish_run();
      end
    end
    $display("frame of %0d beats returned %0d result beats", FRAME_BEATS, results);

    // idle after the frame, then the status
    repeat (100)
      @(negedge clk);
    register_transfer(1'b0, ADDRESS_STATUS, 32'h0, value);
    if ($isunknown(value))
      fail($sformatf("STATUS reads %h", value));
    register_transfer(1'b0, ADDRESS_STALL_COUNT, 32'h0, value);
    if (value !== 32'(stall_closed))
      fail($sformatf("STALL_COUNT reads %h, the sample port showed %0d stall cycles", value, stall_closed));
    finish_run();
  end

endmodule
