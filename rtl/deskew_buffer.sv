module deskew_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [39:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_frame_start,
  input  logic        lane_frame_half,
  input  logic        lane_active,

  input  logic        running,
  input  logic        release_lane,
  input  logic        read_enable,

  output logic [41:0] read_word,
  output logic        beat_read,
  output logic        prime_read,
  output logic        half_mode,
  output logic [6:0]  start_age,
  output logic        on_start,
  output logic [7:0]  fill,
  output logic        overflow,
  output logic        underflow
);

  localparam logic [6:0] AGE_NONE = 7'd127;

  logic [39:0] beat_data;
  logic        beat_valid;
  logic        beat_start;
  logic        beat_half;
  logic [7:0]  write_pointer;
  logic [7:0]  write_pointer_next;
  logic [7:0]  read_pointer;
  logic [7:0]  read_pointer_next;
  logic [7:0]  newest_pointer;
  logic        start_half;
  logic [7:0]  release_pointer;
  logic [7:0]  expected_pointer;
  logic        pointer_on_start;
  logic        pointer_before_start;
  logic        empty;
  logic        write_kept;
  logic        sram_read;
  logic [6:0]  read_address;
  logic [63:0] sram_word;
  logic        write_clk;
  logic        read_clk;

  logic [21:0] unused_sram_bits;

  // lane beats are registered beside the lane's own output registers
  always_ff @(posedge clk) begin
    beat_data <= lane_data;
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_half <= 1'b0;
    end else begin
      beat_valid <= lane_valid;
      beat_start <= lane_frame_start;
      beat_half <= lane_frame_half;
    end
  end

  // write side
  assign write_pointer_next = write_pointer + {7'd0, beat_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // newest codeword start and its age in beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_pointer <= 8'd0;
      start_half <= 1'b0;
      start_age <= AGE_NONE;
    end else if (!lane_active) begin
      start_age <= AGE_NONE;
    end else if (beat_valid && beat_start) begin
      newest_pointer <= write_pointer;
      start_half <= beat_half;
      start_age <= 7'd0;
    end else if (beat_valid && start_age != AGE_NONE) begin
      start_age <= start_age + 7'd1;
    end
  end

  // read side
  assign empty = fill == 8'd0;
  assign beat_read = read_enable & running & ~empty;
  assign underflow = read_enable & running & empty;
  assign overflow = running & beat_valid & fill[7];
  assign write_kept = beat_valid & ~fill[7];

  // a lane released on a start at bit 20 reads one beat ahead
  assign prime_read = release_lane & start_half;
  assign release_pointer = newest_pointer + {7'd0, start_half};

  assign read_pointer_next = read_pointer + {7'd0, beat_read};
  assign expected_pointer = newest_pointer + {7'd0, half_mode};
  assign pointer_on_start = read_pointer == expected_pointer;
  assign pointer_before_start = read_pointer + 8'd1 == expected_pointer;
  assign on_start = (beat_read ? pointer_before_start : pointer_on_start) && start_half == half_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      fill <= 8'd0;
      half_mode <= 1'b0;
    end else if (release_lane) begin
      read_pointer <= release_pointer;
      fill <= write_pointer_next - release_pointer;
      half_mode <= start_half;
    end else if (running) begin
      read_pointer <= read_pointer_next;
      fill <= fill + {7'd0, write_kept} - {7'd0, beat_read};
    end else begin
      read_pointer <= write_pointer_next;
      fill <= 8'd0;
    end
  end

  // memory
  assign sram_read = beat_read | prime_read;

  always_comb begin
    if (prime_read) begin
      read_address = newest_pointer[6:0];
    end else begin
      read_address = read_pointer[6:0];
    end
  end

  clock_gate u_write_gate (
    .enable      (beat_valid),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .enable      (sram_read),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (read_clk)
  );

  sram_2p_128x64 u_sram (
    .read_clk      (read_clk),
    .read_enable   (sram_read),
    .read_address  (read_address),
    .read_data     (sram_word),
    .write_clk     (write_clk),
    .write_enable  (beat_valid),
    .write_address (write_pointer[6:0]),
    .write_data    ({22'd0, beat_half, beat_start, beat_data}),
    .write_mask    ({22'd0, {42{1'b1}}})
  );

  assign read_word = sram_word[41:0];
  assign unused_sram_bits = sram_word[63:42];

endmodule
