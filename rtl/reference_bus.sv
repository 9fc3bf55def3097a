module reference_bus (
  input  logic clk,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [287:0] in_data,
  output logic out_valid,
  output logic [287:0] out_data
);

  logic first_valid;
  logic [287:0] first_data;
  logic first_clk;
  logic second_clk;

  // valid stages run free and are never reset, so a core reset drops no beat
  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid <= first_valid;
  end

  // data stages
  clock_gate first_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  clock_gate second_gate (
    .clk(clk),
    .enable(first_valid),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

endmodule
