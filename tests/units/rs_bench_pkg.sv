package rs_bench_pkg;
  import jrx_pkg::*;

  typedef gf_t codeword_t [CODE_LENGTH];
  typedef gf_t syndrome_t [PARITY_LENGTH];
  typedef gf_t lambda_t [LAMBDA_TERMS];
  typedef gf_t omega_t [OMEGA_TERMS];
  typedef gf_t power_table_t [GF_ORDER];

  function automatic power_table_t build_power_table();
    power_table_t table_values;
    table_values[0] = gf_t'(1);
    for (int i = 1; i < GF_ORDER; i++) begin
      table_values[i] = gf_multiply(table_values[i-1], gf_t'(2));
    end
    return table_values;
  endfunction

  power_table_t power_table = build_power_table();

  function automatic gf_t power(input int exponent);
    int reduced;
    reduced = exponent % GF_ORDER;
    if (reduced < 0) begin
      reduced = reduced + GF_ORDER;
    end
    return power_table[reduced];
  endfunction

  // c[i] is the coefficient of x^i; c[543] is sent first
  function automatic void encode(ref codeword_t c);
    gf_t generator [PARITY_LENGTH+1];
    gf_t remainder [PARITY_LENGTH];
    gf_t feedback;
    generator[0] = gf_t'(1);
    for (int i = 1; i <= PARITY_LENGTH; i++) begin
      generator[i] = '0;
    end
    for (int root = 0; root < PARITY_LENGTH; root++) begin
      for (int i = root + 1; i > 0; i--) begin
        generator[i] = generator[i-1] ^ gf_multiply(generator[i], power(root));
      end
      generator[0] = gf_multiply(generator[0], power(root));
    end
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      remainder[i] = '0;
    end
    for (int degree = CODE_LENGTH - 1; degree >= PARITY_LENGTH; degree--) begin
      feedback = c[degree] ^ remainder[PARITY_LENGTH-1];
      for (int i = PARITY_LENGTH - 1; i > 0; i--) begin
        remainder[i] = remainder[i-1] ^ gf_multiply(feedback, generator[i]);
      end
      remainder[0] = gf_multiply(feedback, generator[0]);
    end
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      c[i] = remainder[i];
    end
  endfunction

  function automatic void random_codeword(ref codeword_t c);
    for (int i = PARITY_LENGTH; i < CODE_LENGTH; i++) begin
      c[i] = gf_t'($urandom);
    end
    encode(c);
  endfunction

  // adds errors at distinct positions and returns the error pattern
  function automatic void add_errors(ref codeword_t c, input int count, ref codeword_t pattern);
    int position;
    for (int i = 0; i < CODE_LENGTH; i++) begin
      pattern[i] = '0;
    end
    for (int added = 0; added < count; added++) begin
      do begin
        position = $urandom_range(CODE_LENGTH - 1);
      end while (pattern[position] != '0);
      pattern[position] = gf_t'($urandom_range(1023, 1));
      c[position] = c[position] ^ pattern[position];
    end
  endfunction

  function automatic void syndromes(const ref codeword_t c, ref syndrome_t s);
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      s[i] = '0;
      for (int degree = CODE_LENGTH - 1; degree >= 0; degree--) begin
        s[i] = gf_multiply(s[i], power(i)) ^ c[degree];
      end
    end
  endfunction

  // unfolded reformulated inversionless Berlekamp-Massey
  function automatic void solve_key_equation(const ref syndrome_t s, ref lambda_t lambda, ref omega_t omega,
                                output int length);
    gf_t delta [KES_POSITIONS+1];
    gf_t theta [KES_POSITIONS+1];
    gf_t updated [KES_POSITIONS+1];
    gf_t gamma;
    gf_t discrepancy;
    int order;
    for (int i = 0; i <= KES_POSITIONS; i++) begin
      delta[i] = (i < PARITY_LENGTH) ? s[i] : '0;
      theta[i] = delta[i];
    end
    delta[KES_POSITIONS-1] = gf_t'(1);
    theta[KES_POSITIONS-1] = gf_t'(1);
    gamma = gf_t'(1);
    order = 0;
    for (int r = 0; r < PARITY_LENGTH; r++) begin
      discrepancy = delta[0];
      for (int i = 0; i < KES_POSITIONS; i++) begin
        updated[i] = gf_multiply(gamma, delta[i+1]) ^ gf_multiply(discrepancy, theta[i]);
      end
      updated[KES_POSITIONS] = '0;
      if (discrepancy != '0 && order >= 0) begin
        for (int i = 0; i < KES_POSITIONS; i++) begin
          theta[i] = delta[i+1];
        end
        gamma = discrepancy;
        order = -order - 1;
      end else begin
        order = order + 1;
      end
      delta = updated;
    end
    for (int i = 0; i < LAMBDA_TERMS; i++) begin
      lambda[i] = delta[CORRECTABLE+i];
    end
    for (int i = 0; i < OMEGA_TERMS; i++) begin
      omega[i] = delta[i];
    end
    length = (PARITY_LENGTH - order) / 2;
  endfunction

  function automatic gf_t evaluate_lambda(const ref lambda_t lambda, input int position, input bit odd_only);
    gf_t sum;
    sum = '0;
    for (int j = 0; j < LAMBDA_TERMS; j++) begin
      if (!odd_only || j % 2 == 1) begin
        sum = sum ^ gf_multiply(lambda[j], power(-position * j));
      end
    end
    return sum;
  endfunction

  // error value alpha^(-30 p) omega(alpha^-p) / lambda_odd(alpha^-p)
  function automatic gf_t error_value(const ref lambda_t lambda, const ref omega_t omega, input int position);
    gf_t sum;
    sum = '0;
    for (int j = 0; j < OMEGA_TERMS; j++) begin
      sum = sum ^ gf_multiply(omega[j], power(-position * (j + PARITY_LENGTH)));
    end
    return gf_multiply(sum, gf_inverse(evaluate_lambda(lambda, position, 1'b1)));
  endfunction

  // corrections and the decoder's verdict: fail when the locator is longer than 15,
  // its degree differs from its length, or it has other than that many roots among the positions
  function automatic void correct(const ref lambda_t lambda, const ref omega_t omega, input int length,
                                  ref codeword_t correction, output bit fail, output int roots);
    int degree;
    degree = 0;
    for (int j = 0; j < LAMBDA_TERMS; j++) begin
      if (lambda[j] != '0) begin
        degree = j;
      end
    end
    roots = 0;
    for (int position = 0; position < CODE_LENGTH; position++) begin
      correction[position] = '0;
      if (evaluate_lambda(lambda, position, 1'b0) == '0) begin
        roots++;
        correction[position] = error_value(lambda, omega, position);
      end
    end
    fail = (length > CORRECTABLE) || (degree != length) || (roots != degree);
  endfunction

  // a received codeword with the decoder's expected results
  class decoded_case;
    string name;
    codeword_t word;
    codeword_t pattern;
    codeword_t correction;
    syndrome_t syndrome;
    lambda_t lambda;
    omega_t omega;
    int length;
    int roots;
    bit fail;
    bit early_fail;

    // a random case when errors is given, else one filled in by the caller
    function new(input int errors = -1);
      if (errors >= 0) begin
        name = $sformatf("random, %0d errors", errors);
        random_codeword(word);
        add_errors(word, errors, pattern);
        syndromes(word, syndrome);
        solve_key_equation(syndrome, lambda, omega, length);
        correct(lambda, omega, length, correction, fail, roots);
        find_early_fail();
      end
    endfunction

    function void find_early_fail();
      int degree;
      degree = 0;
      for (int j = 0; j < LAMBDA_TERMS; j++) begin
        if (lambda[j] != '0) begin
          degree = j;
        end
      end
      early_fail = (length > CORRECTABLE) || (degree != length);
    endfunction
  endclass

  function automatic void read_values(input string path, ref int values [$]);
    int file;
    string line;
    int value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && $sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(file);
  endfunction

  // cases of the reference model, as its generator writes them to tests/cases
  localparam int MODEL_RECORD = PARITY_LENGTH + LAMBDA_TERMS + OMEGA_TERMS + 4 + 2 * CORRECTABLE;

  function automatic void load_model_cases(ref decoded_case cases [$]);
    int received [$];
    int expected [$];
    int count;
    decoded_case item;
    read_values("tests/cases/rs_decoder_received.hex", received);
    read_values("tests/cases/rs_decoder_expected.hex", expected);
    count = expected.size() / MODEL_RECORD;
    if (count == 0 || received.size() != count * CODE_LENGTH || expected.size() != count * MODEL_RECORD) begin
      $fatal(1, "model cases: %0d received and %0d expected values", received.size(), expected.size());
    end
    cases.delete();
    for (int number = 0; number < count; number++) begin
      int base;
      int roots_found;
      item = new();
      item.name = $sformatf("model case %0d", number);
      for (int index = 0; index < CODE_LENGTH; index++) begin
        item.word[CODE_LENGTH-1-index] = gf_t'(received[number*CODE_LENGTH+index]);
        item.correction[index] = '0;
        item.pattern[index] = '0;
      end
      base = number * MODEL_RECORD;
      for (int i = 0; i < PARITY_LENGTH; i++) begin
        item.syndrome[i] = gf_t'(expected[base+i]);
      end
      base += PARITY_LENGTH;
      for (int j = 0; j < LAMBDA_TERMS; j++) begin
        item.lambda[j] = gf_t'(expected[base+j]);
      end
      base += LAMBDA_TERMS;
      for (int j = 0; j < OMEGA_TERMS; j++) begin
        item.omega[j] = gf_t'(expected[base+j]);
      end
      base += OMEGA_TERMS;
      item.length = expected[base];
      roots_found = expected[base+1];
      item.roots = roots_found;
      item.fail = (expected[base+3] != 0);
      if (expected[base+2] != (item.fail ? 0 : roots_found)) begin
        $fatal(1, "model case %0d: corrected count %0d", number, expected[base+2]);
      end
      base += 4;
      for (int root = 0; root < roots_found && root < CORRECTABLE; root++) begin
        item.correction[expected[base+root]] = gf_t'(expected[base+CORRECTABLE+root]);
      end
      item.find_early_fail();
      cases.push_back(item);
    end
  endfunction

  // one cycle of the cor bus
  typedef struct packed {
    logic [GROUP_WIDTH-1:0] data;
    logic valid;
    logic start;
    logic first;
    logic half;
    logic done;
    logic fail;
    logic [4:0] corrected;
  } cor_bus_t;

  // data counts only with valid, the verdict only with done
  function automatic bit cor_bus_matches(input cor_bus_t observed, input cor_bus_t reference, input string where);
    bit agree;
    agree = !$isunknown({observed.valid, observed.start, observed.first, observed.half, observed.done})
              && {observed.valid, observed.start, observed.first, observed.half, observed.done}
                 === {reference.valid, reference.start, reference.first, reference.half, reference.done}
              && (!reference.valid || observed.data === reference.data)
              && (!reference.done || {observed.fail, observed.corrected} === {reference.fail, reference.corrected});
    if (!agree) begin
      $error("%s: v%b s%b f%b h%b d%b fail %b n %0d %h, expected v%b s%b f%b h%b d%b fail %b n %0d %h", where,
             observed.valid, observed.start, observed.first, observed.half, observed.done, observed.fail,
             observed.corrected, observed.data, reference.valid, reference.start, reference.first, reference.half,
             reference.done, reference.fail, reference.corrected, reference.data);
    end
    return agree;
  endfunction

  function automatic void report(input int errors_seen);
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endfunction

endpackage
