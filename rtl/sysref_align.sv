module sysref_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sysref,
  input  logic [15:0] release_period,
  input  logic [15:0] release_offset,
  input  logic        rearm,
  output logic        release_point,
  output logic        counter_running,
  output logic        off_grid,
  output logic [15:0] period_length
);

  logic        sysref_port;
  logic        sysref_last;
  logic        sysref_edge;
  logic        armed;
  logic [15:0] counter;
  logic [15:0] counter_next;
  logic [15:0] period_last;
  logic [15:0] offset_before;
  logic        offset_zero;
  logic        counter_wrap;
  logic        restart;

  // port register and edge
  always_ff @(posedge clk) begin
    sysref_port <= sysref;
    sysref_last <= sysref_port;
  end

  assign sysref_edge = sysref_port & ~sysref_last;

  // periods below 256 cycles behave as 256
  always_ff @(posedge clk) begin
    if (release_period < 16'd256) begin
      period_length <= 16'd256;
      period_last <= 16'd255;
    end else begin
      period_length <= release_period;
      period_last <= release_period - 16'd1;
    end
  end

  // compare against the offset one count early
  always_ff @(posedge clk) begin
    offset_before <= release_offset - 16'd1;
    offset_zero <= release_offset == 16'd0;
  end

  // release counter
  assign counter_wrap = counter >= period_last;
  assign restart = sysref_edge & armed;

  always_comb begin
    if (restart || counter_wrap) begin
      counter_next = 16'd0;
    end else begin
      counter_next = counter + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      counter_running <= 1'b0;
      counter <= 16'd0;
      release_point <= 1'b0;
      off_grid <= 1'b0;
    end else begin
      if (restart) begin
        armed <= 1'b0;
      end else if (rearm) begin
        armed <= 1'b1;
      end

      if (restart) begin
        counter_running <= 1'b1;
      end

      if (restart || counter_running) begin
        counter <= counter_next;
      end

      if (restart || counter_wrap) begin
        release_point <= (restart || counter_running) && offset_zero;
      end else begin
        release_point <= counter_running && counter == offset_before;
      end
      off_grid <= sysref_edge && !armed && counter_running && !counter_wrap;
    end
  end

endmodule
