module register_port (
  input  logic clk,
  input  logic rst,

  // host side
  input  logic reg_req,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic request_toggle,
  output logic request_write,
  output logic [5:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge_toggle,
  input  logic [31:0] read_data
);

  logic acknowledge_seen;
  logic acknowledge_taken;
  logic pending;
  logic complete;
  logic accept;
  logic acknowledge;
  logic [31:0] acknowledge_data;

  sync_cell acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  assign pending = request_toggle != acknowledge_taken;
  assign complete = acknowledge_seen != acknowledge_taken;
  assign accept = reg_req && !pending && !acknowledge;

  // request capture
  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
    end else if (accept) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_taken <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_data <= '0;
    end else begin
      acknowledge <= complete;
      if (complete) begin
        acknowledge_taken <= acknowledge_seen;
        acknowledge_data <= read_data;
      end else begin
        acknowledge_data <= '0;
      end
    end
  end

  // a toggle cleared by a core reset passes the synchronizer above no sooner
  // than the same reset passes this half's own, so it is never taken as an
  // answer. The mask drops an answer as soon as a reset has been seen.
  assign reg_ack = acknowledge && !rst;
  assign reg_rdata = acknowledge_data & {32{!rst}};

endmodule
