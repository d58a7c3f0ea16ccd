Release 1.4's change to release 1.3 (commit 90d0e9f) in the RTL, the benches and the model, written by
git diff 90d0e9f -- rtl tb tests model. At commit bb3bcd1 the layout flow applies it in reverse to a copy of the tree
to rebuild release 1.3 and checks that copy against eco/release_1_3.sha256.

diff --git a/model/jrx_model/__main__.py b/model/jrx_model/__main__.py
index 75612f7..4b3e4ec 100644
--- a/model/jrx_model/__main__.py
+++ b/model/jrx_model/__main__.py
@@ -16,6 +16,26 @@ def print_search(trials):
     print(f"  expected hunt, simulated     {simulated:.3f} frames ({trials} runs)")
 
 
+def duration(seconds):
+    for unit, size, least in (("years", 365.25 * 86400, 1), ("days", 86400, 2), ("hours", 3600, 2), ("minutes", 60, 2)):
+        if seconds >= least * size:
+            return f"{seconds / size:.3g} {unit}"
+    return f"{seconds:.3g} seconds"
+
+
+def print_loss_rates(bit_error_ratio, lanes):
+    print("lock loss of a healthy lane")
+    print(f"  bit error ratio              {bit_error_ratio:.2e}")
+    print(f"  header miss probability      {search.header_miss_probability(bit_error_ratio):.4e}")
+    print(f"  header positions per second  {search.frames_per_second():.4e}")
+    print(f"  misses  {'per lane':12s}  {'once in':15s}  {f'{lanes} lanes':12s}  once in")
+    for misses in (search.FORMER_LOSS_MISSES, search.LOSS_MISSES):
+        lane = search.loss_rate(misses, bit_error_ratio)
+        die = search.loss_rate(misses, bit_error_ratio, lanes)
+        print(f"  {misses:6d}  {f'{lane:.3e}/s':12s}  {duration(1 / lane):15s}  {f'{die:.3e}/s':12s}  {duration(1 / die)}")
+    print(f"  loss rule                    {search.LOSS_MISSES} misses in a row")
+
+
 def print_release():
     for name, period in (("line rate", release.LINE_PERIOD), ("full rate", release.FULL_RATE_PERIOD)):
         figures = release.summary(period, release.PACING_BEATS)
@@ -44,7 +64,15 @@ def print_schedule():
 def main():
     parser = argparse.ArgumentParser(prog="jrx_model")
     parser.add_argument("--trials", type=int, default=10000)
+    commands = parser.add_subparsers(dest="command")
+    loss = commands.add_parser("loss-rates", help="lock losses of a healthy lane after four and after eight misses")
+    loss.add_argument("--ber", type=float, default=search.RATED_BIT_ERROR_RATIO)
+    loss.add_argument("--lanes", type=int, default=search.DIE_LANES)
     arguments = parser.parse_args()
+
+    if arguments.command == "loss-rates":
+        print_loss_rates(arguments.ber, arguments.lanes)
+        return
     print_search(arguments.trials)
     print_release()
     print_schedule()
diff --git a/model/jrx_model/search.py b/model/jrx_model/search.py
index 6631461..d4a8e41 100644
--- a/model/jrx_model/search.py
+++ b/model/jrx_model/search.py
@@ -5,8 +5,11 @@ from .framing import FRAME_BITS, HEADER_BITS, SYMBOL_BITS
 
 PATTERN = "".join(str(bit) for bit in HEADER_BITS)
 LOCK_MATCHES = 6
-LOSS_MISSES = 4
+LOSS_MISSES = 8
+FORMER_LOSS_MISSES = 4
 LINE_RATE = 40.5e9
+RATED_BIT_ERROR_RATIO = 2.4e-4
+DIE_LANES = 16
 
 
 def bit_string(bits):
@@ -76,6 +79,16 @@ def false_lock_rate(line_rate=LINE_RATE):
     return candidates_per_frame() * frames_per_second(line_rate) * false_lock_probability()
 
 
