module sh_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [39:0] grp_data,
  input  logic        grp_valid,
  output logic        lock,
  output logic [39:0] frame_data,
  output logic        frame_valid,
  output logic        frame_mark,
  output logic [5:0]  frame_end,
  output logic        frame_lock
);

  localparam logic [9:0] HEADER = 10'h01F;
  localparam int LOCK_MATCHES = 6;
  localparam int LOSS_MISSES = 8;

  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    LOCKED
  } search_state_t;

  logic [8:0]  previous;
  logic [48:0] window;
  logic [39:0] match_next;

  logic [39:0] match;
  logic [63:0] match_wide;
  logic [39:0] data;
  logic        valid;

  search_state_t state;
  logic [2:0]    count;
  logic [7:0]    groups_left;
  logic [5:0]    expected_end;

  logic          at_header;
  logic          header_hit;
  logic [39:0]   after_expected;
  logic [39:0]   hunt_mask;
  logic [39:0]   hunt_match;
  logic          candidate_found;
  logic [5:0]    candidate;
  logic          take_candidate;
  logic [5:0]    reload_from;
  logic [5:0]    reload_end;
  logic [7:0]    reload_groups;
  logic          checking;
  logic          lock_now;
  logic          hunt_again;

  // header match at every position
  assign window = {grp_data, previous};

  always_comb begin
    for (int position = 0; position < 40; position++) begin
      match_next[position] = window[position +: 10] == HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= 9'd0;
      valid <= 1'b0;
    end else begin
      valid <= grp_valid;
      if (grp_valid) begin
        previous <= grp_data[39:31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      match <= match_next;
      data <= grp_data;
    end
  end

  // header position
  assign at_header = state != HUNT && groups_left == 8'd0;
  assign match_wide = {24'd0, match};
  assign header_hit = match_wide[expected_end];

  always_comb begin
    for (int position = 0; position < 40; position++) begin
      after_expected[position] = position > int'(expected_end);
    end
  end

  assign checking = state == CHECK;
  assign lock_now = state == LOCKED;
  assign hunt_again = at_header && !header_hit && (checking || count == 3'(LOSS_MISSES - 1));

  // A rejected candidate or a lost lock resumes the hunt in the same group,
  // after the position just checked, so the hunt moves on through the frame
  // phase instead of skipping to the next group.
  assign hunt_mask = state == HUNT ? '1 : after_expected;
  assign hunt_match = match & hunt_mask;

  always_comb begin
    candidate_found = |hunt_match;
    candidate = 6'd0;
    for (int position = 39; position >= 0; position--) begin
      if (hunt_match[position]) begin
        candidate = 6'(position);
      end
    end
  end

  assign take_candidate = (state == HUNT || hunt_again) && candidate_found;

  // next header of the tracked frame
  assign reload_from = take_candidate ? candidate : expected_end;

  always_comb begin
    if (reload_from >= 6'd30) begin
      reload_end = reload_from - 6'd30;
      reload_groups = 8'd136;
    end else begin
      reload_end = reload_from + 6'd10;
      reload_groups = 8'd135;
    end
  end

  // search state
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= HUNT;
      count <= 3'd0;
      groups_left <= 8'd0;
      expected_end <= 6'd0;
    end else if (valid) begin
      if (take_candidate) begin
        state <= CHECK;
        count <= 3'd1;
        groups_left <= reload_groups;
        expected_end <= reload_end;
      end else if (hunt_again) begin
        state <= HUNT;
        count <= 3'd0;
      end else if (at_header) begin
        groups_left <= reload_groups;
        expected_end <= reload_end;
        if (checking && count == 3'(LOCK_MATCHES - 1)) begin
          state <= LOCKED;
          count <= 3'd0;
        end else if (checking) begin
          count <= count + 3'd1;
        end else if (header_hit) begin
          count <= 3'd0;
        end else begin
          count <= count + 3'd1;
        end
      end else if (state != HUNT) begin
        groups_left <= groups_left - 8'd1;
      end
    end
  end

  // outputs with the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_mark <= 1'b0;
      frame_lock <= 1'b0;
    end else begin
      frame_valid <= valid;
      frame_mark <= valid && !restart && at_header && !hunt_again && (lock_now || (checking && count == 3'(LOCK_MATCHES - 1)));
      frame_lock <= lock_now && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      frame_data <= data;
      frame_end <= expected_end;
    end
  end

  assign lock = lock_now;

endmodule
