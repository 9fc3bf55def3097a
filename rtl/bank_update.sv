module bank_update
  import pamlico_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [UPDATE_BITS-1:0] update,
  input  logic [ACCESS_BITS-1:0] access,
  output logic                   response_valid,
  output logic [BEAT_BITS-1:0]   response_data,
  output logic                   busy
);

  localparam int CARRY_BITS = 2 + INCREMENT_BITS;

  // transport register
  logic                  transport_valid;
  logic                  transport_read;
  logic [1:0]            transport_forward;
  logic [ROW_BITS-1:0]   transport_row;
  logic [CARRY_BITS-1:0] transport_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= update[70];
    end
    transport_read <= update[69];
    transport_forward <= update[68:67];
    transport_row <= update[66:61];
    transport_increment <= update[60:0];
  end

  // read stage, the macro reads at the end of it
  logic                  read_stage_valid;
  logic                  read_stage_read;
  logic                  read_stage_distance1;
  logic                  read_stage_distance2;
  logic [ROW_BITS-1:0]   read_stage_row;
  logic [CARRY_BITS-1:0] read_stage_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= transport_valid;
    end
    read_stage_read <= transport_read;
    read_stage_distance1 <= transport_forward[0];
    read_stage_distance2 <= transport_forward[1];
    read_stage_row <= transport_row;
    read_stage_increment <= transport_increment;
  end

  // sum stage
  // The increments are zeroed with the valid, so an idle sum stage adds
  // nothing to the read data register. COMMIT relies on that to write the
  // write buffer through the adder.
  logic                  sum_stage_valid;
  logic [ROW_BITS-1:0]   sum_stage_row;
  logic [CARRY_BITS-1:0] sum_stage_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_stage_valid <= 1'b0;
    end else begin
      sum_stage_valid <= read_stage_valid;
    end
    sum_stage_row <= read_stage_row;
    sum_stage_increment <= read_stage_valid ? read_stage_increment : '0;
  end

  // access register
  logic                access_valid;
  logic [1:0]          access_operation;
  logic [ROW_BITS-1:0] access_row;
  logic [1:0]          access_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= access[74];
    end
    access_operation <= access[73:72];
    access_row <= access[71:66];
    access_beat <= access[65:64];
  end

  // macro port
  logic                     update_read;
  logic                     update_write;
  logic                     access_read;
  logic                     access_write;
  logic                     access_clear;
  logic                     ram_enable;
  logic                     ram_write;
  logic [ROW_BITS-1:0]      ram_address;
  logic [ROW_DATA_BITS-1:0] sum_next;
  logic [255:0]             ram_read_data;

  // a write is dropped when the next slot's update names the same cell
  assign update_write = sum_stage_valid & ~(read_stage_valid & read_stage_distance1);
  assign update_read = transport_valid & transport_read;
  assign access_read = access_valid & (access_operation == ACCESS_READ);
  assign access_clear = access_valid & (access_operation == ACCESS_CLEAR);
  assign access_write = access_clear | (access_valid & (access_operation == ACCESS_COMMIT));

  assign ram_enable = update_write | update_read | access_read | access_write;
  assign ram_write = update_write | access_write;

  always_comb begin
    if (update_write) begin
      ram_address = sum_stage_row;
    end else if (access_valid) begin
      ram_address = access_row;
    end else begin
      ram_address = transport_row;
    end
  end

  bank_ram ram (
    .clk        (clk),
    .ce         (ram_enable),
    .we         (ram_write),
    .address    (ram_address),
    .write_data ({64'b0, sum_next}),
    .read_data  (ram_read_data)
  );

  // read data register, also the write buffer of the access path
  logic [ROW_DATA_BITS-1:0] read_data;
  logic                     buffer_write;

  assign buffer_write = access[74] & (access[73:72] == ACCESS_WRITE);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (read_stage_valid & read_stage_read) begin
        read_data[64*k +: 64] <= ram_read_data[64*k +: 64];
      end else if (buffer_write & (access[65:64] == 2'(k))) begin
        read_data[64*k +: 64] <= access[63:0];
      end
    end
  end

  // forwarding loop
  // Sum register, select and adder form a one-cycle loop by design and must
  // not be retimed or pipelined. The selects are registered one-hot so that
  // only the data passes through the loop.
  logic [ROW_DATA_BITS-1:0] sum;
  logic [ROW_DATA_BITS-1:0] sum_kept;
  logic [ROW_DATA_BITS-1:0] base;
  logic                     select_sum;
  logic                     select_kept;
  logic                     select_read_data;
  logic                     clear_next;

  assign clear_next = access[74] & (access[73:72] == ACCESS_CLEAR);

  always_ff @(posedge clk) begin
    select_sum <= read_stage_valid & read_stage_distance1;
    select_kept <= read_stage_valid & read_stage_distance2 & ~read_stage_distance1;
    select_read_data <= ~(read_stage_valid & (read_stage_distance1 | read_stage_distance2)) & ~clear_next;
  end

  assign base = ({ROW_DATA_BITS{select_sum}} & sum)
              | ({ROW_DATA_BITS{select_kept}} & sum_kept)
              | ({ROW_DATA_BITS{select_read_data}} & read_data);

  // field adders, upper bits by carry select
  localparam int FIELDS = 6;
  localparam logic [8*FIELDS-1:0] FIELD_OFFSET = {8'd157, 8'd122, 8'd89, 8'd56, 8'd23, 8'd0};
  localparam logic [8*FIELDS-1:0] FIELD_WIDTH = {8'd35, 8'd35, 8'd33, 8'd33, 8'd33, 8'd23};
  localparam logic [8*FIELDS-1:0] STEP_OFFSET = {8'd46, 8'd33, 8'd22, 8'd11, 8'd0, 8'd59};
  localparam logic [8*FIELDS-1:0] STEP_WIDTH = {8'd13, 8'd13, 8'd11, 8'd11, 8'd11, 8'd2};

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int BASE = int'(FIELD_OFFSET[8*f +: 8]);
    localparam int STEP = int'(STEP_OFFSET[8*f +: 8]);
    localparam int LOW = int'(STEP_WIDTH[8*f +: 8]);
    localparam int HIGH = int'(FIELD_WIDTH[8*f +: 8]) - LOW;

    logic [LOW:0]    low_sum;
    logic [HIGH-1:0] high;
    logic [HIGH-1:0] high_carried;

    assign low_sum = {1'b0, base[BASE +: LOW]} + {1'b0, sum_stage_increment[STEP +: LOW]};
    assign high = base[BASE + LOW +: HIGH];
    assign high_carried = high + 1'b1;
    assign sum_next[BASE +: LOW + HIGH] = {low_sum[LOW] ? high_carried : high, low_sum[LOW-1:0]};
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
    sum_kept <= sum;
  end

  // access read response
  logic       pending_valid;
  logic [1:0] pending_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      pending_valid <= access_read;
      response_valid <= pending_valid;
    end
    pending_beat <= access_beat;
    response_data <= pending_valid ? ram_read_data[64*pending_beat +: 64] : '0;
  end

  assign busy = update[70] | access[74] | transport_valid | read_stage_valid | sum_stage_valid
              | access_valid | pending_valid | response_valid;

  // single port
  no_read_in_write_slot: assert property (@(posedge clk) disable iff (rst)
    !(update_read && update_write));
  no_read_with_write: assert property (@(posedge clk) disable iff (rst)
    !((update_read || access_read) && ram_write));
  no_access_into_pipeline: assert property (@(posedge clk) disable iff (rst)
    !(access_valid && (transport_valid || read_stage_valid || sum_stage_valid)));

endmodule
