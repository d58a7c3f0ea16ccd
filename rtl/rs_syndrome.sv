module rs_syndrome
  import jrx_pkg::*;
#(
  parameter int TAG_WIDTH = 9
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [GROUP_WIDTH-1:0]                     sym_data,
  input  logic                                       sym_valid,
  input  logic                                       sym_start,
  input  logic [TAG_WIDTH-1:0]                       group_tag,

  output logic                                       syndrome_valid,
  output logic [PARITY_LENGTH-1:0][SYMBOL_WIDTH-1:0] syndrome,
  output logic [TAG_WIDTH-1:0]                       syndrome_tag
);

  localparam int COUNT_WIDTH = $clog2(CODEWORD_GROUPS);
  localparam logic [COUNT_WIDTH-1:0] LAST_GROUP = COUNT_WIDTH'(CODEWORD_GROUPS - 1);

  gf_t contribution [PARITY_LENGTH];
  logic group_valid;
  logic group_start;
  logic [TAG_WIDTH-1:0] start_tag;

  logic active;
  logic [COUNT_WIDTH-1:0] group_count;

  // group contribution, highest degree in bits 9:0
  for (genvar i = 0; i < PARITY_LENGTH; i++) begin : g_contribution
    localparam gf_matrix_t FIRST = gf_alpha_matrix(3 * i);
    localparam gf_matrix_t SECOND = gf_alpha_matrix(2 * i);
    localparam gf_matrix_t THIRD = gf_alpha_matrix(i);

    always_ff @(posedge clk) begin
      contribution[i] <= gf_apply(FIRST, sym_data[9:0])
                       ^ gf_apply(SECOND, sym_data[19:10])
                       ^ gf_apply(THIRD, sym_data[29:20])
                       ^ sym_data[39:30];
    end
  end

  always_ff @(posedge clk) begin
    start_tag <= group_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_start <= 1'b0;
    end else begin
      group_valid <= sym_valid;
      group_start <= sym_valid && sym_start;
    end
  end

  // Horner step over four symbols
  for (genvar i = 0; i < PARITY_LENGTH; i++) begin : g_accumulate
    localparam gf_matrix_t STEP = gf_alpha_matrix(GROUP_SYMBOLS * i);

    always_ff @(posedge clk) begin
      if (group_valid) begin
        if (group_start) begin
          syndrome[i] <= contribution[i];
        end else begin
          syndrome[i] <= gf_apply(STEP, syndrome[i]) ^ contribution[i];
        end
      end
    end
  end

  // codeword tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group_count <= '0;
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= group_valid && !group_start && active && (group_count == LAST_GROUP);
      if (group_valid) begin
        if (group_start) begin
          active <= 1'b1;
          group_count <= COUNT_WIDTH'(1);
        end else if (active) begin
          group_count <= group_count + 1'b1;
          if (group_count == LAST_GROUP) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_start) begin
      syndrome_tag <= start_tag;
    end
  end

endmodule
