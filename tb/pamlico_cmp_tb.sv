`timescale 1ns/1ps

module pamlico_cmp_tb;

  // case file limits
  localparam int MAX_FRAMES = 16;
  localparam int MAX_BEATS = 1 << 17;
  localparam int FRAME_RESULTS = 520;
  localparam int MAX_RESULTS = FRAME_RESULTS * MAX_FRAMES;

  // bench limits
  localparam int MAX_ERRORS = 10;
  localparam int REGISTER_TIMEOUT = 250;
  localparam int PROGRESS_TIMEOUT = 80000;
  localparam int CYCLE_LIMIT = 1500000;

  // reset rules
  localparam real RESET_MIN_NS = 20.0;
  localparam int RESET_EDGES = 3;
  localparam int LAST_TRANSFER_EDGE = 2;
  localparam int CLEAR_CYCLES = 64;

  // register map
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_PARAMS = 6'h01;
  localparam logic [5:0] ADDRESS_EDGES_A = 6'h02;
  localparam logic [5:0] ADDRESS_EDGES_B = 6'h03;
  localparam logic [5:0] ADDRESS_EDGES_C = 6'h04;
  localparam logic [5:0] ADDRESS_EDGE_COMMIT = 6'h05;
  localparam logic [5:0] ADDRESS_RIDGE = 6'h06;
  localparam logic [5:0] ADDRESS_STATUS = 6'h07;
  localparam logic [5:0] ADDRESS_FRAME_COUNT = 6'h08;
  localparam logic [5:0] ADDRESS_STALL_COUNT = 6'h09;
  localparam logic [31:0] ID_VALUE = 32'h434D5002;
  localparam logic [31:0] PARAMS_VALUE = 32'd4;
  localparam logic [31:0] EDGES_A_RESET = {2'b0, 10'd384, 10'd256, 10'd128};
  localparam logic [31:0] EDGES_B_RESET = {2'b0, 10'd768, 10'd640, 10'd512};
  localparam logic [31:0] EDGES_C_RESET = {22'b0, 10'd896};
  localparam logic [31:0] STALL_LIMIT = 32'hFFFF_FFFF;

  // status bits
  localparam int STATUS_PIVOT = 1;
  localparam int STATUS_EDGES_READY = 2;
  localparam int STATUS_END_OF_FRAME = 3;
  localparam int STATUS_INGEST_OPEN = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8888;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 1.337;
  int errors = 0;

  // clocks
  realtime clock_fall_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clock_fall_time = $realtime;
      clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // reporting
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns (clk cycle %0d): %s", test_name, $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns (clk cycle %0d): %s", test_name, $realtime, cycle, message);
    $finish;
  endfunction

  // case files
  logic [31:0] count_words [0:1];
  logic [31:0] frame_words [0:9*MAX_FRAMES-1];
  logic [111:0] sample_words [0:MAX_BEATS-1];
  logic [67:0] expected_words [0:MAX_RESULTS-1];
  logic [7:0] status_words [0:MAX_FRAMES-1];
  string case_name = "";
  int case_frames = 0;
  int case_beats = 0;
  int frame_beats [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];
  logic [9:0] frame_edges [MAX_FRAMES][7];
  logic [31:0] frame_ridge [MAX_FRAMES];

  // per-frame progress, set by the clk monitor
  bit first_beat_seen [MAX_FRAMES];
  bit last_beat_seen [MAX_FRAMES];
  bit first_result_seen [MAX_FRAMES];
  bit first_offer_seen [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  int first_accept_cycle [MAX_FRAMES];
  int last_accept_cycle [MAX_FRAMES];
  int first_result_cycle [MAX_FRAMES];
  int first_offer_cycle [MAX_FRAMES];
  int last_result_cycle [MAX_FRAMES];
  int frame_stalls [MAX_FRAMES];

  task automatic load_case(input string name);
    string folder;
    int total;
    int last_index;
`ifdef CASE_FOLDER
    folder = {`CASE_FOLDER, name, "/"};
`else
    folder = {"tests/cases/", name, "/"};
`endif
    case_name = name;
    count_words[0] = '1;
    count_words[1] = '1;
    $readmemh({folder, "count.hex"}, count_words);
    case_frames = int'(count_words[0]);
    case_beats = int'(count_words[1]);
    if (count_words[0] == '1 || count_words[1] == '1 || case_frames < 1 || case_frames > MAX_FRAMES
        || case_beats < 1 || case_beats > MAX_BEATS)
      fatal($sformatf("case %s: count.hex missing or out of range (%h %h)", name, count_words[0], count_words[1]));

    frame_words[9 * case_frames - 1] = '1;
    sample_words[case_beats - 1] = '1;
    expected_words[FRAME_RESULTS * case_frames - 1] = '1;
    status_words[case_frames - 1] = '1;
    $readmemh({folder, "frames.hex"}, frame_words);
    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    $readmemh({folder, "status.hex"}, status_words);
    if (frame_words[9 * case_frames - 1] == '1 || sample_words[case_beats - 1][111:109] != 0
        || expected_words[FRAME_RESULTS * case_frames - 1][67:65] != 0 || status_words[case_frames - 1][7:2] != 0)
      fatal($sformatf("case %s: a case file is missing or shorter than count.hex says", name));

    total = 0;
    for (int f = 0; f < case_frames; f++) begin
      frame_beats[f] = int'(frame_words[9 * f]);
      frame_offset[f] = total;
      for (int e = 0; e < 7; e++)
        frame_edges[f][e] = frame_words[9 * f + 1 + e][9:0];
      frame_ridge[f] = frame_words[9 * f + 8];
      if (frame_beats[f] < 1)
        fatal($sformatf("case %s frame %0d: no beats", name, f));
      total += frame_beats[f];
    end
    if (total != case_beats)
      fatal($sformatf("case %s: frames.hex holds %0d beats, count.hex %0d", name, total, case_beats));

    for (int f = 0; f < case_frames; f++) begin
      last_index = frame_offset[f] + frame_beats[f] - 1;
      for (int i = frame_offset[f]; i <= last_index; i++)
        if (sample_words[i][108] != (i == last_index))
          fatal($sformatf("case %s frame %0d: sample_last of beat %0d does not match the beat count", name, f, i - frame_offset[f]));
    end
    for (int k = 0; k < FRAME_RESULTS * case_frames; k++)
      if (expected_words[k][64] != (k % FRAME_RESULTS == FRAME_RESULTS - 1))
        fatal($sformatf("case %s: result_last of expected beat %0d is wrong", name, k));

    clear_frame_progress();
    $display("case %s: %0d frames, %0d beats", name, case_frames, case_beats);
  endtask

  function automatic void clear_frame_progress();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      first_beat_seen[f] = 1'b0;
      last_beat_seen[f] = 1'b0;
      first_result_seen[f] = 1'b0;
      first_offer_seen[f] = 1'b0;
      frame_done[f] = 1'b0;
      first_accept_cycle[f] = 0;
      last_accept_cycle[f] = 0;
      first_result_cycle[f] = 0;
      first_offer_cycle[f] = 0;
      last_result_cycle[f] = 0;
      frame_stalls[f] = 0;
    end
  endfunction

  // reset tracking, counted in edges of each clock
  int core_reset_edges = 0;
  int release_edges = 0;
  int cfg_reset_edges = 0;
  int reset_count = 0;

  // beats taken at each clk edge after rst_n fell (bit n for the nth edge), from the monitor step before the edge
  logic [31:0] reset_sample_edges = '0;
  logic [31:0] reset_result_edges = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges < 1000000)
        core_reset_edges = core_reset_edges + 1;
      release_edges = 0;
      if (core_reset_edges < 32) begin
        reset_sample_edges[core_reset_edges] = sample_accepted;
        reset_result_edges[core_reset_edges] = result_accepted;
      end
    end else begin
      core_reset_edges = 0;
      if (release_edges < 1000000)
        release_edges = release_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!rst_n || !cfg_rst_n) begin
      if (cfg_reset_edges < 1000000)
        cfg_reset_edges = cfg_reset_edges + 1;
    end else begin
      cfg_reset_edges = 0;
    end
  end

  // register shadow: RW registers by address, edges_ready at the commit address
  logic [31:0] shadow_value [64];
  logic [31:0] shadow_alternative [64];
  bit shadow_loose [64];
  bit commit_requested = 1'b0;

  function automatic logic [31:0] register_mask(input logic [5:0] address);
    case (address)
      ADDRESS_EDGES_A: return 32'h3FFF_FFFF;
      ADDRESS_EDGES_B: return 32'h3FFF_FFFF;
      ADDRESS_EDGES_C: return 32'h0000_03FF;
      ADDRESS_RIDGE: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < 64; a++) begin
      shadow_value[a] = 32'h0;
      shadow_alternative[a] = 32'h0;
      shadow_loose[a] = 1'b0;
    end
    shadow_value[ADDRESS_EDGES_A] = EDGES_A_RESET;
    shadow_value[ADDRESS_EDGES_B] = EDGES_B_RESET;
    shadow_value[ADDRESS_EDGES_C] = EDGES_C_RESET;
  endfunction

  function automatic void shadow_write(input logic [5:0] address, input logic [31:0] data);
    if (address == ADDRESS_EDGE_COMMIT) begin
      shadow_value[address] = 32'h1;
      shadow_loose[address] = 1'b0;
    end else if (register_mask(address) != 0) begin
      shadow_value[address] = data & register_mask(address);
      shadow_loose[address] = 1'b0;
    end
  endfunction

  // the interrupted write may or may not have landed
  function automatic void shadow_either(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = (address == ADDRESS_EDGE_COMMIT) ? 32'h1 : (data & register_mask(address));
    if (shadow_loose[address] || value != shadow_value[address]) begin
      shadow_alternative[address] = value;
      shadow_loose[address] = 1'b1;
    end
  endfunction

  function automatic bit shadow_matches(input logic [5:0] address, input logic [31:0] value);
    if (value == shadow_value[address])
      return 1'b1;
    if (shadow_loose[address] && value == shadow_alternative[address])
      return 1'b1;
    return 1'b0;
  endfunction

  // settles a loose entry to what was read
  function automatic void shadow_settle(input logic [5:0] address, input logic [31:0] value);
    shadow_value[address] = value;
    shadow_loose[address] = 1'b0;
  endfunction

  // scoreboard of result beats: one entry per frame whose last beat was taken, -1 for unchecked frames
  int result_queue [$];
  int result_beat = 0;
  int result_head_frame = -1;
  int frames_since_reset = 0;

  // clk monitor state
  int cycle = 0;
  int progress_cycle = 0;
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;
  bit sample_accepted = 1'b0;
  bit result_accepted = 1'b0;
  bit stream_active = 1'b0;
  bit check_ready_hold = 1'b0;
  int offer_frame = -1;
  int offer_index = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit previous_last = 1'b0;
  logic [63:0] previous_data = '0;
  bit previous_in_reset = 1'b0;
  bit result_unexpected_reported = 1'b0;
  realtime first_accept_time = 0.0;
  bit previous_sample_ready = 1'b0;
  int ready_rise_cycle = 0;

  // stall count monitor from the sample port alone, with the register's history as (step cycle, value) pairs
  bit stall_known = 1'b0;
  bit stall_open = 1'b0;
  logic [31:0] stall_running = '0;
  logic [31:0] stall_expected = '0;
  int stall_beats = 0;
  int stall_gaps = 0;
  int stall_first_cycle = 0;
  int closed_beats = 0;
  int closed_gaps = 0;
  int closed_span = 0;
  int stall_change_cycle [$];
  logic [31:0] stall_change_value [$];

  // a frame played against two expectations, frames 0 and 1 of the case
  bit race_compare = 1'b0;
  bit race_old = 1'b0;
  bit race_new = 1'b0;

  // reference bus model
  bit reference_valid_pipe [2];
  logic [287:0] reference_data_pipe [2];
  logic [287:0] reference_last = '0;
  bit reference_last_known = 1'b0;
  int reference_steps = 0;
  int reference_beats = 0;
  bit scan_en_last_step = 1'b0;

  always begin
    @(negedge clk);
    #(period_ns / 4.0);
    clock_step();
  end

  function automatic void clock_step();
    bit in_reset;
    int f;
    logic [67:0] expected;
    logic [67:0] got;

    cycle++;
    in_reset = !rst_n && core_reset_edges >= RESET_EDGES;
    if (!rst_n)
      commit_requested = 1'b0;

    // reference bus: two stages, data held while invalid; scan shift moves every stage
    // scan_en changes at the falling edge, so the rising edge just past shifted if it was high at the last step
    if (scan_en || scan_en_last_step) begin
      reference_steps = 0;
      reference_last_known = 1'b0;
    end
    scan_en_last_step = scan_en;
    if (reference_steps >= 2) begin
      if (ref_out_valid !== reference_valid_pipe[1])
        fail($sformatf("ref_out_valid is %b, ref_in_valid two cycles earlier was %b", ref_out_valid, reference_valid_pipe[1]));
      if (reference_valid_pipe[1]) begin
        if (ref_out_data !== reference_data_pipe[1])
          fail($sformatf("ref_out_data %h differs from the beat sent two cycles earlier %h", ref_out_data, reference_data_pipe[1]));
        reference_last = reference_data_pipe[1];
        reference_last_known = 1'b1;
        reference_beats++;
      end else if (reference_last_known && ref_out_data !== reference_last) begin
        fail($sformatf("ref_out_data %h did not hold the last valid beat %h", ref_out_data, reference_last));
      end
    end
    reference_valid_pipe[1] = reference_valid_pipe[0];
    reference_data_pipe[1] = reference_data_pipe[0];
    reference_valid_pipe[0] = ref_in_valid;
    reference_data_pipe[0] = ref_in_data;
    reference_steps++;

    // ports under rst_n
    if (in_reset) begin
      if (sample_ready)
        fail("sample_ready high during rst_n");
      if (result_valid)
        fail("result_valid high during rst_n");
      if (!previous_in_reset)
        reset_count++;
      result_queue.delete();
      result_beat = 0;
      stream_active = 1'b0;
      frames_since_reset = 0;
      core_armed = 1'b1;
      shadow_reset();
    end
    previous_in_reset = in_reset;

    sample_accepted = sample_valid && sample_ready;
    result_accepted = result_valid && result_ready;
    stall_step();

    // no beat completes once rst_n has reached the ports
    if (!rst_n && core_reset_edges >= LAST_TRANSFER_EDGE) begin
      if (sample_accepted)
        fail($sformatf("sample beat accepted at clk edge %0d after rst_n fell, the last allowed is edge %0d",
                       core_reset_edges + 1, LAST_TRANSFER_EDGE));
      if (result_accepted)
        fail($sformatf("result beat %0d accepted at clk edge %0d after rst_n fell, the last allowed is edge %0d",
                       result_beat, core_reset_edges + 1, LAST_TRANSFER_EDGE));
    end
    if (core_armed && result_last && !result_valid)
      fail("result_last high while result_valid is low");

    if (core_armed && rst_n) begin
      if (sample_ready && release_edges <= CLEAR_CYCLES)
        fail($sformatf("sample_ready high %0d cycles after rst_n, before the bank clear", release_edges));
      if (sample_ready && !commit_requested)
        fail("sample_ready high with no EDGE_COMMIT since rst_n");
    end

    // sample port
    if (check_ready_hold && stream_active && !sample_ready)
      fail($sformatf("sample_ready fell while frame %0d streams (beat %0d offered)", offer_frame, offer_index));
    if (stream_active && sample_valid && !sample_ready && offer_frame >= 0)
      frame_stalls[offer_frame]++;
    if (sample_accepted) begin
      progress_cycle = cycle;
      if (offer_frame >= 0) begin
        if (offer_index == 0) begin
          first_beat_seen[offer_frame] = 1'b1;
          first_accept_cycle[offer_frame] = cycle;
          first_accept_time = $realtime + period_ns / 4.0;
          stream_active = 1'b1;
        end
        if (sample_last) begin
          last_beat_seen[offer_frame] = 1'b1;
          last_accept_cycle[offer_frame] = cycle;
          stream_active = 1'b0;
        end
      end
      if (sample_last)
        result_queue.push_back(offer_frame);
    end

    // result port
    if (core_armed && !in_reset) begin
      if (rst_n && core_reset_edges == 0 && previous_valid && !previous_ready) begin
        if (!result_valid)
          fail($sformatf("result_valid dropped before the beat was taken (beat %0d)", result_beat));
        else if (result_data !== previous_data || result_last !== previous_last)
          fail($sformatf("result beat %0d changed while stalled: %h -> %h", result_beat, previous_data, result_data));
      end
      if (result_valid && result_queue.size() > 0 && result_beat == 0 && result_queue[0] >= 0
          && !first_offer_seen[result_queue[0]]) begin
        first_offer_seen[result_queue[0]] = 1'b1;
        first_offer_cycle[result_queue[0]] = cycle;
      end
      if (result_valid && result_queue.size() == 0) begin
        if (!result_unexpected_reported)
          fail("result_valid high with no frame pending");
        result_unexpected_reported = 1'b1;
      end else if (result_accepted) begin
        progress_cycle = cycle;
        f = result_queue[0];
        got = {3'b0, result_last, result_data};
        if (f >= 0 && race_compare) begin
          if (result_beat == 0) begin
            race_old = 1'b1;
            race_new = 1'b1;
          end
          if (race_old || race_new) begin
            race_old = race_old && got === expected_words[result_beat];
            race_new = race_new && got === expected_words[FRAME_RESULTS + result_beat];
            if (!race_old && !race_new)
              fail($sformatf("case %s result beat %0d: data %h belongs to neither committed edge set", case_name,
                             result_beat, result_data));
          end
        end else if (f >= 0) begin
          expected = expected_words[FRAME_RESULTS * f + result_beat];
          if (got !== expected)
            fail($sformatf("case %s frame %0d result beat %0d: expected last %b data %h, got last %b data %h",
                           case_name, f, result_beat, expected[64], expected[63:0], result_last, result_data));
        end
        if (f >= 0) begin
          if (result_beat == 0) begin
            first_result_seen[f] = 1'b1;
            first_result_cycle[f] = cycle;
          end
        end else if (result_last !== (result_beat == FRAME_RESULTS - 1)) begin
          fail($sformatf("result_last is %b on beat %0d", result_last, result_beat));
        end
        result_beat++;
        if (result_beat == FRAME_RESULTS) begin
          result_beat = 0;
          void'(result_queue.pop_front());
          frames_since_reset++;
          if (f >= 0) begin
            frame_done[f] = 1'b1;
            last_result_cycle[f] = cycle;
          end
        end
      end
    end
    result_head_frame = result_queue.size() > 0 ? result_queue[0] : -1;
    previous_valid = result_valid;
    previous_ready = result_ready;
    previous_data = result_data;
    previous_last = result_last;
    if (sample_ready && !previous_sample_ready)
      ready_rise_cycle = cycle;
    previous_sample_ready = sample_ready;

    // watchdogs
    if (cycle - progress_cycle > PROGRESS_TIMEOUT)
      fatal($sformatf("no transfer on any port for %0d cycles", PROGRESS_TIMEOUT));
    if (cycle > CYCLE_LIMIT)
      fatal("cycle limit of the run reached");
  endfunction

  // edges strictly between the acceptance of a frame's first beat and of its sample_last beat, with sample_valid 1
  // and sample_ready 0, counted from the first rst_n on
  function automatic void stall_step();
    if (!rst_n) begin
      if (!stall_known || stall_expected != 0) begin
        stall_change_cycle.push_back(cycle);
        stall_change_value.push_back(32'h0);
      end
      stall_known = 1'b1;
      stall_open = 1'b0;
      stall_running = '0;
      stall_expected = '0;
      return;
    end
    if (!stall_known)
      return;

    if (sample_accepted) begin
      if (!stall_open) begin
        stall_open = 1'b1;
        stall_running = '0;
        stall_beats = 0;
        stall_gaps = 0;
        stall_first_cycle = cycle;
      end
      stall_beats++;
      if (sample_last) begin
        stall_open = 1'b0;
        stall_expected = stall_running;
        closed_beats = stall_beats;
        closed_gaps = stall_gaps;
        closed_span = cycle - stall_first_cycle;
        stall_change_cycle.push_back(cycle);
        stall_change_value.push_back(stall_running);
      end
    end else if (stall_open) begin
      if (!sample_valid)
        stall_gaps++;
      else if (stall_running != STALL_LIMIT)
        stall_running++;
    end
  endfunction

  // a read requested at step cycle request and acknowledged by step cycle ack is carried out at an edge between,
  // and a value in the history holds for edges after its step
  function automatic bit stall_read_matches(input logic [31:0] value, input int request, input int ack);
    logic [31:0] held;
    held = '0;
    foreach (stall_change_cycle[i]) begin
      if (stall_change_cycle[i] < request)
        held = stall_change_value[i];
      else if (stall_change_cycle[i] <= ack && value == stall_change_value[i])
        return 1'b1;
    end
    return value == held;
  endfunction

  // cfg_clk monitor
  bit config_ack_seen = 1'b0;
  logic [31:0] config_ack_data = '0;

  always begin
    @(negedge cfg_clk);
    #(cfg_period_ns / 4.0);
    config_step();
  end

  function automatic void config_step();
    if (!rst_n)
      commit_requested = 1'b0;
    else if (reg_req && reg_write && reg_addr == ADDRESS_EDGE_COMMIT)
      commit_requested = 1'b1;
    if (cfg_reset_edges >= RESET_EDGES)
      cfg_armed = 1'b1;
    config_ack_seen = reg_ack && reg_req;
    config_ack_data = reg_rdata;
    if (reg_ack && reg_req)
      progress_cycle = cycle;
    if (cfg_armed) begin
      if (reg_ack && !reg_req)
        fail("reg_ack high while reg_req is low");
      if (!reg_ack && reg_rdata != 0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && cfg_reset_edges >= RESET_EDGES)
        fail("reg_ack high during a reset");
    end
  endfunction

  // sample port driver: 0 idle, 1 driven by a task, 2 random traffic
  int sample_mode = 0;
  int sample_gap_pct = 0;
  int sample_withdraw_pct = 0;

  function automatic logic [107:0] random_sample();
    logic [107:0] value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  always begin
    @(negedge clk);
    if (sample_mode == 0) begin
      sample_valid = 1'b0;
      sample_last = 1'($urandom);
      sample_data = random_sample();
      offer_frame = -1;
    end else if (sample_mode == 2) begin
      sample_valid = $urandom_range(0, 99) < 70;
      sample_last = $urandom_range(0, 99) < 2;
      sample_data = random_sample();
      offer_frame = -1;
    end
  end

  // clk inputs change only at a falling clk edge, so that the monitor sees every transfer
  task automatic align_to_clock();
    if ($realtime != clock_fall_time)
      @(negedge clk);
  endtask

  task automatic offer_beat(input int f, input int i);
    align_to_clock();
    offer_frame = f;
    offer_index = i;
    {sample_last, sample_data} = sample_words[frame_offset[f] + i][108:0];
    sample_valid = 1'b1;
  endtask

  // streams beats [start, stop) of frame f; the first one follows the previous frame's last without a gap if asked
  // and is held until taken, later ones can be withdrawn for a cycle while sample_ready is low
  task automatic stream_beats(input int f, input int start, input int stop, input bit first_without_gap);
    sample_mode = 1;
    for (int i = start; i < stop; i++) begin
      if (!(i == start && first_without_gap)) begin
        align_to_clock();
        while ($urandom_range(0, 99) < sample_gap_pct) begin
          sample_valid = 1'b0;
          sample_data = random_sample();
          @(negedge clk);
        end
      end
      offer_beat(f, i);
      do begin
        @(negedge clk);
        if (i > start && !sample_accepted && !sample_ready && $urandom_range(0, 99) < sample_withdraw_pct) begin
          sample_valid = 1'b0;
          sample_last = 1'($urandom);
          sample_data = random_sample();
          @(negedge clk);
          offer_beat(f, i);
        end
      end while (!sample_accepted);
    end
  endtask

  task automatic stop_stream();
    align_to_clock();
    sample_valid = 1'b0;
    offer_frame = -1;
    sample_mode = 0;
  endtask

  // result port driver; a receiver that waits for result_valid before it raises result_ready is legal
  int result_ready_pct = 100;
  int result_ready_force = -1;
  bit result_ready_waits = 1'b0;

  always begin
    @(negedge clk);
    if (result_ready_force >= 0)
      result_ready = result_ready_force[0];
    else if (result_ready_waits)
      result_ready = result_valid && $urandom_range(0, 99) < result_ready_pct;
    else
      result_ready = $urandom_range(0, 99) < result_ready_pct;
  end

  // reference bus driver: 0 idle, 1 random, 2 driven by a task
  int reference_mode = 1;
  int reference_pct = 40;

  function automatic logic [287:0] random_reference();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  always begin
    @(negedge clk);
    if (reference_mode == 0) begin
      ref_in_valid = 1'b0;
      ref_in_data = random_reference();
    end else if (reference_mode == 1) begin
      ref_in_valid = $urandom_range(0, 99) < reference_pct;
      ref_in_data = random_reference();
    end
  end

  // register port without protocol, only before the first reset
  bit register_chaos = 1'b0;

  always begin
    @(negedge cfg_clk);
    if (register_chaos) begin
      reg_req = 1'($urandom);
      reg_write = 1'($urandom);
      reg_addr = 6'($urandom);
      reg_wdata = $urandom;
    end
  end

  // register transfers
  bit register_busy = 1'b0;
  int transfer_cycles = 0;
  realtime transfer_request_time = 0.0;
  realtime transfer_ack_time = 0.0;
  int transfer_request_cycle = 0;
  int transfer_ack_cycle = 0;

  task automatic acquire_register_port();
    while (register_busy)
      @(negedge cfg_clk);
    register_busy = 1'b1;
  endtask

  task automatic release_register_port();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
    register_busy = 1'b0;
  endtask

  // holds the current request until it is acknowledged
  task automatic wait_register_ack(output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT)
        fatal($sformatf("register %s of address %h not acknowledged in %0d cfg_clk cycles",
                        reg_write ? "write" : "read", reg_addr, REGISTER_TIMEOUT));
    end while (!config_ack_seen);
    transfer_cycles = waited;
    read_data = config_ack_data;
  endtask

  // a transfer that a core reset overtakes may have been carried out before or after it
  bit transfer_interrupted = 1'b0;

  task automatic register_transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int resets_before;
    acquire_register_port();
    @(negedge cfg_clk);
    resets_before = reset_count;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    transfer_request_time = $realtime;
    transfer_request_cycle = cycle;
    wait_register_ack(read_data);
    transfer_ack_time = $realtime - 1.5 * cfg_period_ns;
    transfer_ack_cycle = cycle;
    transfer_interrupted = reset_count != resets_before || !rst_n;
    if (write && transfer_interrupted)
      shadow_either(address, data);
    else if (write)
      shadow_write(address, data);
    release_register_port();
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_transfer(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    register_transfer(1'b0, address, 32'h0, data);
  endtask

  // compares a read with the register map; STATUS and FRAME_COUNT only when given, STALL_COUNT with the monitor
  function automatic void check_register(input logic [5:0] address, input logic [31:0] value,
                                         input int status_expected, input int count_expected, input string context_text);
    if (transfer_interrupted && address >= ADDRESS_EDGES_A && address <= ADDRESS_STALL_COUNT)
      return;
    case (address)
      ADDRESS_ID:
        if (value != ID_VALUE)
          fail($sformatf("%s: ID reads %h", context_text, value));
      ADDRESS_PARAMS:
        if (value != PARAMS_VALUE)
          fail($sformatf("%s: PARAMS reads %h, expected %h", context_text, value, PARAMS_VALUE));
      ADDRESS_EDGES_A, ADDRESS_EDGES_B, ADDRESS_EDGES_C, ADDRESS_RIDGE:
        if (!shadow_matches(address, value))
          fail($sformatf("%s: register %h reads %h, expected %h%s", context_text, address, value, shadow_value[address],
                         shadow_loose[address] ? $sformatf(" or %h", shadow_alternative[address]) : ""));
        else
          shadow_settle(address, value);
      ADDRESS_EDGE_COMMIT:
        if (value != 0)
          fail($sformatf("%s: EDGE_COMMIT reads %h", context_text, value));
      ADDRESS_STATUS: begin
        if (value[31:5] != 0)
          fail($sformatf("%s: STATUS reads %h, bits 31:5 must be zero", context_text, value));
        if (!shadow_matches(ADDRESS_EDGE_COMMIT, {31'b0, value[STATUS_EDGES_READY]}))
          fail($sformatf("%s: STATUS reads %h, edges_ready should be %0d", context_text, value, shadow_value[ADDRESS_EDGE_COMMIT]));
        else
          shadow_settle(ADDRESS_EDGE_COMMIT, {31'b0, value[STATUS_EDGES_READY]});
        if (status_expected >= 0 && value[3:0] != 4'(status_expected))
          fail($sformatf("%s: STATUS reads %h, expected bits 3:0 = %h", context_text, value, status_expected));
      end
      ADDRESS_FRAME_COUNT:
        if (count_expected >= 0 && value != 32'(count_expected))
          fail($sformatf("%s: FRAME_COUNT reads %0d, expected %0d", context_text, value, count_expected));
      ADDRESS_STALL_COUNT:
        if (stall_known && !stall_read_matches(value, transfer_request_cycle, transfer_ack_cycle))
          fail($sformatf("%s: STALL_COUNT reads %0d, the port monitor gives %0d", context_text, value, stall_expected));
      default:
        if (value != 0)
          fail($sformatf("%s: unmapped address %h reads %h", context_text, address, value));
    endcase
  endfunction

  task automatic read_and_check(input logic [5:0] address, input int status_expected, input int count_expected,
                                input string context_text);
    logic [31:0] value;
    register_read(address, value);
    check_register(address, value, status_expected, count_expected, context_text);
  endtask

  task automatic check_all_registers(input int status_expected, input int count_expected, input string context_text);
    logic [5:0] addresses [12] = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h22, 6'h3F};
    foreach (addresses[i])
      read_and_check(addresses[i], status_expected, count_expected, context_text);
  endtask

  // configuration helpers
  function automatic logic [31:0] pack_edges(input logic [9:0] low, input logic [9:0] middle, input logic [9:0] high);
    return {2'b0, high, middle, low};
  endfunction

  task automatic write_edges(input logic [9:0] edges [7]);
    register_write(ADDRESS_EDGES_A, pack_edges(edges[0], edges[1], edges[2]));
    register_write(ADDRESS_EDGES_B, pack_edges(edges[3], edges[4], edges[5]));
    register_write(ADDRESS_EDGES_C, {22'b0, edges[6]});
  endtask

  task automatic commit_edges();
    register_write(ADDRESS_EDGE_COMMIT, $urandom);
  endtask

  task automatic commit_frame_edges(input int f);
    write_edges(frame_edges[f]);
    commit_edges();
  endtask

  function automatic logic [31:0] random_ridge();
    return {1'b0, 8'(8'd123 + 8'($urandom_range(0, 3))), 23'($urandom)};
  endfunction

  task automatic write_random_edges();
    logic [9:0] edges [7];
    for (int e = 0; e < 7; e++)
      edges[e] = 10'($urandom);
    write_edges(edges);
  endtask

  // resets
  task automatic reset_pulse(input real delay_ns, input bit core, input bit configuration, input real length_ns);
    #(delay_ns);
    if (core)
      rst_n = 1'b0;
    if (configuration)
      cfg_rst_n = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (configuration)
      cfg_rst_n = 1'b1;
  endtask

  // time from now until just after the first cfg_clk rising edge at or after now + span
  function automatic real after_config_edge(input real span_ns);
    real target;
    real edge_time;
    target = $realtime + span_ns;
    edge_time = cfg_phase_ns + cfg_period_ns * $ceil((target - cfg_phase_ns) / cfg_period_ns);
    return edge_time + 0.1 - $realtime;
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(30.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    check_all_registers(0, 0, "after power-up");
  endtask

  // frame sequencing options
  bit back_to_back = 1'b0;
  bit edge_games = 1'b0;
  bit ridge_games = 1'b0;
  bit poll_status = 1'b0;
  bit solve_ridge_write = 1'b0;
  bit idle_status = 1'b0;
  int pivot_offset = 0;
  int frame_go = 0;

  task automatic stream_frames(input int first, input int count);
    for (int f = first; f < count; f++) begin
      if (!back_to_back || f == first)
        while (frame_go <= f)
          @(negedge clk);
      stream_beats(f, 0, frame_beats[f], back_to_back && f > first);
      if (!(back_to_back && f + 1 < count))
        stop_stream();
    end
  endtask

  task automatic check_frame_status(input int f);
    logic [31:0] value;
    register_read(ADDRESS_STATUS, value);
    if (value[1:0] != status_words[f][1:0])
      fail($sformatf("case %s frame %0d: STATUS[1:0] is %b, expected %b", case_name, f, value[1:0], status_words[f][1:0]));
    if (!value[STATUS_EDGES_READY])
      fail($sformatf("case %s frame %0d: STATUS edges_ready is 0", case_name, f));
    register_write(ADDRESS_STATUS, 32'h3 | ($urandom & 32'hFFFF_FFE0));
    register_read(ADDRESS_STATUS, value);
    if (value[1:0] != 0)
      fail($sformatf("case %s frame %0d: STATUS[1:0] is %b after writing ones to clear", case_name, f, value[1:0]));
  endtask

  task automatic poll_end_of_frame(input int f);
    logic [31:0] value;
    int start;
    while (!first_result_seen[f]) begin
      start = cycle;
      register_read(ADDRESS_STATUS, value);
      if (first_result_seen[f])
        break;
      if (start > last_accept_cycle[f] + 30) begin
        if (!value[STATUS_END_OF_FRAME])
          fail($sformatf("STATUS %h: end of frame bit low %0d cycles after the last beat", value, start - last_accept_cycle[f]));
        if (value[STATUS_INGEST_OPEN])
          fail($sformatf("STATUS %h: ingest open during the end of frame", value));
      end
      if (value[STATUS_PIVOT] && pivot_offset == 0) begin
        pivot_offset = cycle - last_accept_cycle[f];
        $display("pivot status seen %0d cycles after the last beat", pivot_offset);
      end
      repeat (50)
        @(negedge clk);
    end
  endtask

  task automatic control_frames(input int first, input int count, input bit configured);
    logic [31:0] value;
    bit poll_now;
    bit solve_write_now;
    for (int f = first; f < count; f++) begin
      poll_now = poll_status && pivot_offset == 0;
      solve_write_now = solve_ridge_write && pivot_offset > 0;
      if (f == first && !configured) begin
        commit_frame_edges(f);
        register_write(ADDRESS_RIDGE, ridge_games ? random_ridge() : frame_ridge[f]);
        register_write(ADDRESS_STATUS, 32'h3);
      end
      frame_go = f + 1;

      // ingest
      while (!first_beat_seen[f])
        @(negedge clk);
      if (edge_games) begin
        write_random_edges();
        commit_edges();
      end
      if (ridge_games)
        register_write(ADDRESS_RIDGE, frame_ridge[f]);
      while (!last_beat_seen[f])
        @(negedge clk);

      // end of frame
      if (f + 1 < count) begin
        commit_frame_edges(f + 1);
        if (edge_games) begin
          write_random_edges();
          read_and_check(ADDRESS_EDGES_A, -1, -1, "staging edges");
          read_and_check(ADDRESS_EDGES_B, -1, -1, "staging edges");
          read_and_check(ADDRESS_EDGES_C, -1, -1, "staging edges");
        end
      end
      if (poll_now)
        poll_end_of_frame(f);
      if (solve_write_now) begin
        while (cycle < last_accept_cycle[f] + pivot_offset + 40)
          @(negedge clk);
        if (first_result_seen[f])
          $display("note: frame %0d left the solve before the ridge write meant for it", f);
        else
          register_write(ADDRESS_RIDGE, random_ridge());
      end
      while (!first_result_seen[f])
        @(negedge clk);
      check_frame_status(f);
      if (f + 1 < count)
        register_write(ADDRESS_RIDGE, ridge_games ? random_ridge() : frame_ridge[f + 1]);
      while (!frame_done[f])
        @(negedge clk);
      read_and_check(ADDRESS_FRAME_COUNT, -1, frames_since_reset, $sformatf("after frame %0d", f));
      read_and_check(ADDRESS_STALL_COUNT, -1, -1, $sformatf("after frame %0d", f));
      $display("case %s frame %0d: %0d beats, first beat at cycle %0d, last beat %0d, first result %0d, last result %0d, %0d stall cycles",
               case_name, f, frame_beats[f], first_accept_cycle[f], last_accept_cycle[f], first_result_cycle[f],
               last_result_cycle[f], frame_stalls[f]);

      // idle between frames
      if (!back_to_back && f + 1 < count) begin
        repeat ($urandom_range(0, 40))
          @(negedge clk);
        if (idle_status) begin
          while (!sample_ready)
            @(negedge clk);
          register_read(ADDRESS_STATUS, value);
          if (value[4:0] != 5'b10100)
            fail($sformatf("STATUS %h between frames: expected ingest open, edges ready, no end of frame, flags clear", value));
        end
      end
    end
  endtask

  task automatic play_frames(input int first, input int count, input bit configured);
    frame_go = first;
    fork
      stream_frames(first, count);
      control_frames(first, count, configured);
    join
  endtask

  task automatic play_case(input string name);
    load_case(name);
    play_frames(0, case_frames, 1'b0);
  endtask

  // runs
  task automatic run_workload();
    power_up();
    check_ready_hold = 1'b1;
    play_case("workload");
    check_ready_hold = 1'b0;
    $display("FIGURE frame_cycles %0d", last_result_cycle[0] - first_accept_cycle[0] + 1);
    $display("FIGURE frame_samples %0d", 2 * frame_beats[0]);
    $display("FIGURE end_of_frame_cycles %0d", last_result_cycle[0] - last_accept_cycle[0]);
  endtask

  // the end of frame up to the output is a fixed schedule, so the first result beat is offered at the same
  // distance from the last sample beat in both frames, whatever the receiver does
  task automatic run_results();
    int offset;
    power_up();
    check_ready_hold = 1'b1;
    result_ready_force = 1;
    fork
      play_case("cubic");
      begin
        while (!frame_done[0])
          @(negedge clk);
        offset = first_offer_cycle[0] - last_accept_cycle[0];
        $display("first result beat offered %0d cycles after the last sample beat", offset);
        result_ready_force = -1;
        result_ready_waits = 1'b1;
        result_ready_pct = 60;
        while (!last_beat_seen[1])
          @(negedge clk);
        while (!first_offer_seen[1] && cycle <= last_accept_cycle[1] + offset)
          @(negedge clk);
        if (!first_offer_seen[1])
          fatal($sformatf("no result beat offered %0d cycles after the last sample beat, with result_ready low", offset));
        else if (first_offer_cycle[1] - last_accept_cycle[1] != offset)
          fail($sformatf("first result beat offered %0d cycles after the last sample beat, %0d in the frame before",
                         first_offer_cycle[1] - last_accept_cycle[1], offset));
      end
    join
    check_ready_hold = 1'b0;
  endtask

  // read-only registers while frames run
  bit background_reads = 1'b0;

  task automatic read_in_background();
    logic [5:0] address;
    logic [31:0] value;
    while (background_reads) begin
      case ($urandom_range(0, 4))
        0: address = ADDRESS_ID;
        1: address = ADDRESS_PARAMS;
        2: address = ADDRESS_EDGE_COMMIT;
        3: address = ADDRESS_STALL_COUNT;
        default: address = 6'($urandom_range(9, 63));
      endcase
      register_read(address, value);
      check_register(address, value, -1, -1, "read during frames");
      repeat ($urandom_range(0, 60))
        @(negedge cfg_clk);
    end
  endtask

  task automatic run_random();
    power_up();
    sample_gap_pct = 30;
    sample_withdraw_pct = 40;
    result_ready_pct = 60;
    background_reads = 1'b1;
    fork
      read_in_background();
      begin
        play_case("random");
        background_reads = 1'b0;
      end
    join
  endtask

  task automatic run_directed();
    power_up();
    back_to_back = 1'b1;
    play_case("directed");
    play_case("letterbox");
  endtask

  task automatic run_one_cell();
    power_up();
    poll_status = 1'b1;
    solve_ridge_write = 1'b1;
    idle_status = 1'b1;
    ridge_games = 1'b1;
    play_case("one_cell");
    play_case("special");
    play_case("negative_ridge");
  endtask

  task automatic run_grey();
    int stalls;
    power_up();
    play_case("grey");
    stalls = 0;
    for (int f = 0; f < case_frames; f++)
      stalls += frame_stalls[f];
    $display("FIGURE grey_stall_cycles %0d", stalls);
    $display("FIGURE grey_beats %0d", case_beats);
  endtask

  task automatic run_edges();
    power_up();
    edge_games = 1'b1;
    ridge_games = 1'b1;
    idle_status = 1'b1;
    play_case("edges");
  endtask

  // reset during the output, then during ingest, then full frames
  task automatic run_reset_core();
    int half;
    power_up();
    load_case("reset");
    result_ready_pct = 70;

    // rst_n alone while result beats leave
    commit_frame_edges(0);
    register_write(ADDRESS_RIDGE, frame_ridge[0]);
    stream_beats(0, 0, frame_beats[0], 1'b0);
    stop_stream();
    while (!(result_beat >= 100 && result_valid))
      @(negedge clk);
    result_ready_force = 0;
    repeat (3)
      @(negedge clk);
    $display("rst_n alone at result beat %0d, result_valid %b, result_ready %b", result_beat, result_valid, result_ready);
    reset_pulse(period_ns * 0.3, 1'b1, 1'b0, 25.0);
    result_ready_force = 1;
    repeat (100)
      @(negedge clk);
    result_ready_force = -1;
    check_all_registers(0, 0, "after rst_n during the output");

    // rst_n alone while beats stream, with every port busy when it ends
    clear_frame_progress();
    commit_frame_edges(0);
    register_write(ADDRESS_RIDGE, frame_ridge[0]);
    sample_gap_pct = 20;
    half = frame_beats[0] / 2;
    stream_beats(0, 0, half, 1'b0);
    offer_beat(0, half);
    $display("rst_n alone after %0d of %0d beats", half, frame_beats[0]);
    fork
      reset_pulse(period_ns * 0.37, 1'b1, 1'b0, after_config_edge(30.0) - period_ns * 0.37);
    join_none
    while (rst_n)
      @(negedge clk);
    while (core_reset_edges < RESET_EDGES)
      @(negedge clk);
    clear_frame_progress();
    offer_beat(0, 0);
    sample_gap_pct = 0;
    while (!rst_n)
      #(0.01);
    register_write(ADDRESS_EDGES_A, pack_edges(frame_edges[0][0], frame_edges[0][1], frame_edges[0][2]));
    check_all_registers(0, 0, "after rst_n during ingest");
    fork
      begin
        do
          @(negedge clk);
        while (!sample_accepted);
        stream_beats(0, 1, frame_beats[0], 1'b0);
        if (case_frames > 1)
          stream_frames(1, case_frames);
        stop_stream();
      end
      begin
        register_write(ADDRESS_EDGES_B, pack_edges(frame_edges[0][3], frame_edges[0][4], frame_edges[0][5]));
        register_write(ADDRESS_EDGES_C, {22'b0, frame_edges[0][6]});
        register_write(ADDRESS_RIDGE, frame_ridge[0]);
        register_write(ADDRESS_STATUS, 32'h3);
        commit_edges();
        control_frames(0, case_frames, 1'b1);
      end
    join
  endtask

  // rst_n against a busy sample or result port
  function automatic void report_reset_trial(input string port, input string state, input real fraction,
                                             input logic [31:0] edges);
    string taken;
    taken = "";
    for (int n = 1; n < 32; n++)
      if (edges[n])
        taken = {taken, $sformatf(" %0d", n)};
    $display("rst_n fell %0.2f of a clk period after an edge, %s: %s beats taken at edges%s", fraction, state, port,
             taken == "" ? " none" : taken);
    if (!edges[1])
      fail($sformatf("no %s beat taken at the first clk edge after rst_n fell at %0.2f of a period, so the port was not busy",
                     port, fraction));
  endfunction

  task automatic reset_after_edge(input real fraction);
    @(posedge clk);
    reset_sample_edges = '0;
    reset_result_edges = '0;
    reset_pulse(fraction * period_ns, 1'b1, 1'b0, RESET_MIN_NS);
  endtask

  // beats from the first of frame 0 while the host configures the frame, so that a beat held through the last
  // reset is taken once
  task automatic start_frame_zero(input int beats);
    clear_frame_progress();
    fork
      begin
        while (!rst_n)
          @(negedge clk);
        commit_frame_edges(0);
        register_write(ADDRESS_RIDGE, frame_ridge[0]);
      end
      stream_beats(0, 0, beats, 1'b1);
    join
  endtask

  // sample_valid stays 1 from the frame's first beat through the fall, the abandoned frame and the clear, and
  // beat 0 of the next frame is left offered
  task automatic sample_reset_trial(input real fraction, input int beats);
    int next;
    start_frame_zero(beats);
    next = beats;
    offer_beat(0, next);
    fork
      reset_after_edge(fraction);
    join_none
    while (rst_n || core_reset_edges < RESET_EDGES) begin
      @(negedge clk);
      if (sample_accepted) begin
        next++;
        offer_beat(0, next);
      end
    end
    clear_frame_progress();
    offer_beat(0, 0);
    report_reset_trial("sample", $sformatf("%0d beats into a frame", beats), fraction, reset_sample_edges);
  endtask

  // result_ready stays 1, and beat is the one offered in the cycle in which rst_n falls
  task automatic result_reset_trial(input real fraction, input int beat);
    start_frame_zero(frame_beats[0]);
    stop_stream();
    while (!(result_valid && result_beat == beat - 1))
      @(negedge clk);
    reset_after_edge(fraction);
    report_reset_trial("result", $sformatf("result beat %0d offered", beat), fraction, reset_result_edges);
  endtask

  // Each fall lies at a fraction of a clk period after a rising edge and never on an edge: simulation has no
  // metastability, so a fall on the edge would only test the simulator's order of events. A result trial costs a
  // whole end of frame (about 25,000 cycles), so the result port gets three falls and the sample port six. The
  // last result trial falls as beat 517 is offered, so that beat 519 and its result_last are due in the cycle
  // before the third edge, where the port must show neither.
  task automatic run_reset_ports();
    real sample_fractions [6] = '{0.06, 0.23, 0.41, 0.58, 0.76, 0.93};
    real result_fractions [3] = '{0.14, 0.47, 0.81};
    int result_offers [3] = '{150, 330, FRAME_RESULTS - 3};
    power_up();
    load_case("meet");
    sample_gap_pct = 0;
    sample_withdraw_pct = 0;
    result_ready_force = 1;

    foreach (sample_fractions[k])
      sample_reset_trial(sample_fractions[k], 12 + 7 * k);
    foreach (result_fractions[k])
      result_reset_trial(result_fractions[k], result_offers[k]);

    result_ready_force = -1;
    check_all_registers(0, 0, "after rst_n against the busy ports");
  endtask

  // a register write with a reset pulse in one of its cycles
  int experiments = 0;

  task automatic write_under_reset(input bit core, input bit hold, input real offset_ns, input logic [5:0] address,
                                   input logic [31:0] value);
    logic [31:0] second;
    logic [31:0] read_value;
    bit completed;
    bit applied;
    bit commit;
    real length;
    commit = address == ADDRESS_EDGE_COMMIT;
    second = value ^ $urandom;
    completed = 1'b0;
    applied = 1'b0;

    acquire_register_port();
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    length = after_config_edge(offset_ns + RESET_MIN_NS) - offset_ns;
    fork
      reset_pulse(offset_ns, core, !core, length);
    join_none

    // the host gives up the request once the reset has reached the port, unless it holds it
    forever begin
      @(negedge cfg_clk);
      if (reg_req && config_ack_seen) begin
        completed = 1'b1;
        reg_req = 1'b0;
        if (!core)
          shadow_write(address, value);
      end
      if (cfg_reset_edges >= RESET_EDGES)
        applied = 1'b1;
      if (applied && !hold && !completed) begin
        reg_req = 1'b0;
        if (!core)
          shadow_either(address, value);
      end
      if (applied && rst_n && cfg_rst_n)
        break;
    end

    // first cfg_clk cycle after the reset
    transfer_interrupted = 1'b0;
    if (hold && !completed) begin
      wait_register_ack(read_value);
      shadow_write(address, value);
    end else if (commit && core) begin
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDRESS_STATUS;
      wait_register_ack(read_value);
      check_register(ADDRESS_STATUS, read_value, 0, -1, "STATUS read in the first cycle after rst_n");
    end else begin
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = second;
      wait_register_ack(read_value);
      shadow_write(address, second);
    end
    release_register_port();

    if (experiments % 6 == 5)
      check_all_registers(core ? 0 : -1, core ? 0 : -1, $sformatf("after a %s reset at %0.1f ns into a write", core ? "rst_n" : "cfg_rst_n", offset_ns));
    else begin
      read_and_check(commit ? ADDRESS_STATUS : address, -1, -1,
                     $sformatf("after a %s reset at %0.1f ns into a write of %h", core ? "rst_n" : "cfg_rst_n", offset_ns, address));
    end
    experiments++;
  endtask

  task automatic run_reset_cfg();
    logic [31:0] unused;
    real span;
    logic [5:0] targets [5] = '{ADDRESS_EDGES_A, ADDRESS_EDGES_B, ADDRESS_EDGES_C, ADDRESS_RIDGE, ADDRESS_EDGE_COMMIT};
    power_up();
    reference_pct = 50;

    // length of one write, in ns from the request to the acknowledge
    register_write(ADDRESS_RIDGE, 32'h3F80_0000);
    span = (transfer_cycles + 2) * cfg_period_ns;
    $display("register write takes %0d cfg_clk cycles; resets swept over %0.1f ns", transfer_cycles, span);
    $display("FIGURE register_write_cycles %0d", transfer_cycles);

    for (int core = 0; core < 2; core++)
      for (int hold = 0; hold < 2; hold++)
        for (int step = 0; step * 1.1 < span; step++)
          write_under_reset(core[0], hold[0], step * 1.1, targets[experiments % 5], $urandom);
    check_all_registers(-1, 0, "after the reset sweeps");
    $display("%0d register writes with a reset", experiments);
    unused = 0;
  endtask

  // random traffic on every port, then resets at their minimum length
  bit register_traffic = 1'b0;

  task automatic random_register_traffic();
    logic [5:0] address;
    logic [31:0] value;
    while (register_traffic) begin
      case ($urandom_range(0, 9))
        0: address = ADDRESS_EDGE_COMMIT;
        1: address = ADDRESS_STATUS;
        2: address = ADDRESS_EDGES_A;
        3: address = ADDRESS_EDGES_B;
        4: address = ADDRESS_EDGES_C;
        5: address = ADDRESS_RIDGE;
        6: address = ADDRESS_ID;
        default: address = 6'($urandom);
      endcase
      if ($urandom_range(0, 1) == 1 && address != ADDRESS_ID) begin
        register_write(address, $urandom);
      end else begin
        register_read(address, value);
        if (address != ADDRESS_STATUS && address != ADDRESS_FRAME_COUNT)
          check_register(address, value, -1, -1, "random register traffic");
      end
      repeat ($urandom_range(0, 3))
        @(negedge cfg_clk);
    end
  endtask

  task automatic random_traffic(input int cycles);
    register_traffic = 1'b1;
    sample_mode = 2;
    result_ready_pct = 50;
    fork
      random_register_traffic();
      begin
        repeat (cycles)
          @(negedge clk);
        register_traffic = 1'b0;
      end
    join
  endtask

  task automatic run_reset_min();
    reference_pct = 50;

    // power-up state from random inputs, both resets high
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    register_chaos = 1'b1;
    sample_mode = 2;
    result_ready_pct = 50;
    repeat (150) begin
      @(negedge clk);
      scan_en = 1'($urandom);
      scan_in = 16'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    repeat ($urandom_range(5, 40))
      @(negedge clk);

    // both resets together
    @(posedge cfg_clk);
    #(0.1);
    fork
      reset_pulse(0.0, 1'b1, 1'b1, RESET_MIN_NS);
    join_none
    while (cfg_reset_edges < RESET_EDGES)
      @(negedge cfg_clk);
    register_chaos = 1'b0;
    reg_req = 1'b0;
    while (!rst_n)
      #(0.01);
    read_and_check(ADDRESS_ID, -1, -1, "read in the first cycle after both resets");
    repeat (100)
      @(negedge clk);
    sample_mode = 0;
    check_all_registers(0, 0, "after both resets from a random state");

    // rst_n alone in random traffic
    write_random_edges();
    commit_edges();
    random_traffic($urandom_range(200, 400));
    sample_mode = 2;
    register_traffic = 1'b1;
    fork
      random_register_traffic();
      begin
        repeat ($urandom_range(0, 30))
          @(negedge clk);
        @(posedge cfg_clk);
        #(0.1);
        reset_pulse(0.0, 1'b1, 1'b0, RESET_MIN_NS);
        repeat (120)
          @(negedge clk);
        register_traffic = 1'b0;
      end
    join
    sample_mode = 0;
    check_all_registers(-1, -1, "after rst_n alone in random traffic");

    // cfg_rst_n alone in random traffic, during a register transfer
    write_random_edges();
    commit_edges();
    sample_mode = 2;
    register_traffic = 1'b1;
    fork
      random_register_traffic();
      begin
        repeat ($urandom_range(100, 300))
          @(negedge clk);
        while (!reg_req)
          @(negedge cfg_clk);
        #($urandom_range(0, 30) * 0.37);
        reset_pulse(0.0, 1'b0, 1'b1, RESET_MIN_NS);
        repeat (120)
          @(negedge clk);
        register_traffic = 1'b0;
      end
    join
    sample_mode = 0;
    check_all_registers(-1, -1, "after cfg_rst_n alone in random traffic");

    // both resets together in random traffic, then a full frame
    load_case("reset");
    write_random_edges();
    commit_edges();
    random_traffic($urandom_range(200, 400));
    sample_mode = 2;
    repeat ($urandom_range(0, 30))
      @(negedge clk);
    @(posedge cfg_clk);
    #(0.1);
    fork
      reset_pulse(0.0, 1'b1, 1'b1, RESET_MIN_NS);
    join_none
    while (core_reset_edges < RESET_EDGES)
      @(negedge clk);
    sample_mode = 1;
    offer_beat(0, 0);
    result_ready_pct = 100;
    while (!rst_n)
      #(0.01);
    register_write(ADDRESS_EDGES_A, pack_edges(frame_edges[0][0], frame_edges[0][1], frame_edges[0][2]));
    check_all_registers(0, 0, "after both resets in random traffic");
    clear_frame_progress();
    fork
      begin
        do
          @(negedge clk);
        while (!sample_accepted);
        stream_beats(0, 1, frame_beats[0], 1'b0);
        stop_stream();
      end
      begin
        register_write(ADDRESS_EDGES_B, pack_edges(frame_edges[0][3], frame_edges[0][4], frame_edges[0][5]));
        register_write(ADDRESS_EDGES_C, {22'b0, frame_edges[0][6]});
        register_write(ADDRESS_RIDGE, frame_ridge[0]);
        commit_edges();
        control_frames(0, 1, 1'b1);
      end
    join
  endtask

  // requests that meet on one resource
  // both clocks come back to the same relative phase every clock_repeat cycles of clk, so a register request
  // made at the same time after a repeat boundary is carried out at the same clk edge in every frame
  int clock_repeat = 0;
  realtime anchor_time = 0.0;
  int anchor_cycle_value = 0;
  int race_lead_cycles [$];
  bit race_took_new [$];

  localparam int PROBE_READ = 1;
  localparam int PROBE_CLEAR = 2;
  localparam int PROBE_FIND = 3;
  localparam int READY_AFTER_LAST_RESULT = 2;
  localparam int PIVOT_SEARCH_START = 20500;

  task automatic measure_clock_repeat();
    realtime start;
    longint clk_ps;
    longint cfg_ps;
    longint a;
    longint b;
    longint rest;
    @(posedge clk);
    start = $realtime;
    @(posedge clk);
    clk_ps = longint'(($realtime - start) * 1000.0);
    @(posedge cfg_clk);
    start = $realtime;
    @(posedge cfg_clk);
    cfg_ps = longint'(($realtime - start) * 1000.0);
    a = clk_ps;
    b = cfg_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    clock_repeat = int'(cfg_ps / a);
    $display("clk %0d ps and cfg_clk %0d ps repeat their phase every %0d clk cycles", clk_ps, cfg_ps, clock_repeat);
    if (clock_repeat > 2000)
      fatal("the clocks do not repeat their phase within 2000 clk cycles");
  endtask

  task automatic wait_until(input realtime target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // one frame of the meet case; the probe acts on STATUS around the solve's first zero pivot
  task automatic meet_trial(input int shift, input int commit_offset, input int probe_kind, inout real probe_delay,
                            input bit stall_last, input bit count_reads, output bit probe_value);
    logic [31:0] value;
    logic [31:0] previous;
    int count_before;
    int anchor_cycle;
    int reads;
    bit seen_zero;
    realtime request_time;
    realtime ack_time;

    // committed set old, staged set new, flags clear
    while (!sample_ready)
      @(negedge clk);
    commit_frame_edges(0);
    write_edges(frame_edges[1]);
    register_write(ADDRESS_STATUS, 32'h3);
    register_read(ADDRESS_STATUS, value);
    if (value[1:0] != 0)
      fail($sformatf("STATUS %h before a meet frame, flags not cleared", value));
    count_before = frames_since_reset;
    clear_frame_progress();
    probe_value = 1'b0;

    anchor_cycle = (cycle / clock_repeat + 2) * clock_repeat;
    while (cycle < anchor_cycle)
      @(negedge clk);
    anchor_time = $realtime;

    fork
      begin
        sample_mode = 1;
        repeat (40 + shift)
          @(negedge clk);
        offer_beat(0, 0);
        do
          @(negedge clk);
        while (!sample_accepted);
        stream_beats(0, 1, frame_beats[0], 1'b1);
        stop_stream();
        if (last_accept_cycle[0] - first_accept_cycle[0] != frame_beats[0] - 1)
          fail($sformatf("meet frame stalled: %0d beats over %0d cycles", frame_beats[0],
                         last_accept_cycle[0] - first_accept_cycle[0] + 1));
      end

      begin
        repeat (40 + shift + commit_offset)
          @(negedge clk);
        commit_edges();
        request_time = transfer_request_time;
        ack_time = transfer_ack_time;
      end

      begin
        if (probe_kind == PROBE_FIND) begin
          while (!last_beat_seen[0] || cycle < last_accept_cycle[0] + PIVOT_SEARCH_START)
            @(negedge clk);
          seen_zero = 1'b0;
          reads = 0;
          while (!probe_value) begin
            register_read(ADDRESS_STATUS, value);
            reads++;
            if (value[STATUS_PIVOT]) begin
              probe_value = 1'b1;
              probe_delay = transfer_request_time - anchor_time;
            end else begin
              seen_zero = 1'b1;
            end
            if (reads > 100)
              fatal("pivot status not set within 100 reads of the expected solve time");
          end
          if (!seen_zero)
            fatal("pivot status already set at the first read, start the search earlier");
        end else begin
          wait_until(anchor_time + probe_delay - 1.0);
          if (probe_kind == PROBE_CLEAR)
            register_write(ADDRESS_STATUS, 32'h2);
          register_read(ADDRESS_STATUS, value);
          probe_value = value[STATUS_PIVOT];
        end
      end

      if (stall_last) begin
        // ready goes low from the cycle in which beat 519 is first offered
        forever begin
          @(negedge clk);
          #(period_ns * 3.0 / 8.0);
          if (result_beat == FRAME_RESULTS - 1 && result_queue.size() > 0)
            break;
        end
        result_ready_force = 0;
        do
          @(negedge clk);
        while (!result_valid);
        fork
          repeat (80) begin
            @(negedge clk);
            if (!result_valid || !result_last)
              fail("beat 519 withdrawn while result_ready is low");
            if (sample_ready)
              fail("sample_ready high while beat 519 waits");
          end
          begin
            register_read(ADDRESS_STATUS, value);
            if (value[4:3] != 2'b01)
              fail($sformatf("STATUS %h while beat 519 waits: expected end of frame and no ingest", value));
            register_read(ADDRESS_FRAME_COUNT, value);
            if (value != 32'(count_before))
              fail($sformatf("FRAME_COUNT %0d while beat 519 waits, expected %0d", value, count_before));
          end
        join
        result_ready_force = 1;
      end

      if (count_reads) begin
        while (!first_result_seen[0])
          @(negedge clk);
        previous = 32'(count_before);
        reads = 0;
        while (reads < 2) begin
          register_read(ADDRESS_FRAME_COUNT, value);
          if (value != 32'(count_before) && value != 32'(count_before + 1))
            fail($sformatf("FRAME_COUNT %0d around the end of frame %0d", value, count_before + 1));
          if (value < previous)
            fail($sformatf("FRAME_COUNT went back from %0d to %0d", previous, value));
          previous = value;
          if (frame_done[0])
            reads++;
        end
        if (value != 32'(count_before + 1))
          fail($sformatf("FRAME_COUNT %0d after the frame, expected %0d", value, count_before + 1));
      end
    join

    while (!frame_done[0])
      @(negedge clk);
    repeat (4)
      @(negedge clk);
    if (ready_rise_cycle - last_result_cycle[0] != READY_AFTER_LAST_RESULT)
      fail($sformatf("sample_ready rose %0d cycles after the last result beat was accepted, expected %0d",
                     ready_rise_cycle - last_result_cycle[0], READY_AFTER_LAST_RESULT));

    // a commit acknowledged before the first beat must bin the frame, one requested after it must not
    if (ack_time < first_accept_time && race_old)
      fail("EDGE_COMMIT acknowledged before the first beat, but the frame used the old edges");
    if (request_time > first_accept_time && race_new)
      fail("EDGE_COMMIT requested after the first beat, but the frame used the new edges");
    race_lead_cycles.push_back(int'((first_accept_time - request_time) / period_ns));
    race_took_new.push_back(race_new);
    $display("meet frame: shift %0d, commit %0d cycles before the first beat (acknowledged %0d before), %s edges, probe %0d read %b",
             shift, race_lead_cycles[$], int'((first_accept_time - ack_time) / period_ns), race_new ? "new" : "old",
             probe_kind, probe_value);
  endtask

  // a request presented in the cycle after the acknowledge of a write reads the written value
  task automatic write_then_read(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] value;
    acquire_register_port();
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    wait_register_ack(value);
    shadow_write(address, data);
    reg_write = 1'b0;
    reg_wdata = $urandom;
    wait_register_ack(value);
    release_register_port();
    transfer_interrupted = 1'b0;
    check_register(address, value, -1, -1, "read presented in the cycle after a write's acknowledge");
  endtask

  task automatic run_meet();
    real delay;
    bit value;
    bit taken_earlier;
    bit changed;
    int low;
    int high;
    int middle;
    int tie;
    int offsets [10] = '{-24, 0, -12, -5, -8, -6, -2, -4, 6, -7};
    int trial;

    measure_clock_repeat();
    load_case("meet");
    register_write(ADDRESS_RIDGE, frame_ridge[0]);
    race_compare = 1'b1;
    result_ready_force = 1;
    trial = 0;

    // the read that first sees the pivot flag, from a frame at shift 0
    delay = 0.0;
    meet_trial(0, offsets[trial++], PROBE_FIND, delay, 1'b0, 1'b0, value);
    $display("pivot flag first read %0.3f ns after the frame's phase reference", delay);

    // with the read at that time, the flag must read 0 once the frame starts 32 cycles later
    meet_trial(32, offsets[trial++], PROBE_READ, delay, 1'b1, 1'b0, value);
    if (value)
      fatal("pivot flag still read as set with the frame 32 cycles later");

    // first shift at which the read no longer sees the set, so the set lands at the read's own edge
    low = 0;
    high = 32;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      meet_trial(middle, offsets[trial++], PROBE_READ, delay, 1'b0, 1'b0, value);
      if (value)
        low = middle;
      else
        high = middle;
    end
    tie = high;
    $display("a STATUS request at that time meets the pivot set with the frame at shift %0d", tie);

    // a clear one edge after the set clears it; at the set's own edge and one edge before it, the set wins
    meet_trial(tie - 1, offsets[trial++], PROBE_CLEAR, delay, 1'b0, 1'b1, value);
    if (value)
      fail("STATUS clear one edge after the pivot set left the flag set");
    meet_trial(tie, offsets[trial++], PROBE_CLEAR, delay, 1'b0, 1'b0, value);
    if (!value)
      fail("STATUS clear at the edge of the pivot set cleared the flag; the set must win");
    meet_trial(tie + 1, offsets[trial++], PROBE_CLEAR, delay, 1'b0, 1'b0, value);
    if (!value)
      fail("STATUS clear one edge before the pivot set left the flag clear");

    // the commit sweep changes from the new set to the old set exactly once
    taken_earlier = 1'b1;
    for (int lead = 40; lead >= -20; lead--)
      foreach (race_lead_cycles[i])
        if (race_lead_cycles[i] == lead) begin
          if (race_took_new[i] && !taken_earlier)
            fail($sformatf("EDGE_COMMIT %0d cycles before the first beat took effect, an earlier one did not", lead));
          taken_earlier = race_took_new[i];
        end
    changed = 1'b0;
    foreach (race_took_new[i])
      changed = changed | (race_took_new[i] != race_took_new[0]);
    if (!changed)
      fail("the EDGE_COMMIT sweep never changed outcome");
    race_compare = 1'b0;
    result_ready_force = -1;

    write_then_read(ADDRESS_RIDGE, $urandom);
    write_then_read(ADDRESS_EDGES_B, $urandom);
    check_all_registers(-1, frames_since_reset, "after the meet frames");
  endtask

  // stall count: directed frames, the order of a read against the sample_last acceptance, and resets
  localparam int STALL_ONE_CELL = 0;
  localparam int STALL_SINGLE = 1;
  localparam int STALL_BANK_ZERO = 2;
  localparam int STALL_ROTATING = 3;
  localparam int STALL_REQUEST_CYCLES = 130;
  localparam int STALL_BODY_START = 4;
  localparam int STALL_SWEEP = 10;

  int stall_tie = -1;
  realtime stall_request_offset = -1.0;
  bit stall_body_done = 1'b0;

  function automatic void clear_progress_of(input int f);
    first_beat_seen[f] = 1'b0;
    last_beat_seen[f] = 1'b0;
    first_result_seen[f] = 1'b0;
    first_offer_seen[f] = 1'b0;
    frame_done[f] = 1'b0;
    frame_stalls[f] = 0;
  endfunction

  function automatic string stall_frame_name(input int f);
    case (f)
      STALL_ONE_CELL: return "one cell";
      STALL_SINGLE: return "one conflicting beat";
      STALL_BANK_ZERO: return "bank 0 in every beat";
      default: return "one bank per beat";
    endcase
  endfunction

  // next phase reference of the two clocks, at least lead cycles ahead
  task automatic stall_anchor(input int lead);
    anchor_cycle_value = ((cycle + lead) / clock_repeat + 1) * clock_repeat;
    while (cycle < anchor_cycle_value)
      @(negedge clk);
    anchor_time = $realtime;
  endtask

  // the request must leave at the same time after every phase reference, or the sweeps mean nothing
  task automatic stall_timed_request(input bit write, input logic [5:0] address, output logic [31:0] value);
    wait_until(anchor_time + STALL_REQUEST_CYCLES * period_ns - 1.0);
    register_transfer(write, address, $urandom, value);
    if (stall_request_offset < 0.0)
      stall_request_offset = transfer_request_time - anchor_time;
    else if (transfer_request_time - anchor_time > stall_request_offset + 0.01
             || transfer_request_time - anchor_time < stall_request_offset - 0.01)
      fatal($sformatf("timed request made %0.3f ns after the phase reference, earlier ones at %0.3f ns",
                      transfer_request_time - anchor_time, stall_request_offset));
  endtask

  // offers the sample_last beat of frame f for the edge of step cycle target, after a gap
  task automatic stall_close(input int f, input int target);
    if (cycle >= target - 1)
      fatal($sformatf("frame %s still streaming %0d cycles before its planned sample_last beat", stall_frame_name(f),
                      target - cycle));
    while (cycle < target - 1)
      @(negedge clk);
    if (!sample_ready)
      fatal($sformatf("sample_ready low at the edge planned for the sample_last beat of frame %s", stall_frame_name(f)));
    sample_mode = 1;
    offer_beat(f, frame_beats[f] - 1);
    @(negedge clk);
    stop_stream();
    if (!last_beat_seen[f] || last_accept_cycle[f] != target)
      fatal($sformatf("sample_last beat of frame %s not accepted at the planned edge", stall_frame_name(f)));
  endtask

  // all beats but the last from the current cycle, with beat 0 held until taken
  task automatic stall_body(input int f, input int gap_pct, input int withdraw_pct);
    stall_body_done = 1'b0;
    sample_gap_pct = gap_pct;
    sample_withdraw_pct = withdraw_pct;
    stream_beats(f, 0, frame_beats[f] - 1, 1'b1);
    stop_stream();
    sample_gap_pct = 0;
    sample_withdraw_pct = 0;
    stall_body_done = 1'b1;
  endtask

  // STALL_COUNT after frame f closed, against the monitor and the cycle identity. A frame of one cell never holds
  // a lane and bank 0 in every beat must stall. The other counts depend on when the skid buffer drops
  // sample_ready, which the ports do not fix, so the monitor alone gives them.
  task automatic stall_check_closed(input int f, input string context_text);
    logic [31:0] value;
    register_read(ADDRESS_STALL_COUNT, value);
    check_register(ADDRESS_STALL_COUNT, value, -1, -1, context_text);
    if (closed_span != closed_beats - 1 + int'(value) + closed_gaps)
      fail($sformatf("%s: %0d edges from the first beat to the sample_last beat, but %0d beats, STALL_COUNT %0d and %0d gaps",
                     context_text, closed_span, closed_beats, value, closed_gaps));
    if (f == STALL_ONE_CELL && value != 0)
      fail($sformatf("%s: STALL_COUNT %0d for a frame of one cell", context_text, value));
    if (f == STALL_BANK_ZERO && stall_expected == 0)
      fail($sformatf("%s: %0d beats with two cells of bank 0 each never stalled", context_text, closed_beats));
    $display("%s: frame %s, %0d beats over %0d edges, %0d gaps, STALL_COUNT %0d", context_text, stall_frame_name(f),
             closed_beats, closed_span, closed_gaps, value);
  endtask

  // rst_n alone, a read in the first cycle after it, and the commit that opens the ingest
  task automatic stall_restart();
    logic [31:0] value;
    stop_stream();
    reset_pulse(period_ns * 0.37, 1'b1, 1'b0, RESET_MIN_NS);
    register_read(ADDRESS_STALL_COUNT, value);
    check_register(ADDRESS_STALL_COUNT, value, -1, -1, "read in the first cycle after rst_n");
    if (value != 0)
      fail($sformatf("STALL_COUNT %0d in the first cycle after rst_n", value));
    commit_edges();
    clear_frame_progress();
    while (!sample_ready)
      @(negedge clk);
  endtask

  // one frame of bank 0 after a reset, sample_last at step cycle anchor + target, a read at the fixed time
  task automatic stall_calibration_trial(input int target, output bit read_new);
    logic [31:0] value;
    stall_restart();
    stall_anchor(20);
    fork
      begin
        repeat (STALL_BODY_START)
          @(negedge clk);
        stall_body(STALL_BANK_ZERO, 0, 0);
        stall_close(STALL_BANK_ZERO, anchor_cycle_value + target);
      end
      stall_timed_request(1'b0, ADDRESS_STALL_COUNT, value);
    join
    if (stall_expected == 0)
      fatal("a frame with two cells of bank 0 in every beat did not stall");
    if (value != 0 && value != stall_expected)
      fail($sformatf("STALL_COUNT %0d around the sample_last beat, expected 0 or %0d", value, stall_expected));
    read_new = value == stall_expected;
  endtask

  // one sweep frame, with the next frame's beat 0 offered from this frame's sample_last beat on if asked
  task automatic stall_sweep_trial(input int f, input int target, input bit held, input bit gaps, input int next_f,
                                   output bit stall_new, output bit frame_new);
    logic [31:0] value;
    logic [31:0] old_count;
    int old_frames;
    int beats;

    // body, then a read while the frame runs
    beats = frame_beats[f];
    if (!held) begin
      clear_progress_of(f);
      stall_anchor(20);
      if (f != STALL_ONE_CELL || gaps)
        fork
          begin
            repeat (STALL_BODY_START)
              @(negedge clk);
            stall_body(f, gaps ? 30 : 0, 40);
          end
        join_none
    end
    old_count = stall_expected;
    if (!(f == STALL_ONE_CELL && !gaps)) begin
      while (!first_beat_seen[f])
        @(negedge clk);
      register_read(ADDRESS_STALL_COUNT, value);
      check_register(ADDRESS_STALL_COUNT, value, -1, -1, "read while the next frame runs");
      if (value != old_count)
        fail($sformatf("STALL_COUNT %0d while frame %s runs, the frame before counted %0d", value, stall_frame_name(f),
                       old_count));
      while (!stall_body_done)
        @(negedge clk);
      if (held)
        stall_anchor(20);
    end

    // sample_last beat against the timed read, a frame of one cell without gaps taken at one beat a cycle
    fork
      begin
        if (f == STALL_ONE_CELL && !gaps) begin
          while (cycle < anchor_cycle_value + target - beats)
            @(negedge clk);
          sample_gap_pct = 0;
          sample_withdraw_pct = 0;
          stream_beats(f, 0, beats, 1'b1);
          stop_stream();
          if (last_accept_cycle[f] - first_accept_cycle[f] != beats - 1 || last_accept_cycle[f] != anchor_cycle_value + target)
            fail($sformatf("one-cell frame of %0d beats taken over %0d edges, ending %0d cycles from the planned edge", beats,
                           last_accept_cycle[f] - first_accept_cycle[f] + 1, last_accept_cycle[f] - anchor_cycle_value - target));
        end else begin
          stall_close(f, anchor_cycle_value + target);
        end
        if (next_f >= 0) begin
          clear_progress_of(next_f);
          fork
            stall_body(next_f, next_f == STALL_ONE_CELL ? 30 : 0, 40);
          join_none
        end
      end
      stall_timed_request(1'b0, ADDRESS_STALL_COUNT, value);
    join
    if (stall_expected == old_count)
      fatal($sformatf("sweep frames in a row with the same count %0d", old_count));
    if (value != old_count && value != stall_expected)
      fail($sformatf("STALL_COUNT %0d around the sample_last beat, expected %0d or %0d", value, old_count, stall_expected));
    stall_new = value == stall_expected;
    stall_check_closed(f, $sformatf("sweep, sample_last at %0d", target));

    // beat 519 held, then taken at the same offset from a phase reference, against a timed FRAME_COUNT read
    forever begin
      @(negedge clk);
      #(period_ns * 3.0 / 8.0);
      if (result_beat == FRAME_RESULTS - 1 && result_queue.size() > 0)
        break;
    end
    result_ready_force = 0;
    old_frames = frames_since_reset;
    stall_anchor(20);
    fork
      begin
        while (cycle < anchor_cycle_value + target - 1)
          @(negedge clk);
        result_ready = 1'b1;
        result_ready_force = 1;
      end
      stall_timed_request(1'b0, ADDRESS_FRAME_COUNT, value);
    join
    while (!frame_done[f])
      @(negedge clk);
    if (last_result_cycle[f] != anchor_cycle_value + target)
      fatal($sformatf("beat 519 taken %0d cycles from the planned edge", last_result_cycle[f] - anchor_cycle_value - target));
    if (value != 32'(old_frames) && value != 32'(old_frames + 1))
      fail($sformatf("FRAME_COUNT %0d around beat 519, expected %0d or %0d", value, old_frames, old_frames + 1));
    frame_new = value == 32'(old_frames + 1);
    if (next_f >= 0) begin
      while (!first_beat_seen[next_f])
        @(negedge clk);
      if (first_accept_cycle[next_f] - last_result_cycle[f] != READY_AFTER_LAST_RESULT)
        fail($sformatf("beat held through the end of frame taken %0d edges after the last result beat, expected %0d",
                       first_accept_cycle[next_f] - last_result_cycle[f], READY_AFTER_LAST_RESULT));
    end
  endtask

  // a one-cell frame of the meet case whose first beat is taken at step cycle anchor + target, against an
  // EDGE_COMMIT at the time of the timed read
  task automatic stall_commit_trial(input int target, output bit took_new);
    logic [31:0] unused;
    while (!sample_ready)
      @(negedge clk);
    commit_frame_edges(0);
    write_edges(frame_edges[1]);
    clear_frame_progress();
    race_compare = 1'b1;
    stall_anchor(20);
    fork
      begin
        while (cycle < anchor_cycle_value + target - 1)
          @(negedge clk);
        stream_beats(0, 0, frame_beats[0], 1'b1);
        stop_stream();
        if (first_accept_cycle[0] != anchor_cycle_value + target)
          fatal($sformatf("first beat taken %0d cycles from the planned edge", first_accept_cycle[0] - anchor_cycle_value - target));
      end
      stall_timed_request(1'b1, ADDRESS_EDGE_COMMIT, unused);
    join
    while (!frame_done[0])
      @(negedge clk);
    race_compare = 1'b0;
    if (race_old == race_new)
      fail($sformatf("frame with its first beat at %0d matched %s edge set", target, race_old ? "either" : "neither"));
    took_new = race_new;
    $display("EDGE_COMMIT at the time of the timed read, first beat at %0d: %s edges", target, took_new ? "new" : "old");
  endtask

  task automatic run_stall_count();
    logic [31:0] value;
    int request;
    int acknowledge;
    int changes;
    int frame_changes;
    bit read_new;
    bit previous_new;
    bit frame_new;
    int order [STALL_SWEEP] = '{STALL_BANK_ZERO, STALL_ONE_CELL, STALL_ROTATING, STALL_SINGLE, STALL_BANK_ZERO,
                                STALL_ONE_CELL, STALL_ROTATING, STALL_BANK_ZERO, STALL_ONE_CELL, STALL_ROTATING};
    bit gaps [STALL_SWEEP] = '{0, 0, 1, 1, 1, 1, 0, 1, 0, 1};
    int shifts [STALL_SWEEP] = '{-1, 2, -4, 0, 3, -2, 1, -5, 4, -3};
    bit sweep_new [STALL_SWEEP];
    bit sweep_frame_new [STALL_SWEEP];
    int half;

    power_up();
    measure_clock_repeat();
    load_case("stall_count");
    result_ready_force = 1;

    // the edge that carries out the timed read lies between its request and its acknowledge
    stall_anchor(20);
    stall_timed_request(1'b0, ADDRESS_STALL_COUNT, value);
    request = transfer_request_cycle - anchor_cycle_value;
    acknowledge = transfer_ack_cycle - anchor_cycle_value;
    $display("timed read requested at cycle %0d and acknowledged by cycle %0d after the phase reference", request, acknowledge);

    // calibration after rst_n (old count 0), one cycle at a time from before the request to after the acknowledge
    changes = 0;
    previous_new = 1'b1;
    for (int target = request - 1; target <= acknowledge + 1; target++) begin
      stall_calibration_trial(target, read_new);
      if (read_new != previous_new) begin
        changes++;
        if (read_new)
          fail($sformatf("STALL_COUNT read sees the count of a frame closed at %0d but not one closed earlier", target));
        else
          stall_tie = target;
      end
      previous_new = read_new;
    end
    if (changes != 1 || previous_new)
      fail($sformatf("the calibration sweep changed from the new count to 0 %0d times, ending at %s", changes,
                     previous_new ? "the new count" : "0"));
    $display("the timed read returns the count before a sample_last beat taken at cycle %0d or later", stall_tie);
    if (stall_tie < 0)
      fatal("no sample_last edge of the calibration met the timed read");

    // sweep of ten frames across the same edge, each frame's count different from the one before
    stall_restart();
    register_write(ADDRESS_RIDGE, frame_ridge[0]);
    for (int k = 0; k < STALL_SWEEP; k++) begin
      stall_sweep_trial(order[k], stall_tie + shifts[k], k > 0 && (gaps[k] || order[k] != STALL_ONE_CELL), gaps[k],
                        k + 1 < STALL_SWEEP && (gaps[k + 1] || order[k + 1] != STALL_ONE_CELL) ? order[k + 1] : -1,
                        sweep_new[k], sweep_frame_new[k]);
      $display("sweep frame %0d: sample_last and beat 519 at %0d, STALL_COUNT read %s, FRAME_COUNT read %s", k,
               stall_tie + shifts[k], sweep_new[k] ? "new" : "old", sweep_frame_new[k] ? "new" : "old");
    end
    // A request at a fixed time after a phase reference is carried out at the same edge in every frame, so the
    // sweep must change where the calibration did. FRAME_COUNT changes at an edge of its own and is held only to
    // one change.
    changes = 0;
    frame_changes = 0;
    for (int shift = -5; shift <= 4; shift++)
      foreach (shifts[k])
        if (shifts[k] == shift) begin
          if (sweep_new[k] != (shift < 0))
            fail($sformatf("STALL_COUNT read returned the %s count with sample_last %0d cycles from the calibrated edge",
                           sweep_new[k] ? "new" : "old", shift));
          if (shift > -5 && sweep_new[k] != read_new)
            changes++;
          if (shift > -5 && sweep_frame_new[k] != frame_new)
            frame_changes++;
          read_new = sweep_new[k];
          frame_new = sweep_frame_new[k];
        end
    if (changes != 1)
      fail($sformatf("the STALL_COUNT sweep changed outcome %0d times", changes));
    if (frame_changes > 1 || (frame_changes == 1 && frame_new))
      fail($sformatf("the FRAME_COUNT reads around beat 519 changed outcome %0d times, the latest beat read %s", frame_changes,
                     frame_new ? "new" : "old"));

    // rst_n in mid-frame after stalls, with the next frame's beat 0 offered through the reset and the clear
    while (!sample_ready)
      @(negedge clk);
    clear_frame_progress();
    half = frame_beats[STALL_BANK_ZERO] / 2;
    sample_gap_pct = 0;
    sample_withdraw_pct = 0;
    stream_beats(STALL_BANK_ZERO, 0, half, 1'b1);
    offer_beat(STALL_BANK_ZERO, half);
    if (stall_running == 0)
      fatal($sformatf("no stall counted in %0d beats with two cells of bank 0 each", half));
    $display("rst_n after %0d beats and %0d stall cycles, STALL_COUNT holding %0d", half, stall_running, stall_expected);
    fork
      reset_pulse(period_ns * 0.37, 1'b1, 1'b0, after_config_edge(RESET_MIN_NS) - period_ns * 0.37);
    join_none
    while (rst_n)
      @(negedge clk);
    while (core_reset_edges < RESET_EDGES)
      @(negedge clk);
    clear_frame_progress();
    offer_beat(STALL_BANK_ZERO, 0);
    while (!rst_n)
      #(0.01);
    register_read(ADDRESS_STALL_COUNT, value);
    check_register(ADDRESS_STALL_COUNT, value, -1, -1, "read in the first cycle after rst_n in mid-frame");
    if (value != 0)
      fail($sformatf("STALL_COUNT %0d in the first cycle after rst_n in mid-frame", value));
    fork
      begin
        do
          @(negedge clk);
        while (!sample_accepted);
        stream_beats(STALL_BANK_ZERO, 1, frame_beats[STALL_BANK_ZERO] - 1, 1'b0);
        stop_stream();
      end
      begin
        commit_edges();
        register_write(ADDRESS_RIDGE, frame_ridge[STALL_BANK_ZERO]);
      end
    join
    repeat (40)
      @(negedge clk);
    stall_close(STALL_BANK_ZERO, cycle + 2);
    stall_check_closed(STALL_BANK_ZERO, "first frame after rst_n in mid-frame");

    // cfg_rst_n alone and a write leave the register as it was
    reset_pulse(0.61, 1'b0, 1'b1, RESET_MIN_NS);
    register_read(ADDRESS_STALL_COUNT, value);
    check_register(ADDRESS_STALL_COUNT, value, -1, -1, "read in the first cycle after cfg_rst_n");
    if (value != stall_expected || value == 0)
      fail($sformatf("STALL_COUNT %0d in the first cycle after cfg_rst_n, it held %0d", value, stall_expected));
    register_write(ADDRESS_STALL_COUNT, ~stall_expected);
    read_and_check(ADDRESS_STALL_COUNT, -1, -1, "after a write to STALL_COUNT");
    while (!frame_done[STALL_BANK_ZERO])
      @(negedge clk);
    result_ready_force = -1;
    read_and_check(ADDRESS_FRAME_COUNT, -1, 1, "after the frame that followed rst_n");
    check_all_registers(-1, 1, "at the end of the stall count run");

    // The bench takes a write and a read requested at the same time after a phase reference to be carried out
    // at the same edge, as the STATUS clear of the results run does. A commit carried out at the edge that takes
    // a first beat leaves the frame on the old edges, one carried out an edge earlier gives it the new ones, so
    // these two frames place the copy to STALL_COUNT at the edge that takes the sample_last beat.
    load_case("meet");
    result_ready_force = 1;
    register_write(ADDRESS_RIDGE, frame_ridge[0]);
    stall_commit_trial(stall_tie, read_new);
    if (read_new)
      fail($sformatf("EDGE_COMMIT at the time of the timed read took effect for a first beat at %0d, where STALL_COUNT still read the old count",
                     stall_tie));
    stall_commit_trial(stall_tie + 1, read_new);
    if (!read_new)
      fail($sformatf("EDGE_COMMIT at the time of the timed read missed a first beat at %0d, where STALL_COUNT already read the new count",
                     stall_tie + 1));
    result_ready_force = -1;
  endtask

  // reference bus patterns
  task automatic reference_beat(input bit valid);
    @(negedge clk);
    ref_in_valid = valid;
    ref_in_data = random_reference();
  endtask

  task automatic run_ref_bus();
    power_up();
    reference_mode = 2;

    // single pulses with growing gaps
    for (int gap = 1; gap <= 6; gap++) begin
      reference_beat(1'b1);
      repeat (gap)
        reference_beat(1'b0);
    end

    // back-to-back runs
    for (int run = 2; run <= 8; run++) begin
      repeat (run)
        reference_beat(1'b1);
      repeat (3)
        reference_beat(1'b0);
    end

    // alternating, then a long idle
    repeat (20) begin
      reference_beat(1'b1);
      reference_beat(1'b0);
    end
    repeat (30)
      reference_beat(1'b0);

    // resets alone and together in traffic
    reference_mode = 1;
    reference_pct = 45;
    repeat (200)
      @(negedge clk);
    reset_pulse(0.29, 1'b1, 1'b0, RESET_MIN_NS);
    repeat (100)
      @(negedge clk);
    reset_pulse(0.61, 1'b0, 1'b1, RESET_MIN_NS);
    repeat (100)
      @(negedge clk);
    reset_pulse(0.13, 1'b1, 1'b1, 80.0);
    repeat (200)
      @(negedge clk);
    reference_pct = 15;
    repeat (300)
      @(negedge clk);
    reference_pct = 85;
    repeat (300)
      @(negedge clk);
    $display("%0d reference beats checked", reference_beats);
    check_all_registers(0, 0, "after the reference bus run");
  endtask

  // main
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shadow_reset();
    reference_valid_pipe[0] = 1'b0;
    reference_valid_pipe[1] = 1'b0;
    reference_data_pipe[0] = '0;
    reference_data_pipe[1] = '0;
    clear_frame_progress();
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "directed": run_directed();
      "one_cell": run_one_cell();
      "grey": run_grey();
      "edges": run_edges();
      "reset_core": begin
        run_reset_core();
        run_reset_ports();
      end
      "reset_cfg": run_reset_cfg();
      "reset_min": run_reset_min();
      "ref_bus": run_ref_bus();
      "results": begin
        run_results();
        run_meet();
      end
      "stall_count": run_stall_count();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    repeat (20)
      @(negedge clk);
    if (result_queue.size() != 0 || result_beat != 0)
      fail($sformatf("%0d frames still owe result beats at the end", result_queue.size()));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
