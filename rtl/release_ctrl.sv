module release_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            release_point,
  input  logic [15:0]     period_length,
  input  logic [15:0]     pacing_beats,

  input  logic [3:0]      lane_enable,
  input  logic [3:0]      lane_lock,
  input  logic [3:0][6:0] start_age,
  input  logic [3:0]      on_start,
  input  logic [3:0]      overflow,
  input  logic [3:0]      underflow,

  output logic [3:0]      lane_release,
  output logic [3:0]      lane_running,
  output logic [3:0]      lane_out,
  output logic            read_enable,
  output logic [3:0][6:0] release_age,
  output logic [3:0]      drift,
  output logic [3:0]      missing,
  output logic [3:0]      lock_lost
);

  logic [15:0] pacing_step;
  logic [16:0] pacing_excess;
  logic [15:0] accumulator;
  logic [15:0] sum;
  logic [16:0] excess;
  logic        paced;

  logic [3:0] young;
  logic [3:0] check_failed;
  logic [3:0] fault;
  logic [3:0] take_out;
  logic [3:0] absent;
  logic [3:0] lock_last;

  // pacing, at most one beat per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pacing_step <= 16'd2313;
      pacing_excess <= 17'd2313 - 17'd2725;
    end else begin
      if (pacing_beats > period_length) begin
        pacing_step <= period_length;
      end else begin
        pacing_step <= pacing_beats;
      end
      pacing_excess <= {1'b0, pacing_step} - {1'b0, period_length};
    end
  end

  // the release point clears the accumulator, and both sums start from registers
  always_comb begin
    if (release_point) begin
      sum = pacing_step;
      excess = pacing_excess;
    end else begin
      sum = accumulator + pacing_step;
      excess = {1'b0, accumulator} + pacing_excess;
    end
  end

  assign paced = ~excess[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= 16'd0;
      read_enable <= 1'b0;
    end else begin
      accumulator <= paced ? excess[15:0] : sum;
      read_enable <= paced;
    end
  end

  // release and checks at the release point
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      young[lane] = ~start_age[lane][6];
    end
  end

  assign lane_release = {4{release_point}} & lane_enable & lane_lock & ~lane_running & young;
  assign check_failed = {4{release_point}} & lane_running & ~(on_start & young);
  assign fault = lane_running & (~lane_lock | overflow | underflow | check_failed);
  assign take_out = fault | (lane_running & ~lane_enable);
  assign absent = {4{release_point}} & lane_enable & ~lane_running & ~lane_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_running <= 4'd0;
      lane_out <= 4'd0;
      lock_last <= 4'd0;
      release_age <= '0;
      drift <= 4'd0;
      missing <= 4'd0;
      lock_lost <= 4'd0;
    end else begin
      lane_running <= (lane_running & ~take_out) | lane_release;
      lane_out <= (lane_out | fault | absent) & ~lane_release & lane_enable;
      lock_last <= lane_lock;
      if (release_point) begin
        release_age <= start_age;
      end
      drift <= check_failed & lane_enable & lane_lock;
      missing <= absent;
      lock_lost <= lock_last & ~lane_lock & lane_enable;
    end
  end

endmodule
