module ingest
  import pamlico_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        sample_valid,
  output logic                        sample_ready,
  input  logic                        sample_last,
  input  logic [2*SAMPLE_BITS-1:0]    sample_data,
  input  logic                        frame_start,
  input  logic [EDGES*10-1:0]         committed_edges,
  output logic                        frame_first,
  output logic [31:0]                 stall_count,
  output logic                        overflow_set,
  output logic                        beat_valid,
  input  logic                        beat_ready,
  output logic                        beat_last,
  output logic [1:0][2:0]             beat_bank,
  output logic [1:0][ROW_BITS-1:0]    beat_row,
  output logic [1:0][SAMPLE_BITS-1:0] beat_sample
);

  // The skid buffer must take every beat of the three stages plus the one
  // accepted under the registered ready, so four entries keep one beat a cycle.
  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 1 + 2 * (3 + SAMPLE_BITS);

  logic accept;
  logic consume;

  assign accept = sample_valid & sample_ready;
  assign consume = beat_valid & beat_ready;

  // frame window
  logic open;
  logic open_next;
  logic first_pending;

  assign open_next = (open & ~(accept & sample_last)) | frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      first_pending <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      open <= open_next;
      first_pending <= frame_start | (first_pending & ~accept);
      frame_first <= first_pending & accept;
    end
  end

  stall_counter stalls (
    .clk(clk),
    .rst(rst),
    .frame_open(open),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_last(sample_last),
    .stall_count(stall_count)
  );

  // working edges follow the committed set until the frame's first beat
  logic [EDGES-1:0][9:0] edges;

  always_ff @(posedge clk) begin
    if (first_pending) begin
      edges <= committed_edges;
    end
  end

  // input register
  logic                        input_valid;
  logic                        input_last;
  logic [1:0][SAMPLE_BITS-1:0] input_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
    input_last <= sample_last;
    input_sample <= sample_data;
  end

  // frame sample count
  logic [23:0] sample_count;
  logic [23:0] sample_count_next;

  assign sample_count_next = sample_count + 24'd2;

  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      sample_count <= '0;
    end else if (input_valid & ~sample_count[23]) begin
      sample_count <= sample_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_set <= 1'b0;
    end else begin
      overflow_set <= input_valid & ~sample_count[23] & sample_count_next[23];
    end
  end

  // bin stage
  logic                        bin_valid;
  logic                        bin_last;
  logic [1:0][2:0]             bin_luma;
  logic [1:0][SAMPLE_BITS-1:0] bin_sample;
  logic [1:0][2:0]             luma_count;

  for (genvar l = 0; l < 2; l++) begin : g_bin
    logic [EDGES-1:0] at_or_below;

    for (genvar e = 0; e < EDGES; e++) begin : g_edge
      assign at_or_below[e] = edges[e] <= input_sample[l][9:0];
    end

    assign luma_count[l] = 3'(at_or_below[0]) + 3'(at_or_below[1]) + 3'(at_or_below[2]) + 3'(at_or_below[3])
                       + 3'(at_or_below[4]) + 3'(at_or_below[5]) + 3'(at_or_below[6]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= input_valid;
    end
    bin_last <= input_last;
    bin_luma <= luma_count;
    bin_sample <= input_sample;
  end

  // hash stage
  logic                        hash_valid;
  logic [ENTRY_BITS-1:0]       hash_entry;
  logic [1:0][2:0]             bank;

  for (genvar l = 0; l < 2; l++) begin : g_hash
    assign bank[l] = bin_luma[l] + bin_sample[l][19:17] + 3'(3 * bin_sample[l][29:27]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= bin_valid;
    end
    hash_entry <= {bin_last, bank, bin_sample};
  end

  // skid buffer
  // The hash entry is written at the write pointer in every valid cycle, and
  // the pointer moves only when the crossbar does not take the entry directly.
  logic [DEPTH-1:0][ENTRY_BITS-1:0] buffer;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       buffer_count;
  logic [2:0]                       buffer_count_next;
  logic                             buffer_empty;
  logic                             push;
  logic                             pop;
  logic [ENTRY_BITS-1:0]            head;

  assign push = hash_valid & ~(buffer_empty & consume);
  assign pop = consume & ~buffer_empty;
  assign buffer_count_next = buffer_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      buffer[write_pointer] <= hash_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      buffer_empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      buffer_count <= buffer_count_next;
      buffer_empty <= buffer_count_next == 3'd0;
    end
  end

  assign head = buffer_empty ? hash_entry : buffer[read_pointer];
  assign beat_valid = hash_valid | ~buffer_empty;
  assign {beat_last, beat_bank, beat_sample} = head;

  for (genvar l = 0; l < 2; l++) begin : g_row
    assign beat_row[l] = {beat_sample[l][19:17], beat_sample[l][29:27]};
  end

  // registered ready from the beats held in the ingest
  logic [2:0] held;
  logic [2:0] held_next;
  logic       room_taken;
  logic       room_kept;

  assign held_next = held + 3'(accept);
  assign room_kept = held_next <= 3'(DEPTH - 1);
  assign room_taken = held_next <= 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      sample_ready <= 1'b0;
    end else begin
      held <= held_next - 3'(consume);
      sample_ready <= open_next & (consume ? room_taken : room_kept);
    end
  end

  frame_opens_empty: assert property (@(posedge clk) disable iff (rst)
    !(frame_start && (open || held != 3'd0)));
  skid_never_overflows: assert property (@(posedge clk) disable iff (rst)
    !(hash_valid && buffer_count == 3'(DEPTH)));

endmodule
