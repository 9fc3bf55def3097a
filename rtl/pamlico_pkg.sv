package pamlico_pkg;

  // lattice and banks
  localparam int BANKS = 8;
  localparam int ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int EDGES = 7;

  // sample fields, per lane
  localparam int SAMPLE_BITS = 54;

  // bank row, ingest layout
  localparam int COUNT_BITS = 23;
  localparam int SDR_SUM_BITS = 33;
  localparam int HDR_SUM_BITS = 35;
  localparam int ROW_DATA_BITS = 192;

  // update from crossbar to bank: valid, read, forward select, row, count, increments
  localparam int INCREMENT_BITS = 3 * 11 + 2 * 13;
  localparam int UPDATE_BITS = 1 + 1 + 2 + ROW_BITS + 2 + INCREMENT_BITS;

  // end-of-frame access path: valid, operation, row, beat, data
  localparam int BEAT_BITS = 64;
  localparam int ACCESS_BITS = 1 + 2 + ROW_BITS + 2 + BEAT_BITS;
  localparam logic [1:0] ACCESS_READ = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_COMMIT = 2'd2;
  localparam logic [1:0] ACCESS_CLEAR = 2'd3;

  // regression sums: A upper triangle row by row, then B[0], B[1]
  localparam int SUMS = 52;
  localparam int COEFFICIENTS = 16;

  localparam logic [31:0] FP32_NAN = 32'h7FC00000;

endpackage
