module rs_decoder
  import jrx_pkg::*;
#(
  parameter int KES_CELLS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [GROUP_WIDTH-1:0] sym_data,
  input  logic                   sym_valid,
  input  logic                   sym_start,
  input  logic                   sym_first,

  output logic [GROUP_WIDTH-1:0] cor_data,
  output logic                   cor_valid,
  output logic                   cor_start,
  output logic                   cor_first,
  output logic                   cor_half,
  output logic                   cor_done,
  output logic [4:0]             cor_corrected,
  output logic                   cor_fail
);

  localparam int TAG_WIDTH = 9;

  logic [GROUP_WIDTH-1:0] group_data;
  logic group_valid;
  logic group_start;
  logic group_first;

  logic [TAG_WIDTH-1:0] write_tag;
  logic [GROUP_WIDTH-1:0] read_data;
  logic read_valid;
  logic read_start;
  logic read_first;
  logic [TAG_WIDTH-1:0] read_tag;

  logic syndrome_valid;
  logic [PARITY_LENGTH-1:0][SYMBOL_WIDTH-1:0] syndrome;
  logic [TAG_WIDTH-1:0] syndrome_tag;

  logic solution_done;
  logic [LAMBDA_TERMS-1:0][SYMBOL_WIDTH-1:0] lambda;
  logic [OMEGA_TERMS-1:0][SYMBOL_WIDTH-1:0] omega;
  logic [4:0] locator_length;
  logic [TAG_WIDTH-1:0] solution_tag;

  logic error_valid;
  logic error_sequence;
  logic [7:0] error_group;
  logic [GROUP_WIDTH-1:0] error_data;
  logic verdict_valid;
  logic [TAG_WIDTH-1:0] verdict_tag;
  logic verdict_fail;
  logic [4:0] verdict_count;

  // input register
  always_ff @(posedge clk) begin
    group_data <= sym_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_start <= 1'b0;
      group_first <= 1'b0;
    end else begin
      group_valid <= sym_valid;
      group_start <= sym_valid && sym_start;
      group_first <= sym_valid && sym_start && sym_first;
    end
  end

  symbol_buffer u_symbol_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sym_data   (group_data),
    .sym_valid  (group_valid),
    .sym_start  (group_start),
    .sym_first  (group_first),
    .write_tag  (write_tag),
    .read_data  (read_data),
    .read_valid (read_valid),
    .read_start (read_start),
    .read_first (read_first),
    .read_tag   (read_tag)
  );

  rs_syndrome #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_data       (group_data),
    .sym_valid      (group_valid),
    .sym_start      (group_start),
    .group_tag      (write_tag),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome),
    .syndrome_tag   (syndrome_tag)
  );

  rs_key_equation #(
    .KES_CELLS (KES_CELLS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_key_equation (
    .clk            (clk),
    .rst_n          (rst_n),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome),
    .syndrome_tag   (syndrome_tag),
    .done           (solution_done),
    .lambda         (lambda),
    .omega          (omega),
    .locator_length (locator_length),
    .solution_tag   (solution_tag)
  );

  rs_chien_forney #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_chien_forney (
    .clk            (clk),
    .rst_n          (rst_n),
    .solution_done  (solution_done),
    .lambda         (lambda),
    .omega          (omega),
    .locator_length (locator_length),
    .solution_tag   (solution_tag),
    .write_tag      (write_tag),
    .error_valid    (error_valid),
    .error_sequence (error_sequence),
    .error_group    (error_group),
    .error_data     (error_data),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_fail   (verdict_fail),
    .verdict_count  (verdict_count)
  );

  rs_corrector #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_corrector (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .read_start     (read_start),
    .read_first     (read_first),
    .read_tag       (read_tag),
    .error_valid    (error_valid),
    .error_sequence (error_sequence),
    .error_group    (error_group),
    .error_data     (error_data),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_fail   (verdict_fail),
    .verdict_count  (verdict_count),
    .cor_data       (cor_data),
    .cor_valid      (cor_valid),
    .cor_start      (cor_start),
    .cor_first      (cor_first),
    .cor_half       (cor_half),
    .cor_done       (cor_done),
    .cor_corrected  (cor_corrected),
    .cor_fail       (cor_fail)
  );

endmodule
