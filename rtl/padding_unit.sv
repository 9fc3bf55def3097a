module padding_unit
  import pamlico_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic done,
  output logic [BANKS-1:0][ACCESS_BITS-1:0] access,
  input  logic [BANKS-1:0] response_valid,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] response_data
);

  localparam int CELL_BITS = 50;
  localparam int MEAN_BITS = 48;
  localparam int OCCUPIED = 48;
  localparam int FILLED = 49;
  localparam int SLOTS = 5;
  localparam int LINES = 64;
  localparam logic [1:0] SWEEP_Y = 2'd0;
  localparam logic [1:0] SWEEP_CB = 2'd1;
  localparam logic [1:0] SWEEP_CR = 2'd2;

  logic active;
  logic [1:0] sweep;
  logic [6:0] period;
  logic [2:0] slot;
  logic last_slot;
  logic [5:0] line;
  logic [2:0] outer;
  logic [2:0] inner;
  logic [2:0] offset;
  logic [CELL_BITS-1:0] line_cell [BANKS];
  logic [BANKS-1:0] cell_valid;
  logic select_cr;
  logic [2:0] select_offset;

  // every line of a sweep takes five slots: the read of this line, then
  // the two zero beats, beat 0 and the commit of the line read before it.
  // the read of line n returns in slot 0 of line n + 1.

  // schedule
  assign last_slot = slot == 3'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      sweep <= SWEEP_Y;
      period <= '0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        sweep <= SWEEP_Y;
        period <= '0;
        slot <= '0;
      end else if (active) begin
        slot <= last_slot ? 3'd0 : slot + 3'd1;
        if (last_slot) begin
          period <= period + 7'd1;
          if (period == 7'(LINES)) begin
            period <= '0;
            sweep <= sweep + 2'd1;
            if (sweep == SWEEP_CR) begin
              active <= 1'b0;
              done <= 1'b1;
            end
          end
        end
      end
    end
  end

  // line geometry: a sweep line is fixed by its other two coordinates
  assign line = slot == 3'd0 ? period[5:0] : period[5:0] - 6'd1;
  assign outer = line[5:3];
  assign inner = line[2:0];
  assign offset = sweep == SWEEP_CR ? outer + inner : outer + 3'(3 * inner);

  // geometry held one cycle, so the search below starts from flops
  always_ff @(posedge clk) begin
    select_cr <= sweep == SWEEP_CR;
    select_offset <= offset;
  end

  // nearest valid cell, lower position on a tie
  function automatic logic [3:0] nearest(input logic [BANKS-1:0] valid, input logic [2:0] cell_position,
                                         input logic [2:0] line_offset, input logic along_cr);
    logic [3:0] found;
    int target;
    logic [2:0] target_bank;
    found = '0;
    for (int distance = 7; distance >= 1; distance--) begin
      for (int side = 1; side >= 0; side--) begin
        target = side == 1 ? int'(cell_position) + distance : int'(cell_position) - distance;
        target_bank = along_cr ? 3'(line_offset + 3'(3 * target)) : 3'(line_offset + 3'(target));
        if (target >= 0 && target < BANKS && valid[target_bank]) begin
          found = {1'b1, target_bank};
        end
      end
    end
    return found;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [2:0] distance_from_offset;
    logic [2:0] position;
    logic [ROW_BITS-1:0] row;
    logic [2:0] select_position;
    logic [3:0] search;
    logic fill;
    logic [2:0] source;
    logic [MEAN_BITS-1:0] source_means;

    // along Cr the position steps by 3 banks, and 3 is its own inverse mod 8
    assign distance_from_offset = 3'(b) - offset;

    always_comb begin
      if (sweep == SWEEP_CR) begin
        position = distance_from_offset + {distance_from_offset[1:0], 1'b0};
        row = {inner, position};
      end else if (sweep == SWEEP_CB) begin
        position = distance_from_offset;
        row = {position, inner};
      end else begin
        position = distance_from_offset;
        row = line;
      end
    end

    // line data, beat 0 of each cell
    always_ff @(posedge clk) begin
      if (response_valid[b]) begin
        line_cell[b] <= response_data[b][CELL_BITS-1:0];
      end
    end

    assign cell_valid[b] = line_cell[b][OCCUPIED] || line_cell[b][FILLED];

    always_ff @(posedge clk) begin
      select_position <= position;
    end

    assign search = nearest(cell_valid, select_position, select_offset, select_cr);

    always_ff @(posedge clk) begin
      if (slot == 3'd2) begin
        fill <= search[3] && !cell_valid[b];
        source <= search[2:0];
      end
    end

    // commands
    assign source_means = line_cell[source][MEAN_BITS-1:0];

    always_ff @(posedge clk) begin
      if (rst || !active) begin
        access[b] <= '0;
      end else if (slot == 3'd0) begin
        if (period < 7'(LINES)) begin
          access[b] <= {1'b1, ACCESS_READ, row, 2'd0, 64'd0};
        end else begin
          access[b] <= '0;
        end
      end else if (period == 7'd0) begin
        access[b] <= '0;
      end else begin
        case (slot)
          3'd1: access[b] <= {1'b1, ACCESS_WRITE, row, 2'd1, 64'd0};
          3'd2: access[b] <= {1'b1, ACCESS_WRITE, row, 2'd2, 64'd0};
          3'd3: begin
            if (fill) begin
              access[b] <= {1'b1, ACCESS_WRITE, row, 2'd0, 14'd0, 2'b10, source_means};
            end else begin
              access[b] <= {1'b1, ACCESS_WRITE, row, 2'd0, 14'd0, line_cell[b]};
            end
          end
          default: access[b] <= {1'b1, ACCESS_COMMIT, row, 2'd0, 64'd0};
        endcase
      end
    end
  end

endmodule
