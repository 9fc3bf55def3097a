module crossbar
  import pamlico_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              beat_valid,
  output logic                              beat_ready,
  input  logic                              beat_last,
  input  logic [1:0][2:0]                   beat_bank,
  input  logic [1:0][ROW_BITS-1:0]          beat_row,
  input  logic [1:0][SAMPLE_BITS-1:0]       beat_sample,
  output logic [BANKS-1:0][UPDATE_BITS-1:0] update,
  output logic                              last_issued,
  output logic                              busy
);

  // per-bank tags
  // The issue register is the tag of the last slot, and its distance-1 bit
  // tells whether it superseded the write of the slot before.
  logic [BANKS-1:0]               tag1_valid;
  logic [BANKS-1:0]               tag1_same;
  logic [BANKS-1:0][ROW_BITS-1:0] tag1_row;
  logic [BANKS-1:0]               tag2_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] tag2_row;
  logic [BANKS-1:0]               write_due;

  for (genvar k = 0; k < BANKS; k++) begin : g_tag
    assign tag1_valid[k] = update[k][70];
    assign tag1_same[k] = update[k][67];
    assign tag1_row[k] = update[k][66:61];
    assign write_due[k] = tag2_valid[k] & ~(tag1_valid[k] & tag1_same[k]);
  end

  // lane lookup
  logic [1:0][BANKS-1:0] lane_bank;
  logic [1:0][BANKS-1:0] lane_hit1;
  logic [1:0][BANKS-1:0] lane_hit2;
  logic [1:0]            lane_distance1;
  logic [1:0]            lane_distance2;
  logic [1:0]            lane_blocked;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      assign lane_bank[l][k] = beat_bank[l] == 3'(k);
      assign lane_hit1[l][k] = tag1_valid[k] & (tag1_row[k] == beat_row[l]);
      assign lane_hit2[l][k] = tag2_valid[k] & (tag2_row[k] == beat_row[l]);
    end
    assign lane_distance1[l] = |(lane_bank[l] & lane_hit1[l]);
    assign lane_distance2[l] = |(lane_bank[l] & lane_hit2[l] & ~lane_hit1[l]);
    assign lane_blocked[l] = |(lane_bank[l] & write_due & ~lane_hit1[l] & ~lane_hit2[l]);
  end

  // issue decision
  logic [1:0] done;
  logic       same_bank;
  logic       same_cell;
  logic [1:0] pending;
  logic [1:0] issue;

  assign same_bank = beat_bank[0] == beat_bank[1];
  assign same_cell = same_bank & (beat_row[0] == beat_row[1]);
  assign pending = {2{beat_valid}} & ~done;

  assign issue[0] = pending[0] & ~lane_blocked[0];
  assign issue[1] = pending[1] & ~lane_blocked[1] & ~(same_bank & ~same_cell & pending[0]);
  assign beat_ready = beat_valid & (done[0] | issue[0]) & (done[1] | issue[1]);

  always_ff @(posedge clk) begin
    if (rst | beat_ready) begin
      done <= 2'b00;
    end else begin
      done <= done | issue;
    end
  end

  // lane updates
  logic [1:0][INCREMENT_BITS-1:0] lane_increment;
  logic [INCREMENT_BITS-1:0]      merged_increment;

  for (genvar l = 0; l < 2; l++) begin : g_increment
    assign lane_increment[l] = {
      13'(beat_sample[l][53:42]),
      13'(beat_sample[l][41:30]),
      11'(beat_sample[l][29:20]),
      11'(beat_sample[l][19:10]),
      11'(beat_sample[l][9:0])
    };
  end

  assign merged_increment[10:0] = lane_increment[0][10:0] + lane_increment[1][10:0];
  assign merged_increment[21:11] = lane_increment[0][21:11] + lane_increment[1][21:11];
  assign merged_increment[32:22] = lane_increment[0][32:22] + lane_increment[1][32:22];
  assign merged_increment[45:33] = lane_increment[0][45:33] + lane_increment[1][45:33];
  assign merged_increment[58:46] = lane_increment[0][58:46] + lane_increment[1][58:46];

  // issue registers
  // The data of a bank loads whenever a pending lane names it, from lane 0
  // while lane 0 is pending. Only the valid bits wait for the hold decision.
  logic [BANKS-1:0] select0;
  logic [BANKS-1:0] select1;
  logic [BANKS-1:0] owner0;
  logic [BANKS-1:0] owner1;

  assign select0 = {BANKS{issue[0]}} & lane_bank[0];
  assign select1 = {BANKS{issue[1] & ~same_cell}} & lane_bank[1];
  assign owner0 = {BANKS{pending[0]}} & lane_bank[0];
  assign owner1 = {BANKS{pending[1]}} & lane_bank[1];

  for (genvar k = 0; k < BANKS; k++) begin : g_issue
    always_ff @(posedge clk) begin
      if (rst) begin
        update[k][70] <= 1'b0;
      end else begin
        update[k][70] <= select0[k] | select1[k];
      end
      if (owner0[k]) begin
        update[k][69] <= ~lane_distance1[0] & ~lane_distance2[0];
        update[k][68:67] <= {lane_distance2[0], lane_distance1[0]};
        update[k][66:61] <= beat_row[0];
        update[k][60:59] <= same_cell ? 2'd2 : 2'd1;
        update[k][58:0] <= same_cell ? merged_increment : lane_increment[0];
      end else if (owner1[k]) begin
        update[k][69] <= ~lane_distance1[1] & ~lane_distance2[1];
        update[k][68:67] <= {lane_distance2[1], lane_distance1[1]};
        update[k][66:61] <= beat_row[1];
        update[k][60:59] <= 2'd1;
        update[k][58:0] <= lane_increment[1];
      end
    end
  end

  // tags of the slot before, cleared when the drain starts
  always_ff @(posedge clk) begin
    if (rst | last_issued) begin
      tag2_valid <= '0;
    end else begin
      tag2_valid <= tag1_valid;
    end
    tag2_row <= tag1_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_issued <= 1'b0;
    end else begin
      last_issued <= beat_ready & beat_last;
    end
  end

  assign busy = beat_valid | (|tag1_valid) | (|tag2_valid);

  // the drain clears live tags, so no beat may follow the last one
  // until the next frame
  no_beat_with_last: assert property (@(posedge clk) disable iff (rst)
    !(last_issued && beat_valid));

endmodule
