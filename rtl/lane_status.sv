module lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        lock,
  input  logic        slip,
  input  logic        done,
  input  logic [4:0]  corrected,
  input  logic        fail,
  output logic        sts_lock,
  output logic [23:0] sts_corrected,
  output logic [15:0] sts_failed,
  output logic [7:0]  sts_slips,
  output logic [7:0]  sts_lock_losses
);

  logic [24:0] corrected_sum;
  logic        lock_lost;

  assign corrected_sum = {1'b0, sts_corrected} + {20'd0, corrected};
  assign lock_lost = sts_lock && !lock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_lock <= 1'b0;
    end else begin
      sts_lock <= lock;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sts_corrected <= 24'd0;
      sts_failed <= 16'd0;
      sts_slips <= 8'd0;
      sts_lock_losses <= 8'd0;
    end else begin
      if (done && corrected_sum[24]) begin
        sts_corrected <= '1;
      end else if (done) begin
        sts_corrected <= corrected_sum[23:0];
      end

      if (done && fail && sts_failed != '1) begin
        sts_failed <= sts_failed + 16'd1;
      end

      if (slip && sts_slips != '1) begin
        sts_slips <= sts_slips + 8'd1;
      end

      if (lock_lost && sts_lock_losses != '1) begin
        sts_lock_losses <= sts_lock_losses + 8'd1;
      end
    end
  end

endmodule
