module rs_chien_forney
  import jrx_pkg::*;
#(
  parameter int TAG_WIDTH = 9
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      solution_done,
  input  logic [LAMBDA_TERMS-1:0][SYMBOL_WIDTH-1:0] lambda,
  input  logic [OMEGA_TERMS-1:0][SYMBOL_WIDTH-1:0]  omega,
  input  logic [4:0]                                locator_length,
  input  logic [TAG_WIDTH-1:0]                      solution_tag,

  input  logic                                      read_valid,
  input  logic                                      read_start,
  input  logic [TAG_WIDTH-1:0]                      read_tag,

  output logic [GROUP_WIDTH-1:0]                    error_data,
  output logic                                      status_valid,
  output logic                                      status_fail,
  output logic [4:0]                                status_count
);

  localparam int FIRST_POSITION = CODE_LENGTH - 1;
  localparam int COUNT_WIDTH = $clog2(CODEWORD_GROUPS);
  localparam logic [COUNT_WIDTH-1:0] LAST_GROUP = COUNT_WIDTH'(CODEWORD_GROUPS - 1);
  localparam int INVERSION_STAGES = 4;

  // solution waiting for its codeword
  logic pending;
  logic match;
  logic [4:0] degree;
  logic early_fail;

  // terms at the group's first position
  gf_t lambda_term [LAMBDA_TERMS];
  gf_t omega_term [OMEGA_TERMS];
  logic [COUNT_WIDTH-1:0] group_index;
  logic group_valid;
  logic group_start;
  logic group_end;
  logic decoding;
  logic [4:0] codeword_degree;
  logic codeword_early_fail;

  // sums at four positions
  gf_t even_sum [GROUP_SYMBOLS];
  gf_t odd_sum [GROUP_SYMBOLS];
  gf_t omega_sum [GROUP_SYMBOLS];

  // inversion of the odd part
  gf_t inverse_power [INVERSION_STAGES][GROUP_SYMBOLS];
  gf_t odd_delayed [INVERSION_STAGES][GROUP_SYMBOLS];
  gf_t omega_delayed [INVERSION_STAGES][GROUP_SYMBOLS];
  logic [GROUP_SYMBOLS-1:0] root [INVERSION_STAGES];

  // control from the sums onward
  localparam int CONTROL_STAGES = INVERSION_STAGES + 1;
  logic control_start [CONTROL_STAGES];
  logic control_end [CONTROL_STAGES];
  logic control_correct [CONTROL_STAGES];
  logic [4:0] control_degree [CONTROL_STAGES];
  logic control_early_fail [CONTROL_STAGES];

  logic [4:0] root_count;
  logic [4:0] root_count_next;
  logic [2:0] group_roots;
  logic verdict_valid;
  logic verdict_fail;
  logic [4:0] verdict_count;
  localparam int VERDICT_DELAY = INVERSION_STAGES - 1;
  logic verdict_valid_delayed [VERDICT_DELAY];
  logic verdict_fail_delayed [VERDICT_DELAY];
  logic [4:0] verdict_count_delayed [VERDICT_DELAY];

  // the tag is the buffer address of the codeword's first group. A codeword that was cut short
  // has no solution and finds no match, so it passes without corrections or a verdict.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (solution_done) begin
      pending <= 1'b1;
    end else if (read_valid && read_start && match) begin
      pending <= 1'b0;
    end
  end

  assign match = pending && (solution_tag == read_tag);

  always_comb begin
    degree = '0;
    for (int j = 1; j < LAMBDA_TERMS; j++) begin
      if (lambda[j] != '0) begin
        degree = 5'(j);
      end
    end
  end

  assign early_fail = (locator_length > 5'(CORRECTABLE)) || (degree != locator_length);

  // Chien terms
  for (genvar j = 0; j < LAMBDA_TERMS; j++) begin : g_lambda_term
    localparam gf_matrix_t FIRST = gf_alpha_matrix(-FIRST_POSITION * j);
    localparam gf_matrix_t STEP = gf_alpha_matrix(GROUP_SYMBOLS * j);

    always_ff @(posedge clk) begin
      if (read_valid) begin
        lambda_term[j] <= read_start ? gf_apply(FIRST, lambda[j]) : gf_apply(STEP, lambda_term[j]);
      end
    end
  end

  for (genvar j = 0; j < OMEGA_TERMS; j++) begin : g_omega_term
    localparam gf_matrix_t FIRST = gf_alpha_matrix(-FIRST_POSITION * (j + PARITY_LENGTH));
    localparam gf_matrix_t STEP = gf_alpha_matrix(GROUP_SYMBOLS * (j + PARITY_LENGTH));

    always_ff @(posedge clk) begin
      if (read_valid) begin
        omega_term[j] <= read_start ? gf_apply(FIRST, omega[j]) : gf_apply(STEP, omega_term[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_start <= 1'b0;
      group_end <= 1'b0;
      group_index <= '0;
      decoding <= 1'b0;
    end else begin
      group_valid <= read_valid;
      group_start <= read_valid && read_start;
      group_end <= 1'b0;
      if (read_valid) begin
        if (read_start) begin
          group_index <= '0;
          decoding <= match;
        end else begin
          group_index <= group_index + 1'b1;
          group_end <= (group_index == LAST_GROUP - 1'b1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_start) begin
      codeword_degree <= degree;
      codeword_early_fail <= early_fail;
    end
  end

  // Chien sums
  for (genvar slot = 0; slot < GROUP_SYMBOLS; slot++) begin : g_sum
    gf_t lambda_product [LAMBDA_TERMS];
    gf_t omega_product [OMEGA_TERMS];

    for (genvar j = 0; j < LAMBDA_TERMS; j++) begin : g_lambda_product
      localparam gf_matrix_t SHIFT = gf_alpha_matrix(slot * j);
      assign lambda_product[j] = gf_apply(SHIFT, lambda_term[j]);
    end

    for (genvar j = 0; j < OMEGA_TERMS; j++) begin : g_omega_product
      localparam gf_matrix_t SHIFT = gf_alpha_matrix(slot * (j + PARITY_LENGTH));
      assign omega_product[j] = gf_apply(SHIFT, omega_term[j]);
    end

    always_ff @(posedge clk) begin
      gf_t even;
      gf_t odd;
      gf_t value;
      even = '0;
      odd = '0;
      value = '0;
      for (int j = 0; j < LAMBDA_TERMS; j += 2) begin
        even = even ^ lambda_product[j];
      end
      for (int j = 1; j < LAMBDA_TERMS; j += 2) begin
        odd = odd ^ lambda_product[j];
      end
      for (int j = 0; j < OMEGA_TERMS; j++) begin
        value = value ^ omega_product[j];
      end
      even_sum[slot] <= even;
      odd_sum[slot] <= odd;
      omega_sum[slot] <= value;
    end
  end

  // control pipeline
  // error values leave before the last root is counted. A codeword that fails only on its root
  // count keeps the values at the roots found, and its verdict flags it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CONTROL_STAGES; stage++) begin
        control_start[stage] <= 1'b0;
        control_end[stage] <= 1'b0;
        control_correct[stage] <= 1'b0;
      end
    end else begin
      control_start[0] <= group_start;
      control_end[0] <= group_end && decoding;
      control_correct[0] <= group_valid && decoding && !codeword_early_fail;
      for (int stage = 1; stage < CONTROL_STAGES; stage++) begin
        control_start[stage] <= control_start[stage-1];
        control_end[stage] <= control_end[stage-1];
        control_correct[stage] <= control_correct[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    control_degree[0] <= codeword_degree;
    control_early_fail[0] <= codeword_early_fail;
    for (int stage = 1; stage < CONTROL_STAGES; stage++) begin
      control_degree[stage] <= control_degree[stage-1];
      control_early_fail[stage] <= control_early_fail[stage-1];
    end
  end

  // inversion by a^1022, one multiply a stage
  localparam gf_matrix_t SQUARE = gf_frobenius_matrix(1);
  localparam gf_matrix_t FOURTH = gf_frobenius_matrix(2);
  localparam gf_matrix_t SIXTEENTH = gf_frobenius_matrix(4);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
      root[0][slot] <= (even_sum[slot] == odd_sum[slot]);
      inverse_power[0][slot] <= gf_multiply(gf_apply(SQUARE, odd_sum[slot]), odd_sum[slot]);
      odd_delayed[0][slot] <= odd_sum[slot];
      omega_delayed[0][slot] <= omega_sum[slot];
      inverse_power[1][slot] <= gf_multiply(gf_apply(FOURTH, inverse_power[0][slot]), inverse_power[0][slot]);
      inverse_power[2][slot] <= gf_multiply(gf_apply(SIXTEENTH, inverse_power[1][slot]), inverse_power[1][slot]);
      inverse_power[3][slot] <= gf_multiply(gf_apply(SQUARE, inverse_power[2][slot]), odd_delayed[2][slot]);
      for (int stage = 1; stage < INVERSION_STAGES; stage++) begin
        root[stage][slot] <= root[stage-1][slot];
        odd_delayed[stage][slot] <= odd_delayed[stage-1][slot];
        omega_delayed[stage][slot] <= omega_delayed[stage-1][slot];
      end
    end
  end

  // error values
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
      if (control_correct[CONTROL_STAGES-1] && root[INVERSION_STAGES-1][slot]) begin
        error_data[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] <= gf_multiply(gf_apply(SQUARE, inverse_power[INVERSION_STAGES-1][slot]),
                                                                   omega_delayed[INVERSION_STAGES-1][slot]);
      end else begin
        error_data[SYMBOL_WIDTH*slot+:SYMBOL_WIDTH] <= '0;
      end
    end
  end

  // root count and verdict
  always_comb begin
    group_roots = '0;
    for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
      group_roots = group_roots + 3'(root[0][slot] && control_correct[1]);
    end
  end

  assign root_count_next = (control_start[1] ? 5'd0 : root_count) + 5'(group_roots);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_count <= '0;
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= control_end[1];
      root_count <= (root_count_next > 5'd16) ? 5'd16 : root_count_next;
    end
  end

  always_ff @(posedge clk) begin
    verdict_fail <= control_early_fail[1] || (root_count_next != control_degree[1]);
    verdict_count <= root_count_next;
  end

  // align the verdict with the codeword's last error group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < VERDICT_DELAY; stage++) begin
        verdict_valid_delayed[stage] <= 1'b0;
      end
    end else begin
      verdict_valid_delayed[0] <= verdict_valid;
      for (int stage = 1; stage < VERDICT_DELAY; stage++) begin
        verdict_valid_delayed[stage] <= verdict_valid_delayed[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    verdict_fail_delayed[0] <= verdict_fail;
    verdict_count_delayed[0] <= verdict_fail ? 5'd0 : verdict_count;
    for (int stage = 1; stage < VERDICT_DELAY; stage++) begin
      verdict_fail_delayed[stage] <= verdict_fail_delayed[stage-1];
      verdict_count_delayed[stage] <= verdict_count_delayed[stage-1];
    end
  end

  assign status_valid = verdict_valid_delayed[VERDICT_DELAY-1];
  assign status_fail = verdict_fail_delayed[VERDICT_DELAY-1];
  assign status_count = verdict_count_delayed[VERDICT_DELAY-1];

endmodule
