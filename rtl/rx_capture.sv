module rx_capture (
  input  logic        clk,
  input  logic [63:0] phy_data,
  output logic [63:0] cap_data
);

  always_ff @(posedge clk) begin
    cap_data <= phy_data;
  end

endmodule
