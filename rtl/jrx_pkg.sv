package jrx_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // line format
  localparam int SYMBOL_WIDTH = 10;
  localparam int GROUP_SYMBOLS = 4;
  localparam int GROUP_WIDTH = SYMBOL_WIDTH * GROUP_SYMBOLS;
  localparam int PHY_WIDTH = 64;
  localparam logic [SYMBOL_WIDTH-1:0] SYNC_HEADER = 10'h01F;

  // RS(544,514) over GF(2^10)
  localparam logic [SYMBOL_WIDTH:0] GF_POLYNOMIAL = 11'h409;
  localparam int GF_ORDER = 1023;
  localparam int CODE_LENGTH = 544;
  localparam int MESSAGE_LENGTH = 514;
  localparam int PARITY_LENGTH = CODE_LENGTH - MESSAGE_LENGTH;
  localparam int CORRECTABLE = PARITY_LENGTH / 2;
  localparam int CODEWORD_GROUPS = CODE_LENGTH / GROUP_SYMBOLS;
  localparam int HALF_GROUP = MESSAGE_LENGTH / GROUP_SYMBOLS;
  localparam int FRAME_BITS = SYMBOL_WIDTH * (CODE_LENGTH + 1);

  // decoder
  localparam int BUFFER_DELAY = 424;
  localparam int CHIEN_LEAD = 143;
  localparam int ERROR_QUEUE_DEPTH = 2 * CORRECTABLE;
  localparam int KES_POSITIONS = 3 * CORRECTABLE + 1;
  localparam int LAMBDA_TERMS = CORRECTABLE + 1;
  localparam int OMEGA_TERMS = CORRECTABLE;

  /* verilator lint_on UNUSEDPARAM */

  typedef logic [SYMBOL_WIDTH-1:0] gf_t;
  typedef logic [SYMBOL_WIDTH-1:0][SYMBOL_WIDTH-1:0] gf_matrix_t;

  // x^18 down to x^10 modulo p(x)
  localparam logic [SYMBOL_WIDTH-2:0][SYMBOL_WIDTH-1:0] GF_REDUCTION = {
    10'h112, 10'h089, 10'h240, 10'h120, 10'h090, 10'h048, 10'h024, 10'h012, 10'h009
  };

  function automatic gf_t gf_alpha_power(input int exponent);
    int reduced;
    logic [SYMBOL_WIDTH:0] value;
    reduced = exponent % GF_ORDER;
    if (reduced < 0) begin
      reduced = reduced + GF_ORDER;
    end
    value = 1;
    for (int step = 0; step < reduced; step++) begin
      value = value << 1;
      if (value[SYMBOL_WIDTH]) begin
        value = value ^ GF_POLYNOMIAL;
      end
    end
    return value[SYMBOL_WIDTH-1:0];
  endfunction

  function automatic gf_t gf_multiply(input gf_t a, input gf_t b);
    logic [2*SYMBOL_WIDTH-2:0] product;
    gf_t result;
    product = '0;
    for (int i = 0; i < SYMBOL_WIDTH; i++) begin
      if (b[i]) begin
        product = product ^ ({{(SYMBOL_WIDTH-1){1'b0}}, a} << i);
      end
    end
    result = product[SYMBOL_WIDTH-1:0];
    for (int i = SYMBOL_WIDTH; i < 2 * SYMBOL_WIDTH - 1; i++) begin
      if (product[i]) begin
        result = result ^ GF_REDUCTION[i-SYMBOL_WIDTH];
      end
    end
    return result;
  endfunction

  function automatic gf_t gf_multiply_alpha(input gf_t a, input int exponent);
    return gf_multiply(a, gf_alpha_power(exponent));
  endfunction

  // a^(2^count), linear in the bits of a
  function automatic gf_t gf_frobenius(input gf_t a, input int count);
    gf_t result;
    result = a;
    for (int i = 0; i < count; i++) begin
      result = gf_multiply(result, result);
    end
    return result;
  endfunction

  // row b of a linear map selects the input bits that sum to output bit b
  function automatic gf_t gf_apply(input gf_matrix_t matrix, input gf_t a);
    gf_t result;
    for (int b = 0; b < SYMBOL_WIDTH; b++) begin
      result[b] = ^(a & matrix[b]);
    end
    return result;
  endfunction

  // column i of the map is the image of bit i, row b is output bit b
  function automatic gf_matrix_t gf_transpose(input gf_matrix_t columns);
    gf_matrix_t matrix;
    for (int i = 0; i < SYMBOL_WIDTH; i++) begin
      for (int b = 0; b < SYMBOL_WIDTH; b++) begin
        matrix[b][i] = columns[i][b];
      end
    end
    return matrix;
  endfunction

  function automatic gf_matrix_t gf_alpha_matrix(input int exponent);
    gf_matrix_t columns;
    for (int i = 0; i < SYMBOL_WIDTH; i++) begin
      columns[i] = gf_multiply(gf_t'(1) << i, gf_alpha_power(exponent));
    end
    return gf_transpose(columns);
  endfunction

  function automatic gf_matrix_t gf_frobenius_matrix(input int count);
    gf_matrix_t columns;
    for (int i = 0; i < SYMBOL_WIDTH; i++) begin
      columns[i] = gf_frobenius(gf_t'(1) << i, count);
    end
    return gf_transpose(columns);
  endfunction

  function automatic gf_t gf_square(input gf_t a);
    return gf_multiply(a, a);
  endfunction

  // a^1022, zero for zero
  function automatic gf_t gf_inverse(input gf_t a);
    gf_t power;
    power = gf_multiply(gf_square(a), a);
    power = gf_multiply(gf_frobenius(power, 2), power);
    power = gf_multiply(gf_frobenius(power, 4), power);
    power = gf_multiply(gf_square(power), a);
    return gf_square(power);
  endfunction

endpackage
