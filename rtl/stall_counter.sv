module stall_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_open,
  input  logic        sample_valid,
  input  logic        sample_ready,
  input  logic        sample_last,
  output logic [31:0] stall_count
);

  logic stall;
  logic close;
  logic [31:0] count;

  // a frame opens at the edge that raises sample_ready, so no stall can come before its first beat
  assign stall = frame_open & sample_valid & ~sample_ready;
  assign close = sample_valid & sample_ready & sample_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 32'd0;
      stall_count <= 32'd0;
    end else if (close) begin
      count <= 32'd0;
      stall_count <= count;
    end else if (stall && count != 32'hFFFF_FFFF) begin
      count <= count + 32'd1;
    end
  end

endmodule
