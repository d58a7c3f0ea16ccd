module gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bit_reverse,
  input  logic [63:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_read,
  output logic [39:0] grp_data,
  output logic        grp_valid
);

  logic [103:0] buffer;
  logic         emit;
  logic [6:0]   remaining;
  logic [6:0]   fill_next;
  logic [63:0]  word;
  logic [63:0]  shifted;
  logic [103:0] keep_mask;
  logic [103:0] placed;

  // word order
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      word[index] = bit_reverse ? fifo_data[63 - index] : fifo_data[index];
    end
  end

  // group out, word in
  assign fifo_read = !fifo_empty && remaining <= 7'd40;
  assign shifted = emit ? buffer[103:40] : buffer[63:0];

  // Masking the kept bits, rather than or-ing over them, keeps unfilled bits
  // from reaching a group.
  always_comb begin
    for (int index = 0; index < 104; index++) begin
      keep_mask[index] = 7'(index) < remaining;
    end
  end

  assign placed = {40'd0, word} << remaining;

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      buffer <= ({40'd0, shifted} & keep_mask) | (placed & ~keep_mask);
    end else begin
      buffer <= {40'd0, shifted} & keep_mask;
    end
  end

  assign fill_next = fifo_read ? remaining + 7'd64 : remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit <= 1'b0;
      remaining <= 7'd0;
      grp_valid <= 1'b0;
    end else begin
      emit <= fill_next >= 7'd40;
      remaining <= fill_next >= 7'd40 ? fill_next - 7'd40 : fill_next;
      grp_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      grp_data <= buffer[39:0];
    end
  end

endmodule
