module output_pipe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][41:0] read_word,
  input  logic [3:0]       beat_read,
  input  logic [3:0]       prime_read,
  input  logic [3:0]       half_mode,
  input  logic             read_enable,
  input  logic [3:0]       lane_running,
  output logic [159:0]     out_data,
  output logic             out_valid,
  output logic             out_frame_start
);

  logic [3:0]       word_paced;
  logic [3:0]       word_fresh;
  logic [3:0]       word_half;
  logic             word_valid;

  logic [3:0][19:0] held_high;
  logic [3:0]       held_start;
  logic [3:0]       held_half;
  logic [3:0][39:0] aligned_data;
  logic [3:0]       aligned_start;

  logic [3:0][39:0] beat_data;
  logic [3:0]       beat_start;
  logic             beat_valid;

  // memory read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_paced <= 4'd0;
      word_fresh <= 4'd0;
      word_half <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      word_paced <= beat_read;
      // Only a lane in half mode uses the held half beat, so other lanes leave it still.
      word_fresh <= (beat_read & half_mode) | prime_read;
      word_half <= half_mode;
      word_valid <= read_enable & |lane_running;
    end
  end

  // half-beat realignment
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_half[lane]) begin
        aligned_data[lane] = {read_word[lane][19:0], held_high[lane]};
        aligned_start[lane] = (held_start[lane] & held_half[lane]) | (read_word[lane][40] & ~read_word[lane][41]);
      end else begin
        aligned_data[lane] = read_word[lane][39:0];
        aligned_start[lane] = read_word[lane][40];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_fresh[lane]) begin
        held_high[lane] <= read_word[lane][39:20];
        held_start[lane] <= read_word[lane][40];
        held_half[lane] <= read_word[lane][41];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_start <= 4'd0;
      beat_valid <= 1'b0;
    end else begin
      // The beat holds while out_valid is low, where out_data carries no meaning.
      if (word_valid) begin
        for (int lane = 0; lane < 4; lane++) begin
          beat_data[lane] <= word_paced[lane] ? aligned_data[lane] : 40'd0;
        end
      end
      beat_start <= word_paced & aligned_start;
      beat_valid <= word_valid;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 160'd0;
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_data <= beat_data;
      out_valid <= beat_valid;
      out_frame_start <= beat_valid & |beat_start;
    end
  end

endmodule
