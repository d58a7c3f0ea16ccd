package lane_source_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  typedef logic [9:0] symbol_t;

  localparam int CODE_SYMBOLS = 544;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = 30;
  localparam int PAYLOAD_BITS = 5140;
  localparam int FRAME_BITS = 5450;
  localparam logic [9:0] HEADER = 10'h01F;

  // GF(2^10) with p(x) = x^10 + x^3 + 1, by tables
  symbol_t exponent_table[1023];
  int      log_table[1024];
  bit      tables_ready = 1'b0;

  function automatic void build_tables();
    logic [10:0] value;
    value = 11'd1;
    for (int power = 0; power < 1023; power++) begin
      exponent_table[power] = value[9:0];
      log_table[value[9:0]] = power;
      value = value << 1;
      if (value[10]) value = value ^ 11'h409;
    end
    tables_ready = 1'b1;
  endfunction

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    if (a == '0 || b == '0) return '0;
    return exponent_table[(log_table[a] + log_table[b]) % 1023];
  endfunction

  class line_source;
    symbol_t generator[PARITY_SYMBOLS + 1];
    logic [57:0] scrambler;
    bit bits[$];
    bit payloads[$][$];
    int frame_errors[$];
    symbol_t codewords[$][$];

    function new();
      symbol_t root;
      symbol_t next[PARITY_SYMBOLS + 1];
      if (!tables_ready) build_tables();
      foreach (generator[index]) generator[index] = '0;
      generator[0] = 10'd1;
      for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
        root = exponent_table[degree];
        next[0] = gf_mul(generator[0], root);
        for (int index = 1; index <= PARITY_SYMBOLS; index++) begin
          next[index] = generator[index - 1] ^ gf_mul(generator[index], root);
        end
        generator = next;
      end
      scrambler = '0;
    endfunction

    // codeword in line order, c_543 first
    function automatic void encode(symbol_t message[MESSAGE_SYMBOLS], output symbol_t codeword[CODE_SYMBOLS]);
      symbol_t remainder[PARITY_SYMBOLS];
      symbol_t feedback;
      foreach (remainder[index]) remainder[index] = '0;
      for (int position = 0; position < MESSAGE_SYMBOLS; position++) begin
        feedback = message[position] ^ remainder[PARITY_SYMBOLS - 1];
        for (int index = PARITY_SYMBOLS - 1; index > 0; index--) begin
          remainder[index] = remainder[index - 1] ^ gf_mul(feedback, generator[index]);
        end
        remainder[0] = gf_mul(feedback, generator[0]);
        codeword[position] = message[position];
      end
      for (int index = 0; index < PARITY_SYMBOLS; index++) begin
        codeword[MESSAGE_SYMBOLS + index] = remainder[PARITY_SYMBOLS - 1 - index];
      end
    endfunction

    function automatic bit syndromes_zero(symbol_t codeword[CODE_SYMBOLS]);
      symbol_t root;
      symbol_t sum;
      for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
        root = exponent_table[degree];
        sum = '0;
        for (int position = 0; position < CODE_SYMBOLS; position++) begin
          sum = gf_mul(sum, root) ^ codeword[position];
        end
        if (sum != '0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // one frame onto the line: header, then the codeword with errors
    function automatic void add_frame(int errors = 0, bit bad_header = 1'b0);
      bit payload[$];
      bit hit[CODE_SYMBOLS];
      bit data_bit;
      bit scrambled;
      symbol_t message[MESSAGE_SYMBOLS];
      symbol_t codeword[CODE_SYMBOLS];
      symbol_t sent[$];
      logic [9:0] header;
      int position;

      for (int index = 0; index < PAYLOAD_BITS; index++) begin
        data_bit = 1'($urandom);
        payload.push_back(data_bit);
        scrambled = data_bit ^ scrambler[38] ^ scrambler[57];
        scrambler = {scrambler[56:0], scrambled};
        message[index / 10][index % 10] = scrambled;
      end
      payloads.push_back(payload);
      frame_errors.push_back(errors);

      encode(message, codeword);
      foreach (codeword[index]) sent.push_back(codeword[index]);
      codewords.push_back(sent);

      foreach (hit[index]) hit[index] = 1'b0;
      for (int count = 0; count < errors; count++) begin
        do position = $urandom_range(CODE_SYMBOLS - 1); while (hit[position]);
        hit[position] = 1'b1;
        codeword[position] = codeword[position] ^ symbol_t'($urandom_range(1023, 1));
      end

      header = bad_header ? HEADER ^ (10'd1 << $urandom_range(9)) : HEADER;
      for (int index = 0; index < 10; index++) bits.push_back(header[index]);
      foreach (codeword[symbol]) begin
        for (int index = 0; index < 10; index++) bits.push_back(codeword[symbol][index]);
      end
    endfunction

    function automatic void add_random_bits(int count);
      for (int index = 0; index < count; index++) bits.push_back(1'($urandom));
    endfunction

    function automatic int words_ready();
      return bits.size() / 64;
    endfunction

    // PHY word, bit 0 first on the line
    function automatic logic [63:0] next_word(bit reverse = 1'b0);
      logic [63:0] word;
      for (int index = 0; index < 64; index++) begin
        word[index] = bits.pop_front();
      end
      if (reverse) word = {<<{word}};
      return word;
    endfunction
  endclass

endpackage
