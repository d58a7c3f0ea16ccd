package jrx_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int FRAME_BITS = 5450;
  localparam int PAYLOAD_BITS = 5140;
  localparam int SYMBOLS = 544;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = 30;
  localparam int CORRECTABLE = 15;
  localparam int FRAMES_PER_PERIOD = 18;
  localparam int CORE_PERIOD_PS = 891;
  localparam int LINE_RX_PERIOD_PS = 1584;
  localparam int FULL_RATE_RX_PERIOD_PS = 1428;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LANE_CTRL = 8'h04;
  localparam logic [7:0] REG_RELEASE_PERIOD = 8'h08;
  localparam logic [7:0] REG_RELEASE_OFFSET = 8'h0C;
  localparam logic [7:0] REG_PACING_BEATS = 8'h10;
  localparam logic [7:0] REG_COMMAND = 8'h14;
  localparam logic [7:0] REG_LINK_STATUS = 8'h18;
  localparam logic [7:0] REG_EVENTS = 8'h1C;
  localparam logic [15:0] ID_BLOCK_CODE = 16'h4A52;
  localparam int ID_BASE_REVISION = 2;
  localparam int ID_METAL_REVISION = 1;
  localparam logic [31:0] ID_VALUE = {ID_BLOCK_CODE, 8'(ID_BASE_REVISION), 8'(ID_METAL_REVISION)};

  function automatic logic [7:0] lane_register(int lane, int index);
    return 8'h20 + 8'(16 * lane) + 8'(4 * index);
  endfunction

  // EVENTS fields
  function automatic logic [31:0] event_drift(int lane);
    return 32'h1 << lane;
  endfunction

  function automatic logic [31:0] event_overflow(int lane);
    return 32'h1 << (4 + lane);
  endfunction

  function automatic logic [31:0] event_underflow(int lane);
    return 32'h1 << (8 + lane);
  endfunction

  function automatic logic [31:0] event_lock_lost(int lane);
    return 32'h1 << (12 + lane);
  endfunction

  function automatic logic [31:0] event_missing(int lane);
    return 32'h1 << (16 + lane);
  endfunction

  localparam logic [31:0] EVENT_SYSREF_OFF_GRID = 32'h1 << 20;

  typedef logic [PAYLOAD_BITS-1:0] payload_t;

  // GF(2^10), p(x) = x^10 + x^3 + 1
  int gf_exp[2048];
  int gf_log[1024];
  int generator[PARITY_SYMBOLS + 1];

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void gf_init();
    int value;

    value = 1;
    for (int i = 0; i < 2048; i++) begin
      gf_exp[i] = value;
      if (i < 1023)
        gf_log[value] = i;
      value = value << 1;
      if (value & 1024)
        value = value ^ 'h409;
    end
    gf_log[0] = 0;

    // g(x) = (x + alpha^0)(x + alpha^1)...(x + alpha^29)
    foreach (generator[i])
      generator[i] = 0;
    generator[0] = 1;
    for (int root = 0; root < PARITY_SYMBOLS; root++) begin
      for (int i = root + 1; i > 0; i--)
        generator[i] = generator[i - 1] ^ gf_mul(generator[i], gf_exp[root]);
      generator[0] = gf_mul(generator[0], gf_exp[root]);
    end
  endfunction

  // codeword[j] is the coefficient of x^j; message symbols occupy j = 543..30
  function automatic void rs_encode(ref int codeword[SYMBOLS]);
    int parity[PARITY_SYMBOLS];
    int feedback;

    foreach (parity[i])
      parity[i] = 0;
    for (int j = SYMBOLS - 1; j >= PARITY_SYMBOLS; j--) begin
      feedback = codeword[j] ^ parity[PARITY_SYMBOLS - 1];
      for (int i = PARITY_SYMBOLS - 1; i > 0; i--)
        parity[i] = parity[i - 1] ^ gf_mul(feedback, generator[i]);
      parity[0] = gf_mul(feedback, generator[0]);
    end
    for (int j = 0; j < PARITY_SYMBOLS; j++)
      codeword[j] = parity[j];
  endfunction

  function automatic int syndrome(const ref int codeword[SYMBOLS], input int power);
    int sum;

    sum = 0;
    for (int j = SYMBOLS - 1; j >= 0; j--)
      sum = gf_mul(sum, gf_exp[power]) ^ codeword[j];
    return sum;
  endfunction

  // lane stimulus, set by the bench top
  int rx_period_ps[LANES] = '{default: 0};
  int grid_period_ps[LANES] = '{default: 0};
  int rx_phase_ps[LANES] = '{default: 0};
  int lead_bits[LANES] = '{default: 0};
  bit reverse_words[LANES] = '{default: 0};
  bit catch_up[LANES] = '{default: 0};
  longint source_origin_ps[LANES] = '{default: 0};
  int zero_scrambled_first[LANES] = '{default: 0};
  int zero_scrambled_last[LANES] = '{default: 0};
  bit sources_running = 0;
  int random_seed = 0;
  int quiet_codewords = 0;
  int min_correctable = 0;
  int max_correctable = 0;
  int uncorrectable_every = 0;
  bit inject_errors = 0;
  bit cancelling_errors = 0;
  bit alternate_clean = 0;
  int error_groups[$];
  int lone_error_codeword[LANES] = '{default: -1};
  int bad_header_first[LANES] = '{default: -1};
  int bad_header_last[LANES] = '{default: -1};
  int line_slip_codeword[LANES] = '{default: -1};
  int line_slip_bits[LANES] = '{default: 0};

  // transmitted record, indexed by codeword
  payload_t expected[LANES][$];
  longint start_time64[LANES][$];
  longint start_edge_ps[LANES][$];
  int injected_symbols[LANES] = '{default: 0};
  int injected_failures[LANES] = '{default: 0};
  int transmitted[LANES] = '{default: 0};

  // checker state, shared with the bench top
  bit output_checked = 0;
  bit lane_may_drop[LANES] = '{default: 0};
  bit lane_must_stay_out[LANES] = '{default: 0};
  bit lane_tracked[LANES] = '{default: 0};
  bit latency_locked = 0;
  bit exact_ratio = 0;
  int reference_latency64[LANES][FRAMES_PER_PERIOD] = '{default: '{default: 0}};
  bit reference_valid[LANES][FRAMES_PER_PERIOD] = '{default: '{default: 0}};
  longint max_latency64 = 0;
  longint release_latency64[LANES] = '{default: 0};
  longint point_latency64[LANES] = '{default: 0};
  int point_codeword[LANES] = '{default: -1};
  int released_codeword[LANES] = '{default: 0};
  longint released_ps[LANES] = '{default: 0};
  int release_count[LANES] = '{default: 0};
  int codewords_checked[LANES] = '{default: 0};
  int beats_checked = 0;
  longint frame_start_times[$];
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("ERROR %0t ps: %s", $time, text);
  endfunction

endpackage
