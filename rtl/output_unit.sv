module output_unit
  import pamlico_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic done,
  input  logic [COEFFICIENTS-1:0][31:0] coefficients,
  output logic [BANKS-1:0][ACCESS_BITS-1:0] access,
  input  logic [BANKS-1:0] response_valid,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] response_data,
  output logic result_valid,
  input  logic result_ready,
  output logic result_last,
  output logic [63:0] result_data
);

  localparam int CELLS = 512;
  localparam int DEPTH = 8;

  logic active;
  logic sending_coefficients;
  logic [2:0] coefficient_index;
  logic [9:0] read_count;
  logic [3:0] outstanding;
  logic issue;
  logic [2:0] read_bank;
  logic clear_pending;
  logic [2:0] clear_bank;
  logic [ROW_BITS-1:0] clear_row;
  logic [8:0] arrival_count;
  logic arrival;
  logic [63:0] arrival_data;
  logic [DEPTH-1:0][63:0] queue;
  logic [DEPTH-1:0] queue_last;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queued;
  logic offer;
  logic offer_last;
  logic [63:0] offer_data;
  logic pop;
  logic advance;
  logic spare_valid;
  logic spare_last;
  logic [63:0] spare_data;

  // reads are issued only against free queue entries, counting the reads
  // still in flight, so a stalled result port never overruns the queue.
  assign issue = active && !read_count[9] && outstanding < 4'(DEPTH);
  assign read_bank = 3'(read_count[8:6] + read_count[5:3] + 3'(3 * read_count[2:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_count <= '0;
      clear_pending <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      read_count <= '0;
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= issue;
      if (issue) begin
        read_count <= read_count + 10'd1;
      end
      if (done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      clear_bank <= read_bank;
      clear_row <= read_count[5:0];
    end
  end

  // read each cell, then clear its row behind it
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        access[b] <= '0;
      end else if (issue && read_bank == 3'(b)) begin
        access[b] <= {1'b1, ACCESS_READ, read_count[5:0], 2'd0, 64'd0};
      end else if (clear_pending && clear_bank == 3'(b)) begin
        access[b] <= {1'b1, ACCESS_CLEAR, clear_row, 2'd0, 64'd0};
      end else begin
        access[b] <= '0;
      end
    end
  end

  // read data queue
  always_comb begin
    arrival = 1'b0;
    arrival_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      arrival = arrival || response_valid[b];
      arrival_data = arrival_data | (response_data[b] & {64{response_valid[b]}});
    end
  end

  // the last beat is marked as it enters the queue
  always_ff @(posedge clk) begin
    if (arrival) begin
      queue[write_pointer] <= arrival_data;
      queue_last[write_pointer] <= arrival_count == 9'(CELLS - 1);
    end
  end

  // next beat, from the coefficients or the queue head
  assign offer = active && !spare_valid && (sending_coefficients || queued != 4'd0);
  assign offer_last = !sending_coefficients && queue_last[read_pointer];
  assign offer_data = sending_coefficients ? {coefficients[2 * coefficient_index + 1], coefficients[2 * coefficient_index]} : queue[read_pointer];
  assign pop = offer && !sending_coefficients;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      sending_coefficients <= 1'b1;
      coefficient_index <= '0;
    end else if (offer && sending_coefficients) begin
      coefficient_index <= coefficient_index + 3'd1;
      if (coefficient_index == 3'(COEFFICIENTS / 2 - 1)) begin
        sending_coefficients <= 1'b0;
      end
    end
  end

  // the result register has a spare entry behind it, so result_ready only
  // steers the result register and never reaches the queue or the reads.
  assign advance = !result_valid || result_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      if (spare_valid) begin
        result_valid <= 1'b1;
        result_last <= spare_last;
        spare_valid <= 1'b0;
      end else begin
        result_valid <= offer;
        result_last <= offer && offer_last;
      end
    end else if (offer) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      spare_last <= offer_last;
      spare_data <= offer_data;
    end
    if (advance) begin
      result_data <= spare_valid ? spare_data : offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      outstanding <= '0;
      arrival_count <= '0;
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 3'd1;
        arrival_count <= arrival_count + 9'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queued <= queued + 4'(arrival) - 4'(pop);
      outstanding <= outstanding + 4'(issue) - 4'(pop);
    end
  end

  // the phase ends on the edge that takes the last beat, and this unit's
  // clock stops with it, so done comes straight from the handshake.
  assign done = result_valid && result_ready && result_last;

endmodule
