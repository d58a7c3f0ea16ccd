module descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] cor_data,
  input  logic        cor_valid,
  input  logic        cor_start,
  input  logic        cor_first,
  input  logic        cor_half,
  output logic [39:0] lane_data,
  output logic        lane_valid,
  output logic        lane_frame_start,
  output logic        lane_frame_half
);

  logic [39:0] data;
  logic        valid;
  logic        start;
  logic        first;
  logic        half;

  logic [57:0] history;
  logic [97:0] stream;
  logic [39:0] payload;
  logic        primed;
  logic        running;
  logic        output_group;
  logic        odd_phase;
  logic [19:0] held;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= cor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cor_valid) begin
      data <= cor_data;
      start <= cor_start;
      first <= cor_first;
      half <= cor_half;
    end
  end

  // descramble by 1 + x^39 + x^58
  assign stream = {data, history};

  always_comb begin
    for (int index = 0; index < 40; index++) begin
      payload[index] = stream[58 + index] ^ stream[19 + index] ^ stream[index];
    end
  end

  always_ff @(posedge clk) begin
    if (valid && half) begin
      history <= stream[77:20];
    end else if (valid) begin
      history <= stream[97:40];
    end
  end

  // The codeword flagged first only fills the history. Output begins with the
  // codeword after it, on bit 0 of a beat.
  assign output_group = start ? primed && !first : running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      running <= 1'b0;
      odd_phase <= 1'b0;
    end else if (valid && start && first) begin
      primed <= 1'b1;
      running <= 1'b0;
      odd_phase <= 1'b0;
    end else if (valid) begin
      running <= output_group;
      if (output_group && half) begin
        odd_phase <= !odd_phase;
      end
    end
  end

  // beat packing
  always_ff @(posedge clk) begin
    if (valid && output_group) begin
      held <= odd_phase ? payload[39:20] : payload[19:0];
      lane_data <= odd_phase ? {payload[19:0], held} : payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_frame_start <= 1'b0;
      lane_frame_half <= 1'b0;
    end else begin
      lane_valid <= valid && output_group && (odd_phase || !half);
      lane_frame_start <= valid && output_group && start;
      lane_frame_half <= valid && output_group && start && odd_phase;
    end
  end

endmodule
