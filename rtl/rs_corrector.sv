module rs_corrector
  import jrx_pkg::*;
#(
  parameter int TAG_WIDTH = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [GROUP_WIDTH-1:0] read_data,
  input  logic                   read_valid,
  input  logic                   read_start,
  input  logic                   read_first,
  input  logic [TAG_WIDTH-1:0]   read_tag,

  input  logic                   error_valid,
  input  logic                   error_sequence,
  input  logic [7:0]             error_group,
  input  logic [GROUP_WIDTH-1:0] error_data,
  input  logic                   verdict_valid,
  input  logic [TAG_WIDTH-1:0]   verdict_tag,
  input  logic                   verdict_fail,
  input  logic [4:0]             verdict_count,

  output logic [GROUP_WIDTH-1:0] cor_data,
  output logic                   cor_valid,
  output logic                   cor_start,
  output logic                   cor_first,
  output logic                   cor_half,
  output logic                   cor_done,
  output logic [4:0]             cor_corrected,
  output logic                   cor_fail
);

  localparam logic [7:0] LAST_MESSAGE_GROUP = 8'(HALF_GROUP);
  localparam logic [7:0] LAST_GROUP = 8'(CODEWORD_GROUPS - 1);
  localparam int POINTER_WIDTH = $clog2(ERROR_QUEUE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ERROR_QUEUE_DEPTH - 1);

  // error queue
  logic entry_sequence [ERROR_QUEUE_DEPTH];
  logic [7:0] entry_group [ERROR_QUEUE_DEPTH];
  logic [GROUP_WIDTH-1:0] entry_data [ERROR_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] entry_write;
  logic [POINTER_WIDTH-1:0] entry_read;
  logic [POINTER_WIDTH:0] entry_count;

  // verdicts, at most two codewords apart
  logic [TAG_WIDTH-1:0] verdict_tags [2];
  logic [1:0] verdict_fails;
  logic [4:0] verdict_counts [2];
  logic verdict_write;
  logic verdict_read;
  logic [1:0] verdict_stored;

  logic active;
  logic decoding;
  logic read_sequence;
  logic [7:0] group_index;
  logic [7:0] index_now;
  logic in_codeword;
  logic match;
  logic decoding_now;
  logic last_group;
  logic hit;
  logic message_group;

  assign match = (verdict_stored != '0) && (verdict_tags[verdict_read] == read_tag);
  assign index_now = read_start ? 8'd0 : group_index;
  assign in_codeword = read_valid && (active || read_start);
  assign decoding_now = read_start ? match : decoding;
  assign last_group = in_codeword && decoding_now && (index_now == LAST_GROUP);
  assign hit = in_codeword && decoding_now && (entry_count != '0)
               && (entry_sequence[entry_read] == (read_start ? !read_sequence : read_sequence))
               && (entry_group[entry_read] == index_now);

  // queue writes from the search
  always_ff @(posedge clk) begin
    if (error_valid) begin
      entry_sequence[entry_write] <= error_sequence;
      entry_group[entry_write] <= error_group;
      entry_data[entry_write] <= error_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
    end else begin
      if (error_valid) begin
        entry_write <= (entry_write == LAST_ENTRY) ? '0 : entry_write + 1'b1;
      end
      if (hit) begin
        entry_read <= (entry_read == LAST_ENTRY) ? '0 : entry_read + 1'b1;
      end
      entry_count <= entry_count + (POINTER_WIDTH + 1)'(error_valid) - (POINTER_WIDTH + 1)'(hit);
    end
  end

  // verdict store
  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      verdict_tags[verdict_write] <= verdict_tag;
      verdict_fails[verdict_write] <= verdict_fail;
      verdict_counts[verdict_write] <= verdict_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_write <= 1'b0;
      verdict_read <= 1'b0;
      verdict_stored <= '0;
    end else begin
      if (verdict_valid) begin
        verdict_write <= !verdict_write;
      end
      if (last_group) begin
        verdict_read <= !verdict_read;
      end
      verdict_stored <= verdict_stored + 2'(verdict_valid) - 2'(last_group);
    end
  end

  // group position in the codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      decoding <= 1'b0;
      read_sequence <= 1'b0;
      group_index <= '0;
    end else if (read_valid) begin
      group_index <= index_now + 1'b1;
      if (read_start) begin
        active <= 1'b1;
        decoding <= match;
        if (match) begin
          read_sequence <= !read_sequence;
        end
      end else if (index_now == LAST_GROUP) begin
        active <= 1'b0;
      end
    end
  end

  assign message_group = in_codeword && (index_now <= LAST_MESSAGE_GROUP);

  // values of a failed codeword are taken off the queue but never added, so it leaves as received
  always_ff @(posedge clk) begin
    if (message_group) begin
      if (hit && !verdict_fails[verdict_read]) begin
        cor_data <= read_data ^ entry_data[entry_read];
      end else begin
        cor_data <= read_data;
      end
    end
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
      cor_valid <= message_group;
      cor_start <= read_valid && read_start;
      cor_first <= read_valid && read_start && read_first;
      cor_half <= in_codeword && (index_now == LAST_MESSAGE_GROUP);
      cor_done <= last_group;
      if (last_group) begin
        cor_corrected <= verdict_counts[verdict_read];
        cor_fail <= verdict_fails[verdict_read];
      end
    end
  end

endmodule
