module rs_key_equation
  import jrx_pkg::*;
#(
  parameter int KES_CELLS = 12,
  parameter int TAG_WIDTH = 9
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   syndrome_valid,
  input  logic [PARITY_LENGTH-1:0][SYMBOL_WIDTH-1:0] syndrome,
  input  logic [TAG_WIDTH-1:0]                   syndrome_tag,

  output logic                                   done,
  output logic [LAMBDA_TERMS-1:0][SYMBOL_WIDTH-1:0] lambda,
  output logic [OMEGA_TERMS-1:0][SYMBOL_WIDTH-1:0]  omega,
  output logic [4:0]                             locator_length,
  output logic [TAG_WIDTH-1:0]                   solution_tag
);

  localparam int PASSES = (KES_POSITIONS + KES_CELLS - 1) / KES_CELLS;
  localparam int ITERATIONS = PARITY_LENGTH;

  initial begin
    assert (KES_CELLS >= 12 && KES_CELLS <= 24)
      else $fatal(1, "KES_CELLS must lie between 12 and 24");
  end

  // position p lives in bank p % KES_CELLS at slot p / KES_CELLS, and slot 0 is the one worked on
  gf_t delta_bank [KES_CELLS][PASSES];
  gf_t theta_bank [KES_CELLS][PASSES];
  gf_t delta_next [KES_CELLS];
  gf_t theta_next [KES_CELLS];
  gf_t neighbour [KES_CELLS];

  logic busy;
  logic finish;
  localparam int PASS_WIDTH = $clog2(PASSES);
  localparam int ITERATION_WIDTH = $clog2(ITERATIONS);
  localparam logic [PASS_WIDTH-1:0] LAST_PASS = PASS_WIDTH'(PASSES - 1);
  localparam logic [ITERATION_WIDTH-1:0] LAST_ITERATION = ITERATION_WIDTH'(ITERATIONS - 1);

  logic [PASS_WIDTH-1:0] pass;
  logic [ITERATION_WIDTH-1:0] iteration;
  logic last_pass;
  logic last_iteration;

  gf_t discrepancy;
  gf_t next_discrepancy;
  gf_t gamma;
  logic swap;
  logic signed [6:0] order;
  logic signed [6:0] order_next;
  logic [TAG_WIDTH-1:0] tag;

  assign last_iteration = (iteration == LAST_ITERATION);
  assign order_next = swap ? -order - 7'sd1 : order + 7'sd1;

  // the last column reads the first position of the next pass, which has not been updated yet.
  // In the last pass that slot already holds the next iteration's position 0, so zero is read.
  always_comb begin
    for (int column = 0; column < KES_CELLS - 1; column++) begin
      neighbour[column] = delta_bank[column+1][0];
    end
    neighbour[KES_CELLS-1] = last_pass ? '0 : delta_bank[0][1];
  end

  // processing cells
  always_comb begin
    for (int column = 0; column < KES_CELLS; column++) begin
      delta_next[column] = gf_multiply(gamma, neighbour[column]) ^ gf_multiply(discrepancy, theta_bank[column][0]);
      theta_next[column] = swap ? neighbour[column] : theta_bank[column][0];
    end
  end

  // bank load and rotation
  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      for (int column = 0; column < KES_CELLS; column++) begin
        for (int slot = 0; slot < PASSES; slot++) begin
          if (slot * KES_CELLS + column < PARITY_LENGTH) begin
            delta_bank[column][slot] <= syndrome[slot*KES_CELLS+column];
            theta_bank[column][slot] <= syndrome[slot*KES_CELLS+column];
          end else if (slot * KES_CELLS + column == KES_POSITIONS - 1) begin
            delta_bank[column][slot] <= gf_t'(1);
            theta_bank[column][slot] <= gf_t'(1);
          end else begin
            delta_bank[column][slot] <= '0;
            theta_bank[column][slot] <= '0;
          end
        end
      end
    end else if (busy) begin
      for (int column = 0; column < KES_CELLS; column++) begin
        for (int slot = 0; slot < PASSES - 1; slot++) begin
          delta_bank[column][slot] <= delta_bank[column][slot+1];
          theta_bank[column][slot] <= theta_bank[column][slot+1];
        end
        delta_bank[column][PASSES-1] <= delta_next[column];
        theta_bank[column][PASSES-1] <= theta_next[column];
      end
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      pass <= '0;
      last_pass <= 1'b0;
      iteration <= '0;
    end else begin
      finish <= busy && last_pass && last_iteration && !syndrome_valid;
      if (syndrome_valid) begin
        busy <= 1'b1;
        pass <= '0;
        last_pass <= 1'b0;
        iteration <= '0;
      end else if (busy) begin
        last_pass <= (pass == LAST_PASS - 1'b1);
        if (last_pass) begin
          pass <= '0;
          iteration <= iteration + 1'b1;
          if (last_iteration) begin
            busy <= 1'b0;
          end
        end else begin
          pass <= pass + 1'b1;
        end
      end
    end
  end

  // iteration state
  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      discrepancy <= syndrome[0];
      swap <= (syndrome[0] != '0);
      gamma <= gf_t'(1);
      order <= '0;
      tag <= syndrome_tag;
    end else if (busy) begin
      if (pass == 0) begin
        next_discrepancy <= delta_next[0];
      end
      if (last_pass) begin
        if (swap) begin
          gamma <= discrepancy;
        end
        order <= order_next;
        discrepancy <= next_discrepancy;
        swap <= (next_discrepancy != '0) && (order_next >= 0);
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int term = 0; term < LAMBDA_TERMS; term++) begin
        lambda[term] <= delta_bank[(CORRECTABLE+term)%KES_CELLS][(CORRECTABLE+term)/KES_CELLS];
      end
      for (int term = 0; term < OMEGA_TERMS; term++) begin
        omega[term] <= delta_bank[term%KES_CELLS][term/KES_CELLS];
      end
      locator_length <= 5'((7'sd30 - order) >>> 1);
      solution_tag <= tag;
    end
  end

endmodule
