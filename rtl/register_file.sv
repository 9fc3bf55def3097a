module register_file
  import pamlico_pkg::*;
#(
  parameter int PRODUCTS = 7
) (
  input  logic clk,
  input  logic rst,

  // handshake, core half
  input  logic handshake_rst,
  input  logic request_toggle,
  input  logic request_write,
  input  logic [5:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge_toggle,
  output logic [31:0] read_data,

  // configuration
  output logic [EDGES*10-1:0] committed_edges,
  output logic edges_ready,
  output logic [31:0] ridge,

  // status
  input  logic overflow_set,
  input  logic pivot_set,
  input  logic end_of_frame,
  input  logic ingest_open,
  input  logic frame_done,
  input  logic [31:0] stall_count
);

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
  localparam logic [EDGES*10-1:0] EDGES_RESET = {10'd896, 10'd768, 10'd640, 10'd512, 10'd384, 10'd256, 10'd128};

  logic request_seen;
  logic execute;
  logic write_enable;
  logic [EDGES*10-1:0] staging_edges;
  logic overflow;
  logic pivot;
  logic [31:0] frame_count;
  logic [31:0] read_value;

  // handshake
  sync_cell request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  assign execute = request_seen != acknowledge_toggle && !handshake_rst;
  assign write_enable = execute && request_write;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (execute) begin
      acknowledge_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= request_write ? 32'd0 : read_value;
    end
  end

  // read select
  always_comb begin
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_PARAMS: read_value = 32'(PRODUCTS);
      ADDRESS_EDGES_A: read_value = {2'b0, staging_edges[29:0]};
      ADDRESS_EDGES_B: read_value = {2'b0, staging_edges[59:30]};
      ADDRESS_EDGES_C: read_value = {22'b0, staging_edges[69:60]};
      ADDRESS_RIDGE: read_value = ridge;
      ADDRESS_STATUS: read_value = {27'b0, ingest_open, end_of_frame, edges_ready, pivot, overflow};
      ADDRESS_FRAME_COUNT: read_value = frame_count;
      ADDRESS_STALL_COUNT: read_value = stall_count;
      default: read_value = 32'd0;
    endcase
  end

  // luma edges
  always_ff @(posedge clk) begin
    if (rst) begin
      staging_edges <= EDGES_RESET;
      committed_edges <= EDGES_RESET;
      edges_ready <= 1'b0;
    end else if (write_enable) begin
      case (request_address)
        ADDRESS_EDGES_A: staging_edges[29:0] <= request_data[29:0];
        ADDRESS_EDGES_B: staging_edges[59:30] <= request_data[29:0];
        ADDRESS_EDGES_C: staging_edges[69:60] <= request_data[9:0];
        ADDRESS_EDGE_COMMIT: begin
          committed_edges <= staging_edges;
          edges_ready <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // ridge term
  always_ff @(posedge clk) begin
    if (rst) begin
      ridge <= 32'd0;
    end else if (write_enable && request_address == ADDRESS_RIDGE) begin
      ridge <= request_data;
    end
  end

  // sticky status, a set beats a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      pivot <= 1'b0;
    end else begin
      if (overflow_set) begin
        overflow <= 1'b1;
      end else if (write_enable && request_address == ADDRESS_STATUS && request_data[0]) begin
        overflow <= 1'b0;
      end
      if (pivot_set) begin
        pivot <= 1'b1;
      end else if (write_enable && request_address == ADDRESS_STATUS && request_data[1]) begin
        pivot <= 1'b0;
      end
    end
  end

  // frames returned
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 32'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
