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

  logic [12:0] low_sum;
  logic [11:0] high_next;
  logic        high_full;
  logic        add_pending;
  logic        fail_pending;
  logic        lock_lost;

  assign lock_lost = sts_lock && !lock;

  // The corrected count is added over two cycles, low half first, to keep the
  // carry chain short. Codewords end at least 136 cycles apart, so a second
  // done never meets a pending add.
  always_ff @(posedge clk) begin
    if (done) begin
      low_sum <= {1'b0, sts_corrected[11:0]} + {8'd0, corrected};
      high_next <= sts_corrected[23:12] + 12'd1;
      high_full <= &sts_corrected[23:12];
      fail_pending <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_pending <= 1'b0;
    end else begin
      add_pending <= done && !clear;
    end
  end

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
      if (add_pending && low_sum[12] && high_full) begin
        sts_corrected <= '1;
      end else if (add_pending && low_sum[12]) begin
        sts_corrected <= {high_next, low_sum[11:0]};
      end else if (add_pending) begin
        sts_corrected[11:0] <= low_sum[11:0];
      end

      if (add_pending && fail_pending && sts_failed != '1) begin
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
