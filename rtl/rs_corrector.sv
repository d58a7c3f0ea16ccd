module rs_corrector
  import jrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [GROUP_WIDTH-1:0] read_data,
  input  logic                   read_valid,
  input  logic                   read_start,
  input  logic                   read_first,

  input  logic [GROUP_WIDTH-1:0] error_data,
  input  logic                   status_valid,
  input  logic                   status_fail,
  input  logic [4:0]             status_count,

  output logic [GROUP_WIDTH-1:0] cor_data,
  output logic                   cor_valid,
  output logic                   cor_start,
  output logic                   cor_first,
  output logic                   cor_half,
  output logic                   cor_done,
  output logic [4:0]             cor_corrected,
  output logic                   cor_fail
);

  localparam int COUNT_WIDTH = $clog2(CODEWORD_GROUPS);
  localparam logic [COUNT_WIDTH-1:0] LAST_MESSAGE_GROUP = COUNT_WIDTH'(HALF_GROUP);
  localparam logic [COUNT_WIDTH-1:0] LAST_GROUP = COUNT_WIDTH'(CODEWORD_GROUPS - 1);

  logic [GROUP_WIDTH-1:0] data_delayed [FORNEY_LATENCY];
  logic valid_delayed [FORNEY_LATENCY];
  logic start_delayed [FORNEY_LATENCY];
  logic first_delayed [FORNEY_LATENCY];

  logic group_valid;
  logic group_start;
  logic in_codeword;
  logic active;
  logic [COUNT_WIDTH-1:0] group_index;
  logic [COUNT_WIDTH-1:0] index_now;

  // wait for the error values
  always_ff @(posedge clk) begin
    data_delayed[0] <= read_data;
    for (int stage = 1; stage < FORNEY_LATENCY; stage++) begin
      data_delayed[stage] <= data_delayed[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FORNEY_LATENCY; stage++) begin
        valid_delayed[stage] <= 1'b0;
        start_delayed[stage] <= 1'b0;
        first_delayed[stage] <= 1'b0;
      end
    end else begin
      valid_delayed[0] <= read_valid;
      start_delayed[0] <= read_valid && read_start;
      first_delayed[0] <= read_valid && read_start && read_first;
      for (int stage = 1; stage < FORNEY_LATENCY; stage++) begin
        valid_delayed[stage] <= valid_delayed[stage-1];
        start_delayed[stage] <= start_delayed[stage-1];
        first_delayed[stage] <= first_delayed[stage-1];
      end
    end
  end

  assign group_valid = valid_delayed[FORNEY_LATENCY-1];
  assign group_start = start_delayed[FORNEY_LATENCY-1];
  assign index_now = group_start ? '0 : group_index;
  assign in_codeword = group_valid && (active || group_start);

  // group position in the codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group_index <= '0;
    end else if (group_valid) begin
      group_index <= index_now + 1'b1;
      if (group_start) begin
        active <= 1'b1;
      end else if (index_now == LAST_GROUP) begin
        active <= 1'b0;
      end
    end
  end

  // corrected groups, parity dropped
  always_ff @(posedge clk) begin
    cor_data <= data_delayed[FORNEY_LATENCY-1] ^ error_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_start <= 1'b0;
      cor_first <= 1'b0;
      cor_half <= 1'b0;
      cor_done <= 1'b0;
      cor_corrected <= '0;
      cor_fail <= 1'b0;
    end else begin
      cor_valid <= in_codeword && (index_now <= LAST_MESSAGE_GROUP);
      cor_start <= group_start;
      cor_first <= first_delayed[FORNEY_LATENCY-1];
      cor_half <= in_codeword && (index_now == LAST_MESSAGE_GROUP);
      cor_done <= status_valid;
      if (status_valid) begin
        cor_corrected <= status_count;
        cor_fail <= status_fail;
      end
    end
  end

endmodule
