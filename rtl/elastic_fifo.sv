module elastic_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [63:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_flush_n,
  input  logic        rd_en,
  output logic [63:0] rd_data,
  output logic        rd_empty,
  output logic        rd_slip
);

  localparam int FLUSH_HOLD = 8;

  logic [63:0] memory [8];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic       write_full;
  logic       slip_toggle;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] write_binary_sync;
  logic       slip_toggle_sync;
  logic       slip_seen;
  logic [3:0] flush_count;
  logic       flush;

  // write side
  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      slip_toggle <= 1'b0;
    end else if (write_full) begin
      slip_toggle <= ~slip_toggle;
    end else begin
      write_binary <= write_binary + 4'd1;
      write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && !write_full) begin
      memory[write_binary[2:0]] <= wr_data;
    end
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit u_write_pointer_sync (
      .clk (rd_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_sync[bit_index])
    );

    sync_bit u_read_pointer_sync (
      .clk (wr_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_sync[bit_index])
    );
  end

  sync_bit u_slip_sync (
    .clk (rd_clk),
    .d   (slip_toggle),
    .q   (slip_toggle_sync)
  );

  // read side
  // The read side keeps following the write pointer for a few cycles after
  // the write reset is seen to end, because a short write reset can end here
  // before the cleared write pointer has crossed.
  assign flush = !rd_rst_n || !rd_flush_n || flush_count != 4'd0;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_flush_n) begin
      flush_count <= 4'(FLUSH_HOLD);
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = ^write_gray_sync[3:2];
  assign write_binary_sync[1] = ^write_gray_sync[3:1];
  assign write_binary_sync[0] = ^write_gray_sync[3:0];

  assign rd_empty = flush || read_gray == write_gray_sync;

  always_ff @(posedge rd_clk) begin
    if (flush) begin
      read_binary <= write_binary_sync;
      read_gray <= write_gray_sync;
    end else if (rd_en && !rd_empty) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

  assign rd_data = memory[read_binary[2:0]];

  // slip pulse
  always_ff @(posedge rd_clk) begin
    slip_seen <= slip_toggle_sync;
    if (flush) begin
      rd_slip <= 1'b0;
    end else begin
      rd_slip <= slip_toggle_sync ^ slip_seen;
    end
  end

endmodule
