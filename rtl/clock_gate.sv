module clock_gate (
  input  logic enable,
  input  logic test_enable,
  input  logic clk,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
