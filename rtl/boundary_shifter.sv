module boundary_shifter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] frame_data,
  input  logic        frame_valid,
  input  logic        frame_mark,
  input  logic [5:0]  frame_end,
  input  logic        frame_lock,
  output logic [39:0] sym_data,
  output logic        sym_valid,
  output logic        sym_start,
  output logic        sym_first
);

  localparam logic [7:0] LAST_GROUP = 8'd135;

  logic [39:0]  previous;
  logic [127:0] window;
  logic [5:0]   offset;
  logic [46:0]  coarse;
  logic [2:0]   fine;
  logic         coarse_valid;
  logic         coarse_start;
  logic         coarse_first;
  logic        active;
  logic        pending;
  logic        first;
  logic [7:0]  group_index;
  logic        emit;

  assign window = {48'd0, frame_data, previous};
  assign emit = active && frame_valid && frame_lock;

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      previous <= frame_data;
    end
  end

  // shift by whole bytes, then by bits
  always_ff @(posedge clk) begin
    if (emit) begin
      coarse <= window[{1'b0, offset[5:3], 3'b000} +: 47];
      fine <= offset[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      sym_data <= coarse[{3'b000, fine} +: 40];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      coarse_start <= 1'b0;
      coarse_first <= 1'b0;
      sym_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_first <= 1'b0;
    end else begin
      coarse_valid <= emit;
      coarse_start <= emit && group_index == 8'd0;
      coarse_first <= emit && group_index == 8'd0 && first;
      sym_valid <= coarse_valid;
      sym_start <= coarse_start;
      sym_first <= coarse_first;
    end
  end

  // codeword tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      first <= 1'b1;
      offset <= 6'd0;
      group_index <= 8'd0;
    end else begin
      if (!frame_lock) begin
        active <= 1'b0;
        pending <= 1'b0;
        first <= 1'b1;
      end

      if (emit) begin
        group_index <= group_index + 8'd1;
        if (group_index == 8'd0) begin
          first <= 1'b0;
        end
        if (group_index == LAST_GROUP) begin
          active <= 1'b0;
        end
      end

      // a header ending on bit 39 starts its codeword with the next group
      if (frame_valid && pending) begin
        active <= 1'b1;
        pending <= 1'b0;
        offset <= 6'd0;
        group_index <= 8'd0;
      end

      if (frame_valid && frame_mark && frame_end == 6'd39) begin
        pending <= 1'b1;
      end else if (frame_valid && frame_mark) begin
        active <= 1'b1;
        offset <= frame_end + 6'd1;
        group_index <= 8'd0;
      end
    end
  end

endmodule
