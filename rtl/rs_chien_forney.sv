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
  input  logic [TAG_WIDTH-1:0]                      write_tag,

  output logic                                      error_valid,
  output logic                                      error_sequence,
  output logic [7:0]                                error_group,
  output logic [GROUP_WIDTH-1:0]                    error_data,
  output logic                                      verdict_valid,
  output logic [TAG_WIDTH-1:0]                      verdict_tag,
  output logic                                      verdict_fail,
  output logic [4:0]                                verdict_count
);

  localparam int FIRST_POSITION = CODE_LENGTH - 1;
  localparam logic [7:0] LAST_GROUP = 8'(CODEWORD_GROUPS - 1);
  localparam int INVERSION_STAGES = 4;
  localparam int CONTROL_STAGES = INVERSION_STAGES + 1;
  localparam logic [TAG_WIDTH-1:0] START_DISTANCE = TAG_WIDTH'(BUFFER_DELAY - CHIEN_LEAD);

  // solution waiting for its slot
  logic pending;
  logic [TAG_WIDTH-1:0] start_tag;
  logic [TAG_WIDTH-1:0] distance;
  logic in_time;
  logic start;
  logic [4:0] degree;
  logic early_fail;

  // search pass
  logic searching;
  logic [7:0] search_group;
  logic sequence_bit;
  gf_t lambda_term [LAMBDA_TERMS];
  gf_t omega_term [OMEGA_TERMS];
  logic term_valid;
  logic term_start;
  logic term_end;
  logic [4:0] pass_degree;
  logic pass_early_fail;
  logic [TAG_WIDTH-1:0] pass_tag;
  logic [4:0] value_degree;
  logic value_early_fail;
  logic [TAG_WIDTH-1:0] value_tag;
  logic value_sequence;

  // sums at four positions
  gf_t even_sum [GROUP_SYMBOLS];
  gf_t odd_sum [GROUP_SYMBOLS];
  gf_t omega_sum [GROUP_SYMBOLS];

  // inversion of the odd part
  gf_t inverse_power [INVERSION_STAGES][GROUP_SYMBOLS];
  gf_t odd_delayed [INVERSION_STAGES][GROUP_SYMBOLS];
  gf_t omega_delayed [INVERSION_STAGES][GROUP_SYMBOLS];
  logic [GROUP_SYMBOLS-1:0] root [INVERSION_STAGES];

  logic control_valid [CONTROL_STAGES];
  logic control_start [CONTROL_STAGES];
  logic control_end [CONTROL_STAGES];

  logic [7:0] value_group;
  logic [4:0] root_count;
  logic [4:0] root_count_next;
  logic [2:0] group_roots;

  // the pass starts a fixed number of cycles before the codeword leaves the symbol buffer, so
  // its values and verdict are ready at the read for every KES_CELLS. A solution that comes
  // after its start cycle is dropped, and the codeword then passes without a verdict.
  assign start_tag = solution_tag + START_DISTANCE;
  assign distance = start_tag - write_tag;
  assign in_time = !distance[TAG_WIDTH-1] && (distance != '0);
  assign start = pending && (write_tag == start_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (solution_done) begin
      pending <= in_time;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_comb begin
    degree = '0;
    for (int j = 1; j < LAMBDA_TERMS; j++) begin
      if (lambda[j] != '0) begin
        degree = 5'(j);
      end
    end
  end

  // a zero constant term cannot give as many roots as the degree, and ruling it out bounds the values to 15
  assign early_fail = (locator_length > 5'(CORRECTABLE)) || (degree != locator_length) || (lambda[0] == '0);

  // pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_group <= '0;
      sequence_bit <= 1'b0;
      term_valid <= 1'b0;
      term_start <= 1'b0;
      term_end <= 1'b0;
    end else begin
      term_valid <= start || searching;
      term_start <= start;
      term_end <= searching && (search_group == LAST_GROUP - 1'b1);
      if (start) begin
        searching <= 1'b1;
        search_group <= '0;
        sequence_bit <= !sequence_bit;
      end else if (searching) begin
        search_group <= search_group + 1'b1;
        if (search_group == LAST_GROUP - 1'b1) begin
          searching <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_degree <= degree;
      pass_early_fail <= early_fail;
      pass_tag <= solution_tag;
    end
  end

  // Chien terms
  for (genvar j = 0; j < LAMBDA_TERMS; j++) begin : g_lambda_term
    localparam gf_matrix_t FIRST = gf_alpha_matrix(-FIRST_POSITION * j);
    localparam gf_matrix_t STEP = gf_alpha_matrix(GROUP_SYMBOLS * j);

    always_ff @(posedge clk) begin
      if (start) begin
        lambda_term[j] <= gf_apply(FIRST, lambda[j]);
      end else if (searching) begin
        lambda_term[j] <= gf_apply(STEP, lambda_term[j]);
      end
    end
  end

  for (genvar j = 0; j < OMEGA_TERMS; j++) begin : g_omega_term
    localparam gf_matrix_t FIRST = gf_alpha_matrix(-FIRST_POSITION * (j + PARITY_LENGTH));
    localparam gf_matrix_t STEP = gf_alpha_matrix(GROUP_SYMBOLS * (j + PARITY_LENGTH));

    always_ff @(posedge clk) begin
      if (start) begin
        omega_term[j] <= gf_apply(FIRST, omega[j]);
      end else if (searching) begin
        omega_term[j] <= gf_apply(STEP, omega_term[j]);
      end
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CONTROL_STAGES; stage++) begin
        control_valid[stage] <= 1'b0;
        control_start[stage] <= 1'b0;
        control_end[stage] <= 1'b0;
      end
    end else begin
      control_valid[0] <= term_valid;
      control_start[0] <= term_start;
      control_end[0] <= term_end;
      for (int stage = 1; stage < CONTROL_STAGES; stage++) begin
        control_valid[stage] <= control_valid[stage-1];
        control_start[stage] <= control_start[stage-1];
        control_end[stage] <= control_end[stage-1];
      end
    end
  end

  // inversion by a^1022, one multiply a stage
  localparam gf_matrix_t SQUARE = gf_frobenius_matrix(1);
  localparam gf_matrix_t FOURTH = gf_frobenius_matrix(2);
  localparam gf_matrix_t SIXTEENTH = gf_frobenius_matrix(4);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
      root[0][slot] <= (even_sum[slot] == odd_sum[slot]);
      for (int stage = 1; stage < INVERSION_STAGES; stage++) begin
        root[stage][slot] <= root[stage-1][slot];
      end
    end
  end

  // A slot's stages load only with its root flag, because only an error value reads the inversion.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
      if (even_sum[slot] == odd_sum[slot]) begin
        inverse_power[0][slot] <= gf_multiply(gf_apply(SQUARE, odd_sum[slot]), odd_sum[slot]);
        odd_delayed[0][slot] <= odd_sum[slot];
        omega_delayed[0][slot] <= omega_sum[slot];
      end
      if (root[0][slot]) begin
        inverse_power[1][slot] <= gf_multiply(gf_apply(FOURTH, inverse_power[0][slot]), inverse_power[0][slot]);
      end
      if (root[1][slot]) begin
        inverse_power[2][slot] <= gf_multiply(gf_apply(SIXTEENTH, inverse_power[1][slot]), inverse_power[1][slot]);
      end
      if (root[2][slot]) begin
        inverse_power[3][slot] <= gf_multiply(gf_apply(SQUARE, inverse_power[2][slot]), odd_delayed[2][slot]);
      end
      for (int stage = 1; stage < INVERSION_STAGES; stage++) begin
        if (root[stage-1][slot]) begin
          odd_delayed[stage][slot] <= odd_delayed[stage-1][slot];
          omega_delayed[stage][slot] <= omega_delayed[stage-1][slot];
        end
      end
    end
  end

  // the next pass can start while this one is still in the pipeline, so the flags follow it
  always_ff @(posedge clk) begin
    if (control_start[CONTROL_STAGES-2]) begin
      value_degree <= pass_degree;
      value_early_fail <= pass_early_fail;
      value_tag <= pass_tag;
      value_sequence <= sequence_bit;
    end
  end

  // error values, one entry for each group with a root
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_group <= '0;
    end else if (control_valid[CONTROL_STAGES-1]) begin
      value_group <= control_start[CONTROL_STAGES-1] ? 8'd1 : value_group + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= control_valid[CONTROL_STAGES-1] && !value_early_fail && (root[INVERSION_STAGES-1] != '0);
    end
  end

  always_ff @(posedge clk) begin
    error_sequence <= value_sequence;
    error_group <= control_start[CONTROL_STAGES-1] ? 8'd0 : value_group;
    for (int slot = 0; slot < GROUP_SYMBOLS; slot++) begin
      if (root[INVERSION_STAGES-1][slot]) begin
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
      group_roots = group_roots + 3'(root[INVERSION_STAGES-1][slot]);
    end
  end

  assign root_count_next = (control_start[CONTROL_STAGES-1] ? 5'd0 : root_count) + 5'(group_roots);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_count <= '0;
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= control_end[CONTROL_STAGES-1];
      if (control_valid[CONTROL_STAGES-1]) begin
        root_count <= (root_count_next > 5'd16) ? 5'd16 : root_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    verdict_tag <= value_tag;
    verdict_fail <= value_early_fail || (root_count_next != value_degree);
    verdict_count <= (value_early_fail || (root_count_next != value_degree)) ? 5'd0 : root_count_next;
  end

endmodule
