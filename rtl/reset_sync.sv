module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;
  logic [1:0] hold_stage;

  // asserts at once, releases on clk
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], release_stage[1]};
  end

  assign rst_n_out = hold_stage[1] | test_mode;

endmodule
