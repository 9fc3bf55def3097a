module mean_divider #(
  parameter int SUM_BITS = 35,
  parameter int QUOTIENT_BITS = 24
) (
  input  logic                     clk,
  input  logic [SUM_BITS-1:0]      load_value,
  input  logic [SUM_BITS-1:0]      load_mask,
  input  logic                     step,
  input  logic [22:0]              divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // the dividend is the sum times 4096, its bits above the quotient width start
  // as the remainder and the rest is shifted out as quotient bits come in
  localparam int LOW_BITS = QUOTIENT_BITS - 12;
  localparam int REMAINDER_BITS = SUM_BITS - LOW_BITS;

  logic [REMAINDER_BITS-1:0] remainder;
  logic [REMAINDER_BITS:0] trial;
  logic [REMAINDER_BITS-1:0] difference;
  logic fits;

  assign trial = {remainder, quotient[QUOTIENT_BITS-1]};
  assign fits = trial >= (REMAINDER_BITS + 1)'(divisor);
  assign difference = trial[REMAINDER_BITS-1:0] - REMAINDER_BITS'(divisor);

  always_ff @(posedge clk) begin
    if (step) begin
      remainder <= fits ? difference : trial[REMAINDER_BITS-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
    end else begin
      for (int i = 0; i < REMAINDER_BITS; i++) begin
        if (load_mask[LOW_BITS + i]) begin
          remainder[i] <= load_value[LOW_BITS + i];
        end
      end
      for (int i = 0; i < LOW_BITS; i++) begin
        if (load_mask[i]) begin
          quotient[12 + i] <= load_value[i];
        end
      end
      if (load_mask[0]) begin
        quotient[11:0] <= 12'd0;
      end
    end
  end

endmodule
