`timescale 1ns/1ps

module uhd_frame_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_PHASE = 1.337;
  localparam int FRAMES = 3;
  localparam int FRAME_RESULTS = 520;
  localparam int REGISTER_TIMEOUT = 250;
  localparam int END_OF_FRAME_TIMEOUT = 200000;

  localparam logic [5:0] ADDRESS_EDGE_COMMIT = 6'h05;
  localparam logic [5:0] ADDRESS_RIDGE = 6'h06;
  localparam logic [5:0] ADDRESS_STATUS = 6'h07;
  localparam logic [31:0] RIDGE_VALUE = 32'h3980_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic sample_ready;
  logic sample_last = 1'b0;
  logic [107:0] sample_data = '0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic result_last;
  logic [63:0] result_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic ref_out_valid;
  logic [287:0] ref_out_data;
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
    .ref_in_valid(1'b0),
    .ref_in_data(288'd0),
    .ref_out_valid(ref_out_valid),
    .ref_out_data(ref_out_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Beat n puts lane l in bank 2*(n mod 4) + l, so every bank takes one update in four slots and no lane
  // ever waits for a write. Cb and Cr take every pair once in 256 beats, and the luma bin follows from the
  // bank hash, so each block of 256 beats fills all 512 cells once. The default luma edges are 128*(i + 1).
  function automatic logic [53:0] pattern_lane(input logic [31:0] n, input int lane);
    logic [2:0] bank;
    logic [2:0] cb;
    logic [2:0] cr;
    logic [2:0] luma;
    logic [31:0] hash;
    logic [9:0] y;
    logic [9:0] chroma_b;
    logic [9:0] chroma_r;
    logic [11:0] hdr_b;
    logic [11:0] hdr_r;
    bank = 3'(2 * (n % 4) + lane);
    cb = n[4:2];
    cr = n[7:5];
    luma = bank - cb - 3'(3 * cr);
    hash = 32'(2 * n + 32'(lane)) * 32'h9E37_79B1;
    y = {luma, hash[6:0]};
    chroma_b = {cb, hash[13:7]};
    chroma_r = {cr, hash[20:14]};
    hdr_b = 12'(3 * chroma_b) + 12'(y);
    hdr_r = 12'(2 * chroma_r) + 12'(chroma_b) + 12'(hash[31:22]);
    return {hdr_r, hdr_b, chroma_r, chroma_b, y};
  endfunction

  function automatic logic [107:0] pattern_beat(input logic [31:0] n);
    return {pattern_lane(n, 1), pattern_lane(n, 0)};
  endfunction

  // run state
  int errors = 0;
  longint edge_count = 0;
  int frame = 0;
  int frame_beats [FRAMES];
  bit streaming = 1'b0;
  logic [31:0] offered = 0;
  longint first_accept_edge = 0;
  longint last_accept_edge = 0;
  longint last_result_edge = 0;
  longint stalls = 0;
  int results = 0;
  int frames_done = 0;
  int gap_every = 0;

  function automatic void fail(input string message);
    errors++;
    $display("UHD FAIL at edge %0d, frame %0d: %s", edge_count, frame, message);
  endfunction

  // sample driver and result monitor, both on the rising edge with the inputs changed behind it
  always @(posedge clk) begin
    edge_count++;

    if (streaming) begin
      if (!sample_valid) begin
        sample_valid <= 1'b1;
      end else if (sample_ready) begin
        if (offered == 0)
          first_accept_edge = edge_count;
        if (sample_last) begin
          last_accept_edge = edge_count;
          streaming = 1'b0;
          sample_valid <= 1'b0;
          sample_last <= 1'b0;
        end else begin
          offered = offered + 1;
          sample_data <= pattern_beat(offered);
          sample_last <= offered == 32'(frame_beats[frame] - 1);
          if (gap_every != 0 && offered % gap_every == 0)
            sample_valid <= 1'b0;
        end
      end else if (offered != 0) begin
        stalls++;
      end
    end

    if (result_valid && result_ready) begin
      $display("RESULT %0d %0d %0d %016h", frame, results, result_last, result_data);
      if (result_last !== (results == FRAME_RESULTS - 1))
        fail($sformatf("result_last is %b on result beat %0d", result_last, results));
      results++;
      if (result_last) begin
        last_result_edge = edge_count;
        frames_done++;
      end
    end
  end

  // register transfers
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
        fail($sformatf("register transfer of address %h not acknowledged", address));
        $finish;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  logic [31:0] value;
  longint end_of_frame_start;

  initial begin
    frame_beats[0] = 4147200;
    frame_beats[1] = 0;
    frame_beats[2] = 0;
    void'($value$plusargs("beats=%d", frame_beats[0]));
    void'($value$plusargs("overflow_beats=%d", frame_beats[1]));
    void'($value$plusargs("next_beats=%d", frame_beats[2]));
    void'($value$plusargs("gap_every=%d", gap_every));

    #(30.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    register_transfer(1'b1, ADDRESS_RIDGE, RIDGE_VALUE, value);
    register_transfer(1'b1, ADDRESS_EDGE_COMMIT, 32'h1, value);

    for (frame = 0; frame < FRAMES; frame++) begin
      if (frame_beats[frame] == 0)
        continue;
      @(negedge clk);
      while (!sample_ready)
        @(negedge clk);

      // every beat of the frame, one a cycle
      results = 0;
      stalls = 0;
      offered = 0;
      sample_data = pattern_beat(0);
      sample_last = frame_beats[frame] == 1;
      sample_valid = 1'b1;
      streaming = 1'b1;
      wait (!streaming);
      end_of_frame_start = edge_count;
      fork
        wait (frames_done > 0);
        begin
          while (edge_count < end_of_frame_start + END_OF_FRAME_TIMEOUT)
            @(negedge clk);
          fail($sformatf("%0d result beats in %0d cycles after the last sample beat", results, END_OF_FRAME_TIMEOUT));
          $finish;
        end
      join_any
      disable fork;
      frames_done = 0;
      if (results != FRAME_RESULTS)
        fail($sformatf("%0d result beats", results));
      $display("FRAME %0d beats %0d first_accept %0d last_accept %0d last_result %0d cycles %0d stalls %0d",
               frame, frame_beats[frame], first_accept_edge, last_accept_edge, last_result_edge,
               last_result_edge - first_accept_edge + 1, stalls);

      register_transfer(1'b0, ADDRESS_STATUS, 32'h0, value);
      $display("STATUS %0d %08h", frame, value);
      register_transfer(1'b1, ADDRESS_STATUS, 32'h3, value);
    end

    if (errors == 0)
      $display("UHD DONE");
    else
      $display("UHD FAIL: %0d errors", errors);
    $finish;
  end

endmodule