+def header_miss_probability(bit_error_ratio=RATED_BIT_ERROR_RATIO):
+    return 1 - (1 - bit_error_ratio) ** SYMBOL_BITS
+
+
+# Each header position closes a run of n misses with probability q^n. The match that opens the run, a
+# factor of 1 - q, is left out, which overstates the rate by 0.24% at the rated bit error ratio.
+def loss_rate(misses=LOSS_MISSES, bit_error_ratio=RATED_BIT_ERROR_RATIO, lanes=1, line_rate=LINE_RATE):
+    return lanes * frames_per_second(line_rate) * header_miss_probability(bit_error_ratio) ** misses
+
+
 def expected_hunt_frames():
     match = 2.0 ** -SYMBOL_BITS
     mean_distance = (FRAME_BITS - 1) / 2
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index a9a21a0..de52bc5 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -46,7 +46,7 @@ module axi_regs (
 
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
-  localparam logic [31:0] DEVICE_ID = 32'h4A52_0001;
+  localparam logic [31:0] DEVICE_ID = 32'h4A52_0002;
 
   typedef enum logic [2:0] {
     IDLE,
diff --git a/rtl/sh_search.sv b/rtl/sh_search.sv
index 7be6491..b450c9b 100644
--- a/rtl/sh_search.sv
+++ b/rtl/sh_search.sv
@@ -14,7 +14,7 @@ module sh_search (
 
   localparam logic [9:0] HEADER = 10'h01F;
   localparam int LOCK_MATCHES = 6;
-  localparam int LOSS_MISSES = 4;
+  localparam int LOSS_MISSES = 8;
 
   typedef enum logic [1:0] {
     HUNT,
diff --git a/tb/gazelle_jrx_tb.sv b/tb/gazelle_jrx_tb.sv
index 4d941dc..317a635 100644
--- a/tb/gazelle_jrx_tb.sv
+++ b/tb/gazelle_jrx_tb.sv
@@ -1194,6 +1194,91 @@ module gazelle_jrx_tb;
     run_codewords(6);
     check_events(32'h0, 32'h0, "three bad headers");
     expect_running(4'hF, "three bad headers");
+
+    bad_header_runs();
+  endtask
+
+  // the headers of count codewords from first on leave the lane's PHY with their first bit inverted
+  function automatic void corrupt_headers(int lane, int first, int count);
+    if (first <= transmitted[lane])
+      fail($sformatf("lane %0d cannot corrupt the header of codeword %0d, %0d already sent", lane, first,
+                     transmitted[lane]));
+    bad_header_first[lane] = first;
+    bad_header_last[lane] = first + count - 1;
+  endfunction
+
+  // Half a frame after the latest lane's PHY has taken the header of the codeword, every lane has
+  // checked that header and none has reached the next one.
+  task automatic wait_between_headers(int codeword);
+    longint middle;
+    longint latest;
+
+    latest = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      middle = line_capture_ps(lane, longint'(lead_bits[lane]) + (2 * longint'(codeword) + 1) * FRAME_BITS / 2);
+      if (middle > latest)
+        latest = middle;
+    end
+    #(latest - $time);
+  endtask
+
+  // Seven bad headers in a row keep lock on every lane, and eight drop it. The line is scrambled zeros
+  // after the eighth, so each lane locks again on the sixth header after it, and its first codeword
+  // after lock is the one that plan_relock gives.
+  task automatic bad_header_runs();
+    int first;
+    int codeword;
+    int latest_sent;
+
+    first = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      if (transmitted[lane] + 2 > first)
+        first = transmitted[lane] + 2;
+    for (int lane = 0; lane < LANES; lane++)
+      corrupt_headers(lane, first, 7);
+    run_codewords(10);
+    check_events(32'h0, 32'h0, "seven bad headers");
+    expect_running(4'hF, "seven bad headers");
+    for (int lane = 0; lane < LANES; lane++)
+      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0, "seven bad headers");
+
+    // eight bad headers from seventeen codewords before a release point, so that each lane locks again
+    // four codewords before it, as after an rx reset
+    latest_sent = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      if (transmitted[lane] > latest_sent)
+        latest_sent = transmitted[lane];
+    codeword = release_codeword(0, 0);
+    while (codeword - 17 <= latest_sent + 1)
+      codeword += FRAMES_PER_PERIOD;
+    first = codeword - 17;
+    keep_latency(4'hF);
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_may_drop[lane] = 1'b1;
+      corrupt_headers(lane, first, 8);
+      void'(plan_relock(lane, codeword - 4));
+    end
+
+    wait_between_headers(first + 6);
+    expect_register(REG_LINK_STATUS, 32'hFFF, 32'h0FF, "seventh bad header");
+    for (int lane = 0; lane < LANES; lane++)
+      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0, "seventh bad header");
+    wait_between_headers(first + 7);
+    expect_register(REG_LINK_STATUS, 32'hFFF, 32'hF00, "eighth bad header");
+    for (int lane = 0; lane < LANES; lane++)
+      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0100, "eighth bad header");
+    check_events(32'h0000_F000, 32'h0000_F000, "eighth bad header");
+
+    for (int lane = 0; lane < LANES; lane++)
+      expect_return(lane, codeword);
+    for (int lane = 0; lane < LANES; lane++)
+      compare_latency(lane, codeword, "eight bad headers");
+    run_codewords(2);
+    check_counters("eight bad headers");
+    check_events(32'h0, 32'h0, "relock after eight bad headers");
+    for (int lane = 0; lane < LANES; lane++)
+      expect_register(lane_register(lane, 2), 32'hFFFF, 32'h0100, "relock after eight bad headers");
+    expect_running(4'hF, "relock after eight bad headers");
   endtask
 
   task automatic test_bitrev();
diff --git a/tb/jrx_tb_pkg.sv b/tb/jrx_tb_pkg.sv
index 235aa56..2084074 100644
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -24,7 +24,7 @@ package jrx_tb_pkg;
   localparam logic [7:0] REG_COMMAND = 8'h14;
   localparam logic [7:0] REG_LINK_STATUS = 8'h18;
   localparam logic [7:0] REG_EVENTS = 8'h1C;
-  localparam logic [31:0] ID_VALUE = 32'h4A52_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4A52_0002;
 
   function automatic logic [7:0] lane_register(int lane, int index);
     return 8'h20 + 8'(16 * lane) + 8'(4 * index);
diff --git a/tests/ci.py b/tests/ci.py
index cbebff7..3267f0a 100755
--- a/tests/ci.py
+++ b/tests/ci.py
@@ -29,7 +29,8 @@ steps = [
     ("lane early sign-off", ["signoff", "run", "signoff/jrx_lane.toml", "--early",
                              "build/jrx_lane/3_2_place_detail.def", "-j", "2", "--out", "build/signoff/ci_jrx_lane_early"],
      ["lane placement and checks"], 2),
-    ("lane views", ["make", "views-jrx_lane", "PNR_THREADS=8"], ["lane placement and checks"], 6),
+    ("release 1.3 lane", ["make", "build/base/build/jrx_lane/6_final.def"], [], 8),
+    ("lane views", ["make", "views-jrx_lane", "PNR_THREADS=8"], ["lane placement and checks", "release 1.3 lane"], 8),
     ("top synthesis", ["make", "synth-gazelle_jrx", "SYNTH_THREADS=8"], ["lane views"], 6),
     ("top early sign-off", ["signoff", "run", "signoff/gazelle_jrx.toml", "--early", "build/gazelle_jrx/1_synth.v",
                             "-j", "2", "--out", "build/signoff/ci_gazelle_jrx_early"], ["top synthesis"], 2),
diff --git a/tests/model/test_search.py b/tests/model/test_search.py
index 0bd2fce..643456d 100644
--- a/tests/model/test_search.py
+++ b/tests/model/test_search.py
@@ -1,10 +1,16 @@
+import os
+import pathlib
 import random
+import subprocess
+import sys
 
 import pytest
 
 from jrx_model import search
 from jrx_model.framing import FRAME_BITS
 
+MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
+
 
 def frame_stream(rng, frames, lead=""):
     return lead + search.random_frame_stream(rng, frames, 0)
@@ -14,6 +20,14 @@ def replace(stream, position, text):
     return stream[:position] + text + stream[position + len(text):]
 
 
+# frames after a 40-bit lead, with the listed headers turned to zeros
+def stream_with_bad_headers(seed, frames, bad_headers):
+    stream = frame_stream(random.Random(seed), frames, "0" * 40)
+    for n in bad_headers:
+        stream = replace(stream, 40 + n * FRAME_BITS, "0" * 10)
+    return stream
+
+
 def test_pattern_does_not_overlap_itself():
     pattern = search.PATTERN
     assert pattern == "1111100000"
@@ -29,6 +43,32 @@ def test_figures():
     assert search.expected_hunt_frames() == pytest.approx(8.165, abs=1e-3)
 
 
+def test_loss_rates():
+    assert search.LOSS_MISSES == 8
+    assert search.header_miss_probability(2.4e-4) == pytest.approx(2.397e-3, rel=1e-3)
+    four = search.loss_rate(4)
+    eight = search.loss_rate(8)
+    assert 1 / four / 60 == pytest.approx(67.9, abs=0.05)
+    assert 1 / search.loss_rate(4, lanes=16) / 60 == pytest.approx(4.24, abs=0.005)
+    assert eight == pytest.approx(8.11e-15, rel=1e-3)
+    assert search.loss_rate(8, lanes=16) == pytest.approx(16 * eight)
+
+
+def test_loss_rates_are_printed():
+    printed = subprocess.run([sys.executable, "-m", "jrx_model", "loss-rates"], check=True, capture_output=True,
+                             text=True, env={**os.environ, "PYTHONPATH": str(MODEL)}).stdout
+    rows = {}
+    for line in printed.splitlines():
+        fields = line.split()
+        if fields and fields[0] in ("4", "8"):
+            rows[int(fields[0])] = fields
+    assert rows[4][1:4] == ["2.455e-04/s", "67.9", "minutes"]
+    assert rows[4][4:7] == ["3.928e-03/s", "4.24", "minutes"]
+    assert rows[8][1] == "8.110e-15/s"
+    assert rows[8][4] == "1.298e-13/s"
+    assert "8 misses in a row" in printed
+
+
 def test_simulated_hunt_agrees_with_formula():
     simulated = search.simulate_hunt_frames(trials=3000, seed=5)
     assert simulated == pytest.approx(search.expected_hunt_frames(), rel=0.03)
@@ -53,17 +93,33 @@ def test_five_headers_do_not_lock():
     assert result.locks == []
 
 
-def test_four_misses_lose_lock():
-    rng = random.Random(52)
-    stream = frame_stream(rng, 16, "0" * 40)
-    for n in (7, 8, 10, 11, 12):
-        stream = replace(stream, 40 + n * FRAME_BITS, "0" * 10)
+def test_eight_misses_lose_lock():
+    stream = stream_with_bad_headers(52, 21, (7, 8, 10, 11, 12, 13, 14, 15, 16))
     assert search.track(stream).losses == []
-    stream = replace(stream, 40 + 13 * FRAME_BITS, "1" * 10)
+    stream = replace(stream, 40 + 17 * FRAME_BITS, "1" * 10)
     result = search.track(stream)
-    assert result.losses == [40 + 13 * FRAME_BITS]
+    assert result.losses == [40 + 17 * FRAME_BITS]
     matched = [flag for _, flag in result.headers]
-    assert matched == [True, True, False, False, True, False, False, False, False]
+    assert matched == [True, True, False, False, True] + [False] * 8
+
+
+def test_seven_bad_headers_keep_lock():
+    stream = stream_with_bad_headers(54, 20, range(8, 15))
+    result = search.track(stream)
+    assert result.locks == [40 + 5 * FRAME_BITS]
+    assert result.losses == []
+    matched = [flag for _, flag in result.headers]
+    assert matched == [True, True, True] + [False] * 7 + [True] * 5
+
+
+def test_loss_resumes_the_hunt_and_relocks():
+    stream = stream_with_bad_headers(55, 30, range(8, 16))
+    result = search.track(stream)
+    assert result.losses == [40 + 15 * FRAME_BITS]
+    assert len(result.locks) == 2
+    relock = result.locks[1]
+    assert (relock - 40) % FRAME_BITS == 0
+    assert relock >= 40 + 21 * FRAME_BITS
 
 
 def test_false_candidate_costs_one_frame():
diff --git a/tests/units/axi_regs_tb.sv b/tests/units/axi_regs_tb.sv
index 45dcde5..b35c8fe 100644
--- a/tests/units/axi_regs_tb.sv
+++ b/tests/units/axi_regs_tb.sv
@@ -290,7 +290,7 @@ module axi_regs_tb;
     cfg_rst_n = 1'b1;
 
     // reset values and every register through the mirror
-    expect_read(8'h00, 32'h4A52_0001, OKAY, "ID");
+    expect_read(8'h00, 32'h4A52_0002, OKAY, "ID");
     check_defaults("reset");
     expect_read(8'h14, 32'd0, OKAY, "COMMAND");
     expect_read(8'h18, 32'h0001_083B, OKAY, "LINK_STATUS");
@@ -333,7 +333,7 @@ module axi_regs_tb;
     expect_write(8'h00, 32'h0, 4'hF, OKAY, "write ID");
     expect_write(8'h18, 32'h0, 4'hF, OKAY, "write LINK_STATUS");
     expect_write(8'h5C, 32'h0, 4'hF, OKAY, "write LANE_DESKEW 3");
-    expect_read(8'h00, 32'h4A52_0001, OKAY, "ID after write");
+    expect_read(8'h00, 32'h4A52_0002, OKAY, "ID after write");
     expect_read(8'h5C, {16'd0, fill[3], 1'b0, release_age[3]}, OKAY, "LANE_DESKEW 3 after write");
     expect_read(8'h08, 32'h0000_CDAB, OKAY, "period after unmapped writes");
 
diff --git a/tests/units/boundary_shifter_tb.sv b/tests/units/boundary_shifter_tb.sv
index d933948..5c3d86e 100644
--- a/tests/units/boundary_shifter_tb.sv
+++ b/tests/units/boundary_shifter_tb.sv
@@ -205,7 +205,7 @@ module boundary_shifter_tb;
     run_vectors(1'b0);
     run_vectors(1'b1);
 
-    // own stream with lock lost at the header of frame 17
+    // own stream with lock lost at the header of frame 21, the eighth bad one
     rst_n = 1'b0;
     use_vectors = 1'b0;
     bit_reverse = 1'b0;
@@ -213,25 +213,25 @@ module boundary_shifter_tb;
     rst_n = 1'b1;
     source = new();
     clean_lead($urandom_range(5449, 10));
-    for (int frame = 0; frame < 40; frame++) source.add_frame(0, frame inside {[14:17]});
+    for (int frame = 0; frame < 44; frame++) source.add_frame(0, frame inside {[14:21]});
     source.add_random_bits(64 * 4);
     while (source.words_ready() > 0) sent.push_back(source.next_word());
-    send(sent, 40 * 152 + 100);
+    send(sent, 44 * 152 + 100);
 
-    $display("codewords out: %0d to %0d, then %0d to %0d", emitted[0], emitted[11], first_codewords[1],
+    $display("codewords out: %0d to %0d, then %0d to %0d", emitted[0], emitted[15], first_codewords[1],
              emitted[emitted.size() - 1]);
-    if (first_codewords.size() != 2 || first_codewords[0] != 5 || first_codewords[1] < 23) begin
-      $error("first codewords %p, expected 5 and one after 22", first_codewords);
+    if (first_codewords.size() != 2 || first_codewords[0] != 5 || first_codewords[1] < 27) begin
+      $error("first codewords %p, expected 5 and one after 26", first_codewords);
       errors++;
     end
     for (int index = 0; index < emitted.size(); index++) begin
-      if (emitted[index] != (index < 12 ? 5 + index : first_codewords[1] + index - 12)) begin
+      if (emitted[index] != (index < 16 ? 5 + index : first_codewords[1] + index - 16)) begin
         $error("codeword %0d out in place %0d", emitted[index], index);
         errors++;
       end
     end
-    if (emitted.size() < 12 || emitted[emitted.size() - 1] != 39) begin
-      $error("last codeword out %0d, expected 39", emitted.size() ? emitted[emitted.size() - 1] : -1);
+    if (emitted.size() < 16 || emitted[emitted.size() - 1] != 43) begin
+      $error("last codeword out %0d, expected 43", emitted.size() ? emitted[emitted.size() - 1] : -1);
       errors++;
     end
 
diff --git a/tests/units/sh_search_tb.sv b/tests/units/sh_search_tb.sv
index 3ff96b3..770f500 100644
--- a/tests/units/sh_search_tb.sv
+++ b/tests/units/sh_search_tb.sv
@@ -125,11 +125,11 @@ module sh_search_tb;
     int marks_before;
     source = new();
 
-    // random phase, then frames, bad headers at 30..32 and 38..41
+    // random phase, then frames, bad headers at 30..36 and 38..45
     first_end = $urandom_range(FAKE_LEAD + 600, FAKE_LEAD) + 9;
     source.add_random_bits(first_end - 9);
-    for (int frame = 0; frame < 110; frame++) begin
-      source.add_frame(0, frame inside {[30:32], [38:41]});
+    for (int frame = 0; frame < 114; frame++) begin
+      source.add_frame(0, frame inside {[30:36], [38:45]});
     end
 
     // a false header that data_matches five frames in a row, just ahead of the real one
@@ -149,11 +149,11 @@ module sh_search_tb;
       errors++;
     end
 
-    // three bad headers keep lock
+    // seven bad headers keep lock
     marks_before = marks;
     feed_to_frame(37);
     if (lock_falls != 0) begin
-      $error("lock lost after three bad headers");
+      $error("lock lost after seven bad headers");
       errors++;
     end
     if (marks - marks_before != 8) begin
@@ -161,14 +161,24 @@ module sh_search_tb;
       errors++;
     end
 
-    // the fourth drops it at its own header
-    feed_to_frame(41);
-    if (lock_falls != 1 || last_fall < header_end(41) || last_fall > header_end(41) + 160) begin
-      $error("lock fell %0d times, last at bit %0d, fourth bad header at %0d", lock_falls, last_fall,
-             header_end(41));
+    // the eighth drops it at its own header, and the seven before it are still marked
+    marks_before = marks;
+    feed_to_frame(44);
+    if (lock_falls != 0 || marks - marks_before != 7) begin
+      $error("lock fell %0d times with %0d marks over seven bad headers", lock_falls, marks - marks_before);
+      errors++;
+    end
+    feed_to_frame(45);
+    if (lock_falls != 1 || last_fall < header_end(45) || last_fall > header_end(45) + 160) begin
+      $error("lock fell %0d times, last at bit %0d, eighth bad header at %0d", lock_falls, last_fall,
+             header_end(45));
+      errors++;
+    end
+    if (marks - marks_before != 7) begin
+      $error("%0d marks up to the eighth bad header, expected 7", marks - marks_before);
       errors++;
     end
-    wait_for_lock("relock", 70);
+    wait_for_lock("relock", 74);
 
     // restart, as for a slip
     feed(500);
@@ -182,7 +192,7 @@ module sh_search_tb;
       $error("lock kept through a restart");
       errors++;
     end
-    wait_for_lock("lock after restart", 105);
+    wait_for_lock("lock after restart", 109);
 
     $display("header matches in data: %0.2f per frame", real'(data_matches) * FRAME_BITS / real'(searched));
     if (errors == 0) $display("BENCH PASS");
