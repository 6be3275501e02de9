diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,14 +67,14 @@
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1 +row_latency=4",
-      "+test=ring:status_commit:clear_event",
+      "+test=ring:status_commit:clear_event:clear_stall",
       "+test=commit:row_framing",
       "+test=core_reset:short_reset:core_first:held_frame",
       "+test=ring_reset:ring_cut:ring_first",
       "+test=misses:capture_reset",
       "+test=row_jump:base_jump",
-      "+test=disabled:early_frame:disabled_credits +row_latency=8",
-      "+test=slips",
+      "+test=disabled:early_frame:disabled_credits:own_ahead +row_latency=8",
+      "+test=slips:chain_stall",
       "+test=early_frame:early_sof:row_restart +row_latency=3",
       "+test=stalls +seed=2 +row_latency=2"
     ],
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -174,6 +174,51 @@
     check(model.row_framing(framed_row(256)[1:] + framed_row(256)), "framing of a row one beat ahead")
 
 
+# registers
+
+def test_revision():
+    code = model.revision()
+    check(code == 0x0102, f"revision {code:#06x}")
+    check(code >> 8 == 1 and code & 0xFF == 2, f"revision fields of {code:#06x}")
+
+
+def horizon_pose():
+    """Q is 1.0 at column 0 and reaches zero at column 512"""
+    return ((1 << 20, 0, 0), (0, 1 << 20, 0), (-(1 << 20) // 512, 0, 1 << 20))
+
+
+def test_status():
+    names = model.STATUS_BITS
+    check(names.index("CHAIN_STALL") == 7 and names.index("CORE_RESET") == 9, "status bit numbers")
+    check(model.PREDICTED_STATUS == 0x3, f"predicted status mask {model.PREDICTED_STATUS:#x}")
+    empty = {"column": 0, "rows": 0, "window": 0}
+    clean = model.Frame(lines=[model.LineStatistics(base=0)], misses=dict(empty))
+    missed = model.Frame(lines=[model.LineStatistics(base=0, misses=3)], misses=dict(empty, rows=3))
+    outside = model.Frame(lines=[model.LineStatistics(base=0), model.LineStatistics(base=0, outside=1)],
+                          misses=dict(empty))
+    check(model.frame_status(clean) == 0, "status of a clean frame")
+    check(model.frame_status(missed) == 0x1, "status of a frame with texel misses")
+    check(model.frame_status(outside) == 0x2, "status of a frame with an outside pixel")
+
+    # rendered lines, where the identity mesh reads column 1024 at the end of a line
+    even, odd = identity_mesh()
+    frame = model.render_frame(model.Config(lines=1), even, odd)
+    check(frame.misses["column"] == 2 and model.frame_status(frame) == 0x1,
+          f"status of an identity line with misses {frame.misses}")
+    vertices = {(grid_row, column): (min(column * 32, 1023) * 16, grid_row * 32 * 16 + 4)
+                for grid_row in range(2) for column in range(33)}
+    inside_even, inside_odd, _, _ = model.pack_mesh(vertices)
+    frame = model.render_frame(model.Config(lines=1), inside_even, inside_odd)
+    check(model.frame_status(frame) == 0, f"status of a line inside the layer with misses {frame.misses}")
+    frame = model.render_frame(model.Config(enable=False, lines=1), even, odd)
+    check(model.frame_status(frame) == 0, "status of a disabled line")
+    frame = model.render_frame(model.Config(lines=1, pose=horizon_pose()), even, odd)
+    outside_pixels = frame.lines[0].outside
+    check(outside_pixels == 512 and frame.misses["column"] > 0,
+          f"horizon line: {outside_pixels} outside pixels, misses {frame.misses}")
+    check(model.frame_status(frame) == 0x3, f"status of a horizon line {model.frame_status(frame):#x}")
+
+
 # deliberate faults, each must make the self-test fail
 
 def wrong_seed():
@@ -200,8 +245,17 @@
     model.row_framing = lambda lasts, first_beat=0: False
 
 
+def wrong_revision():
+    model.REVISION_MINOR = 1
+
+
+def wrong_status():
+    predict = model.frame_status
+    model.frame_status = lambda frame: predict(frame) & ~model.status_bit("OUTSIDE")
+
+
 PERTURBATIONS = {"seed": wrong_seed, "blend": wrong_blend, "lerp": wrong_lerp, "span": wrong_span,
-                 "framing": wrong_framing}
+                 "framing": wrong_framing, "revision": wrong_revision, "status": wrong_status}
 
 
 def main():
@@ -215,7 +269,7 @@
         PERTURBATIONS[arguments.perturb]()
 
     tests = [test_patterns, test_saturation, test_blend_divide, test_blend_examples, test_lerp,
-             lambda: test_span(1), test_identity, test_row_framing,
+             lambda: test_span(1), test_identity, test_row_framing, test_revision, test_status,
              lambda: test_reciprocal(arguments.stride)]
     for test in tests:
         test()
diff -ruN a/model/sulafat_model.py b/model/sulafat_model.py
--- a/model/sulafat_model.py
+++ b/model/sulafat_model.py
@@ -369,3 +369,39 @@
     frame.lowest_read = reader.lowest_read
     frame.highest_read = reader.highest_read
     return frame
+
+
+# registers
+
+REVISION_MAJOR = 1
+REVISION_MINOR = 2
+
+STATUS_BITS = ("TEXEL_MISS", "OUTSIDE", "MARKER_SLIP", "WRITE_DROPPED", "RESET_DROPPED", "MESH_DROPPED",
+               "ROW_FRAMING", "CHAIN_STALL", "COMMIT_PENDING", "CORE_RESET")
+
+
+def revision():
+    """REVISION register, major revision in bits 15:8 and minor in bits 7:0"""
+    return (REVISION_MAJOR << 8) | REVISION_MINOR
+
+
+def status_bit(name):
+    return 1 << STATUS_BITS.index(name)
+
+
+# the model has a frame's arithmetic and none of its timing, so it cannot
+# predict CHAIN_STALL, which depends on when the upstream offers its pixels
+# against the own path, nor the ring bits and the live bits, which depend on
+# the timing of the ring and the resets; MARKER_SLIP and ROW_FRAMING follow
+# from the markers and row beats that a bench sends rather than from the case
+PREDICTED_STATUS = status_bit("TEXEL_MISS") | status_bit("OUTSIDE")
+
+
+def frame_status(frame):
+    """STATUS bits under PREDICTED_STATUS after one frame of a case from reset"""
+    value = 0
+    if sum(frame.misses.values()) > 0:
+        value |= status_bit("TEXEL_MISS")
+    if any(line.outside > 0 for line in frame.lines):
+        value |= status_bit("OUTSIDE")
+    return value
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -12,7 +12,7 @@
 BENCH_EXTRA   ?=
 
 BENCH_RTL     := $(filter-out %/sulafat_comp.sv,$(wildcard rtl/*.sv)) rtl/sulafat_comp.sv \
-                 $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv
+                 $(wildcard rtl/models/*.sv) $(wildcard tb/cells/*.sv)
 BENCH_COMMON  := tb/sulafat_tb_pkg.sv tb/clock_reset.sv tb/ring_agent.sv tb/row_source.sv \
                  tb/upstream_source.sv tb/downstream_sink.sv tb/chain_checker.sv
 BENCH_MAIN    := $(BENCH_COMMON) tb/sulafat_comp_tb.sv
diff -ruN a/tb/chain_checker.sv b/tb/chain_checker.sv
--- a/tb/chain_checker.sv
+++ b/tb/chain_checker.sv
@@ -7,6 +7,8 @@
 ) (
   input  logic        clk,
   input  longint      cycle,
+  input  logic        core_closed,
+  input  logic        core_cleared,
   input  logic        core_quiet,
   input  logic        core_armed,
   input  logic        frame_start,
@@ -203,8 +205,8 @@
       frame_sof_seen = 0;
       summarize();
     end
-    if (core_quiet && chain_out_valid) fail("chain_out_valid high while the core is in reset");
-    if (core_quiet && chain_in_ready) fail("chain_in_ready high while the core is in reset");
+    if (core_cleared && chain_out_valid) fail("chain_out_valid high while the core is in reset");
+    if (core_closed && chain_in_ready) fail("chain_in_ready high while the core is in reset");
 
     // hold rule
     sof_may_drop = cycle == sof_cleared_edge + 1 && stalled_sof && !chain_out_sof;
@@ -220,9 +222,10 @@
     stalled_sof = chain_out_sof;
     stalled_eol = chain_out_eol;
 
-    // input transfer
-    if (chain_in_valid && chain_in_ready) begin
-      if (core_quiet) fail("chain_in transfer while the core is in reset");
+    // input transfer; a pixel taken while the core is in reset is lost
+    if (chain_in_valid && chain_in_ready && core_closed) begin
+      fail("chain_in transfer while the core is in reset");
+    end else if (chain_in_valid && chain_in_ready) begin
       inputs++;
       item.entry = offered;
       item.accepted = cycle;
@@ -245,7 +248,7 @@
 
     // output transfer
     if (chain_out_valid && chain_out_ready) begin
-      if (core_quiet) fail("chain_out transfer while the core is in reset");
+      if (core_cleared) fail("chain_out transfer while the core is in reset");
       outputs++;
       last_output = cycle;
       if (in_flight.size() == 0) begin
diff -ruN a/tb/pair_tb.sv b/tb/pair_tb.sv
--- a/tb/pair_tb.sv
+++ b/tb/pair_tb.sv
@@ -141,9 +141,16 @@
     .ring_out_valid (ring_out_valid)
   );
 
+  // edges of a core reset count from the first with rst_n low; the readies
+  // must be low and no input transfer taken from the third edge to the third
+  // with the pin high, and the cleared outputs must be low from the fourth
+  // to the same end; the other checks are excused from the fourth edge with
+  // the pin low to the second with it high
   int   core_low_edges = 0;
   int   core_high_edges = 0;
   int   core_low_run = 0;
+  logic core_closed;
+  logic core_cleared;
   logic core_quiet;
 
   // nothing is judged before the power-up reset has acted
@@ -156,37 +163,45 @@
     if (!rst_n && core_low_edges >= 3) core_armed <= 1'b1;
   end
 
+  assign core_closed = (!rst_n && core_low_edges >= 2)
+                       || (rst_n && core_high_edges < 3 && core_high_edges + core_low_run >= 2);
+  assign core_cleared = (!rst_n && core_low_edges >= 3)
+                        || (rst_n && core_high_edges < 3 && core_high_edges + core_low_run >= 3);
   assign core_quiet = (!rst_n && core_low_edges >= 3)
                       || (rst_n && core_high_edges < 2 && core_high_edges + core_low_run >= 3);
 
   row_source u_west_rows (
-    .clk         (clk),
-    .cycle       (cycle),
-    .core_quiet  (core_quiet),
-    .core_armed  (core_armed),
-    .frame_start (frame_start),
-    .row_tdata   (west_tdata),
-    .row_tvalid  (west_tvalid),
-    .row_tready  (west_tready),
-    .row_tlast   (west_tlast),
-    .row_tuser   (west_tuser),
-    .row_credit  (west_credit),
-    .row_restart (west_restart)
+    .clk          (clk),
+    .cycle        (cycle),
+    .core_closed  (core_closed),
+    .core_cleared (core_cleared),
+    .core_quiet   (core_quiet),
+    .core_armed   (core_armed),
+    .frame_start  (frame_start),
+    .row_tdata    (west_tdata),
+    .row_tvalid   (west_tvalid),
+    .row_tready   (west_tready),
+    .row_tlast    (west_tlast),
+    .row_tuser    (west_tuser),
+    .row_credit   (west_credit),
+    .row_restart  (west_restart)
   );
 
   row_source u_east_rows (
-    .clk         (clk),
-    .cycle       (cycle),
-    .core_quiet  (core_quiet),
-    .core_armed  (core_armed),
-    .frame_start (frame_start),
-    .row_tdata   (east_tdata),
-    .row_tvalid  (east_tvalid),
-    .row_tready  (east_tready),
-    .row_tlast   (east_tlast),
-    .row_tuser   (east_tuser),
-    .row_credit  (east_credit),
-    .row_restart (east_restart)
+    .clk          (clk),
+    .cycle        (cycle),
+    .core_closed  (core_closed),
+    .core_cleared (core_cleared),
+    .core_quiet   (core_quiet),
+    .core_armed   (core_armed),
+    .frame_start  (frame_start),
+    .row_tdata    (east_tdata),
+    .row_tvalid   (east_tvalid),
+    .row_tready   (east_tready),
+    .row_tlast    (east_tlast),
+    .row_tuser    (east_tuser),
+    .row_credit   (east_credit),
+    .row_restart  (east_restart)
   );
 
   // the row sources judge row_restart at every edge from the reset pin
@@ -222,6 +237,8 @@
   chain_checker #(.INSTANCES(2)) u_checker (
     .clk             (clk),
     .cycle           (cycle),
+    .core_closed     (core_closed),
+    .core_cleared    (core_cleared),
     .core_quiet      (core_quiet),
     .core_armed      (core_armed),
     .frame_start     (frame_start),
@@ -267,6 +284,14 @@
     link_stalled = link_valid && !link_ready && !core_quiet;
     link_held = {link_sof, link_eol, link_data};
     if (link_valid && link_ready) link_transfers++;
+    if (core_armed && core_closed && link_ready) begin
+      errors++;
+      $display("BENCH ERROR link: edge %0d: east chain_in_ready high while the core is in reset", cycle);
+    end
+    if (core_armed && core_cleared && link_valid) begin
+      errors++;
+      $display("BENCH ERROR link: edge %0d: west chain_out_valid high while the core is in reset", cycle);
+    end
   end
 
   // sof marks taken at the chain input
@@ -557,6 +582,46 @@
     end
   endtask
 
+  // a long core reset and pulses of three, two and one edges, each with an
+  // upstream pixel and a row beat for either instance offered at the third
+  // edge after rst_n falls; the ports hold them off until the reset has
+  // ended, then the pixel passes both instances unblended, since the reset
+  // disables the layer, and the beats are discarded while the blocks hunt
+  // for row_tuser
+  task automatic run_core_resets();
+    int widths [4] = '{12, 3, 2, 1};
+    longint fall;
+
+    u_upstream.stall_percent = 0;
+    foreach (widths[i]) begin
+      repeat (16) @(posedge clk);
+      wait_drained("before a core reset");
+      u_upstream.hold = 1;
+      u_upstream.push(old_pixel(200 + i, 0));
+      u_clock.core_reset_assert();
+      fall = cycle;
+      fork
+        begin
+          repeat (widths[i]) @(posedge clk);
+          u_clock.core_reset_release();
+        end
+        begin
+          repeat (2) @(posedge clk);
+          u_upstream.hold = 0;
+          u_west_rows.single_user = 0;
+          u_west_rows.single_last = 0;
+          u_west_rows.single_request = 1;
+          u_east_rows.single_user = 0;
+          u_east_rows.single_last = 0;
+          u_east_rows.single_request = 1;
+        end
+      join
+      $display("core reset with rst_n low for %0d edges from edge %0d, pixel and beats offered at edge %0d",
+               widths[i], fall + 1, fall + 3);
+    end
+    wait_drained("after the core resets");
+  endtask
+
   initial begin
     vector_case identity;
     vector_case first_row_20;
@@ -580,6 +645,7 @@
     u_sink.stall_percent = 30;
     run_held_sof(identity, 0, 1);
     run_held_sof(identity, 1, 0);
+    run_core_resets();
 
     repeat (20) @(posedge clk);
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/tb/row_source.sv b/tb/row_source.sv
--- a/tb/row_source.sv
+++ b/tb/row_source.sv
@@ -5,6 +5,8 @@
 (
   input  logic         clk,
   input  longint       cycle,
+  input  logic         core_closed,
+  input  logic         core_cleared,
   input  logic         core_quiet,
   input  logic         core_armed,
   input  logic         frame_start,
@@ -97,12 +99,12 @@
     longint pin_edge;
 
     if (row_tvalid && row_tready && core_armed) begin
-      if (core_quiet) fail("row beat accepted while the core is in reset");
+      if (core_closed) fail("row beat accepted while the core is in reset");
       if (single_active) single_edge = cycle;
       accepted = 1;
     end
-    if (row_credit && core_armed && core_quiet) fail("row_credit while the core is in reset");
-    if (core_armed && core_quiet && row_tready) fail("row_tready high while the core is in reset");
+    if (row_credit && core_armed && core_cleared) fail("row_credit while the core is in reset");
+    if (core_armed && core_closed && row_tready) fail("row_tready high while the core is in reset");
 
     delayed_credit.push_back(row_credit && core_armed);
     delayed_restart.push_back(row_restart && core_armed);
@@ -196,7 +198,7 @@
         void'(expected_restarts.pop_front());
       end
       if (row_restart) begin
-        if (core_quiet) begin
+        if (core_cleared) begin
           fail("row_restart while the core is in reset");
         end else if (reset_pin_known) begin
         end else if (expected_restarts.size() > 0 && expected_restarts[0] == cycle) begin
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
 +test=stalls +seed=1 +row_latency=4
-+test=ring:status_commit:clear_event
++test=ring:status_commit:clear_event:clear_stall
 +test=commit:row_framing
 +test=core_reset:short_reset:core_first:held_frame
 +test=ring_reset:ring_cut:ring_first
 +test=misses:capture_reset
 +test=row_jump:base_jump
-+test=disabled:early_frame:disabled_credits +row_latency=8
-+test=slips
++test=disabled:early_frame:disabled_credits:own_ahead +row_latency=8
++test=slips:chain_stall
 +test=early_frame:early_sof:row_restart +row_latency=3
 +test=stalls +seed=2 +row_latency=2
diff -ruN a/tb/sulafat_comp_tb.sv b/tb/sulafat_comp_tb.sv
--- a/tb/sulafat_comp_tb.sv
+++ b/tb/sulafat_comp_tb.sv
@@ -86,13 +86,17 @@
     .ring_out_valid (ring_out_valid)
   );
 
-  // the core counts as in reset from the fourth edge with rst_n low to the
-  // second edge after it rises, which allows for its two-flop synchronizer
-  // and the registered ports; after a pulse of fewer than three edges only
-  // the edges from the fourth on count
+  // edges of a core reset count from the first with rst_n low; the readies
+  // must be low and no row beat or upstream pixel taken from edge
+  // reset_slack to the third edge with the pin high, and the cleared outputs
+  // (chain_out_valid, row_credit, row_restart) must be low from the edge
+  // after it to the same end; the other checks are excused from the fourth
+  // edge with the pin low to the second with it high
   int  core_low_edges = 0;
   int  core_high_edges = 0;
   int  core_low_run = 0;
+  logic core_closed;
+  logic core_cleared;
   logic core_quiet;
 
   // nothing is judged before the power-up reset has acted
@@ -108,22 +112,28 @@
   int reset_slack = 3;
   initial void'($value$plusargs("reset_slack=%d", reset_slack));
 
+  assign core_closed = (!rst_n && core_low_edges >= reset_slack - 1)
+                       || (rst_n && core_high_edges < 3 && core_high_edges + core_low_run >= reset_slack - 1);
+  assign core_cleared = (!rst_n && core_low_edges >= reset_slack)
+                        || (rst_n && core_high_edges < 3 && core_high_edges + core_low_run >= reset_slack);
   assign core_quiet = (!rst_n && core_low_edges >= reset_slack)
                       || (rst_n && core_high_edges < 2 && core_high_edges + core_low_run >= 3);
 
   row_source u_rows (
-    .clk         (clk),
-    .cycle       (cycle),
-    .core_quiet  (core_quiet),
-    .core_armed  (core_armed),
-    .frame_start (frame_start),
-    .row_tdata   (row_tdata),
-    .row_tvalid  (row_tvalid),
-    .row_tready  (row_tready),
-    .row_tlast   (row_tlast),
-    .row_tuser   (row_tuser),
-    .row_credit  (row_credit),
-    .row_restart (row_restart)
+    .clk          (clk),
+    .cycle        (cycle),
+    .core_closed  (core_closed),
+    .core_cleared (core_cleared),
+    .core_quiet   (core_quiet),
+    .core_armed   (core_armed),
+    .frame_start  (frame_start),
+    .row_tdata    (row_tdata),
+    .row_tvalid   (row_tvalid),
+    .row_tready   (row_tready),
+    .row_tlast    (row_tlast),
+    .row_tuser    (row_tuser),
+    .row_credit   (row_credit),
+    .row_restart  (row_restart)
   );
 
   // the row source judges row_restart at every edge from the reset pin
@@ -154,6 +164,8 @@
   chain_checker u_checker (
     .clk             (clk),
     .cycle           (cycle),
+    .core_closed     (core_closed),
+    .core_cleared    (core_cleared),
     .core_quiet      (core_quiet),
     .core_armed      (core_armed),
     .frame_start     (frame_start),
@@ -351,6 +363,8 @@
         ROWS: return 32'h07ff_07ff;
         LINES: return 32'h0000_07ff;
         8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10: return 32'h00ff_ffff;
+        STATUS: return 32'h0000_03ff;
+        REVISION: return 32'h0000_ffff;
         default: return 32'h0;
       endcase
     endfunction
@@ -365,7 +379,8 @@
 
     task read_status(output bit [31:0] value);
       u_ring.read_register(STATUS, value);
-      if (value[31:10] != 0 || value[7] != 0) fail($sformatf("STATUS 0x%08h has bits that are not listed", value));
+      // bit 7 is CHAIN_STALL, which most runs set with an upstream that is always valid
+      if (value[31:10] != 0) fail($sformatf("STATUS 0x%08h has bits that are not listed", value));
     endtask
 
     task expect_status(int position, bit expected, string where);
@@ -637,7 +652,8 @@
     task run_ring();
       vector_case c = load_case("identity");
       byte unsigned listed [12] = '{CONTROL, ROWS, LINES, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10};
-      byte unsigned unlisted [10] = '{8'h03, 8'h04, 8'h07, 8'h11, 8'h1f, 8'h21, 8'h22, 8'h40, 8'h80, 8'hff};
+      // 0x21 is REVISION, so 0x23 takes its place
+      byte unsigned unlisted [10] = '{8'h03, 8'h04, 8'h07, 8'h11, 8'h1f, 8'h23, 8'h22, 8'h40, 8'h80, 8'hff};
       byte unsigned commands [6] = '{8'h00, 8'h05, 8'h06, 8'h7f, 8'h80, 8'hff};
       bit [31:0] shadow [12];
       bit [31:0] value;
@@ -646,6 +662,7 @@
       read_status(value);
       if (value[5:0] != 0 || value[COMMIT_PENDING] || value[CORE_RESET])
         fail($sformatf("STATUS 0x%03h after power-up", value));
+      if (value[CHAIN_STALL]) fail($sformatf("STATUS 0x%03h after power-up", value));
 
       // listed bits read back, the others read 0
       foreach (listed[i]) begin
@@ -666,6 +683,14 @@
         check_register(unlisted[i], 32'h0);
       end
 
+      // REVISION ignores writes
+      check_register(REVISION, REVISION_CODE);
+      u_ring.write_register(REVISION, 32'hffff_ffff);
+      check_register(REVISION, REVISION_CODE);
+      u_ring.write_register(REVISION, 32'h0);
+      check_register(REVISION, REVISION_CODE);
+      foreach (listed[i]) check_register(listed[i], shadow[i]);
+
       // packets for other instances pass with the hop count less one
       u_ring.write_register(CONTROL, ~shadow[0], 1);
       u_ring.write_register(ROWS, ~shadow[1], 2);
@@ -682,6 +707,7 @@
       settle_status();
       read_status(value);
       if (value[5:0] != 0) fail($sformatf("STATUS 0x%03h after writing ones", value));
+      if (value[CHAIN_STALL]) fail($sformatf("STATUS 0x%03h after writing ones", value));
 
       // a packet cut short by an idle cycle writes nothing
       u_ring.send_truncated('{8'h00, 8'h01, LINES, 8'h07, 8'h00, 8'h00, 8'h00}, 5);
@@ -714,6 +740,17 @@
       wait_drained();
       expect_commit_taken();
 
+      // a write to REVISION changes no other register, STATUS included
+      settle_status();
+      read_status(value);
+      if (!value[WRITE_DROPPED] || !value[CHAIN_STALL])
+        fail($sformatf("STATUS 0x%03h before a write to REVISION, WRITE_DROPPED and CHAIN_STALL expected", value));
+      u_ring.write_register(REVISION, 32'hffff_ffff);
+      settle_status();
+      check_register(STATUS, value);
+      check_register(REVISION, REVISION_CODE);
+      check_registers(c);
+
       // sticky bits clear only where a one is written
       u_ring.write_register(STATUS, 32'h0);
       expect_status(WRITE_DROPPED, 1, "after writing zero to it");
@@ -1452,9 +1489,10 @@
       check_miss_bits(c);
     endtask
 
-    // core resets shorter than a ring_clk cycle with a commit pending, at
-    // phases spread over a ring cycle: the commit must be abandoned, so the
-    // next frame start leaves the layer disabled
+    // core resets of 1 to 3 clk cycles, shorter than a ring_clk cycle, with a
+    // commit pending, at phases spread over a ring cycle: the commit must be
+    // abandoned, so the next frame start leaves the layer disabled; a pixel
+    // and a row beat offered from the third edge wait for the reset to end
     task run_short_reset();
       vector_case c = load_case("identity");
       vector_case short_frame = load_case("identity");
@@ -1463,12 +1501,13 @@
       short_frame.config_word[2] = 32'd2;
       short_frame.expected = new[2 * COLUMNS] (c.expected);
       configure(short_frame);
-      for (int k = 0; k < 20; k++) begin
-        int width = k < 16 ? 3 : 1;
-        real offset = (k < 16 ? k : 4 * (k - 16) + 1.5) * 5.0 / 16.0;
+      for (int k = 0; k < 24; k++) begin
+        int width = k < 16 ? 3 : k < 20 ? 1 : 2;
+        real offset = (k < 16 ? k : 4 * ((k - 16) % 4) + 1.5) * 5.0 / 16.0;
         u_ring.commit();
         u_ring.idle(4);
         expect_status(COMMIT_PENDING, 1, "before the short core reset");
+        offer_through_reset(32'h6000 + k);
         @(posedge ring_clk);
         #(offset);
         u_clock.rst_n = 1'b0;
@@ -1568,6 +1607,22 @@
       u_rows.single_request = 1;
     endfunction
 
+    // an unblended upstream pixel and a row beat without row_tuser, both
+    // offered at the third edge after the next fall of rst_n; once the reset
+    // has ended the pixel passes and the beat is discarded
+    task offer_through_reset(bit [31:0] pixel_seed);
+      u_upstream.hold = 1;
+      push_unblended(1, pixel_seed, 0);
+      fork
+        begin
+          @(negedge rst_n);
+          repeat (2) @(posedge clk);
+          u_upstream.hold = 0;
+          offer_beat(0, 0);
+        end
+      join_none
+    endtask
+
     // a core reset whose pin is low for the given edges; returns the first
     // edge with the pin high, so the reset ends at that edge plus 2
     task core_pulse(int low_edges, output longint high_edge);
@@ -1590,8 +1645,10 @@
       longint start;
 
       u_rows.hold = 1;
+      offer_through_reset(32'h2a00);
       core_pulse(8, high);
       while (row_tvalid && cycle - high < 2000) @(posedge clk);
+      wait_drained();
 
       // a beat offered through the release without row_tuser
       u_clock.core_reset_assert();
@@ -1935,6 +1992,331 @@
       check_miss_bits(next);
     endtask
 
+    // chain stall
+    function void steady_sources();
+      u_sink.stall_percent = 0;
+      u_sink.hold = 0;
+      u_upstream.stall_percent = 0;
+      u_upstream.hold = 0;
+      u_upstream.line_gap = 0;
+      u_rows.stall_percent = 0;
+      u_rows.hold = 0;
+    endfunction
+
+    // the upstream pixels pushed while u_upstream.hold is set are offered
+    // once every row of the first window is in, counted at the pins from
+    // row_restart; returns the edges from the frame start
+    task release_after_window(vector_case c, output longint wait_edges);
+      longint start = cycle;
+      while (restart_pin_edge < frame_edge + 3 && cycle - start < 20) @(posedge clk);
+      while (frame_beats < 256 * credit_bound(c, c.first_row()) && cycle - start < 40000) @(posedge clk);
+      if (cycle - start >= 40000) fail("the first window was never filled");
+      repeat (64) @(posedge clk);
+      wait_edges = cycle - frame_edge;
+      u_upstream.hold = 0;
+    endtask
+
+    // the first line of a case as a frame of its own
+    function vector_case first_line(string name);
+      vector_case c = load_case(name);
+      c.config_word[2] = 32'd1;
+      c.expected = new[COLUMNS] (c.expected);
+      return c;
+    endfunction
+
+    // a frame start at the edge before the given one, where the upstream
+    // pixel held back is taken
+    task frame_start_before_pixel(longint pixel_edge);
+      wait_edge(pixel_edge - 2);
+      if (cycle != pixel_edge - 2) fail("bench fault: frame start edge already passed");
+      @(negedge clk);
+      frame_start = 1'b1;
+      @(posedge clk);
+      frame_edge = cycle;
+      u_upstream.hold = 0;
+      @(negedge clk);
+      frame_start = 1'b0;
+      @(posedge clk);
+      u_upstream.hold = 1;
+      @(negedge clk);
+      if (chain_accept_edge != pixel_edge)
+        fail($sformatf("pixel taken at edge %0d, offered for %0d", chain_accept_edge, pixel_edge));
+    endtask
+
+    // the upstream starts as late in both frames, and only the throttled row
+    // stream makes the own path fall behind it; an upstream valid from the
+    // frame start sets the bit too, and a core reset of one cycle during a
+    // stall clears it
+    task run_chain_stall();
+      vector_case c = load_case("identity");
+      vector_case one_line = first_line("identity");
+      longint window_edges;
+
+      steady_sources();
+      configure(c);
+      commit_and_start(c);
+      u_upstream.hold = 1;
+      u_upstream.line_gap = 1;
+      push_frame(c);
+      release_after_window(c, window_edges);
+      wait_drained();
+      expect_commit_taken();
+      settle_status();
+      expect_status(CHAIN_STALL, 0, "after a frame with the row stream at full rate");
+
+      // throttled rows
+      u_rows.stall_percent = 85;
+      start_frame(c);
+      u_upstream.hold = 1;
+      push_frame(c);
+      repeat (window_edges) @(posedge clk);
+      u_upstream.hold = 0;
+      wait_drained();
+      check_miss_bits(c);
+      expect_status(CHAIN_STALL, 1, "after a frame behind a throttled row stream");
+
+      // sticky, and cleared by its own bit alone
+      u_ring.write_register(STATUS, 32'h0);
+      settle_status();
+      expect_status(CHAIN_STALL, 1, "after writing zero to it");
+      clear_status(~(32'h1 << CHAIN_STALL));
+      expect_status(CHAIN_STALL, 1, "after clearing every other bit");
+      clear_status(32'h1 << CHAIN_STALL);
+      expect_status(CHAIN_STALL, 0, "after clearing it");
+
+      u_rows.stall_percent = 0;
+      u_upstream.line_gap = 0;
+      start_frame(c);
+      push_frame(c);
+      wait_drained();
+      settle_status();
+      expect_status(CHAIN_STALL, 1, "after a frame whose upstream was valid from the frame start");
+
+      // a pixel that waits after the own path's last pixel stalls the chain
+      // until a reset of one cycle, whose first edge samples the stall
+      u_ring.write_register(LINES, one_line.config_word[2]);
+      commit_and_start(one_line);
+      push_frame(one_line);
+      wait_drained();
+      expect_commit_taken();
+      wait_rows_idle();
+      clear_status(32'h1 << CHAIN_STALL);
+      expect_status(CHAIN_STALL, 0, "after clearing it");
+      push_unblended(1, 32'h4d00, 0);
+      settle_status();
+      expect_status(CHAIN_STALL, 1, "while a pixel waits after the own path's last pixel");
+      @(negedge clk);
+      u_clock.rst_n = 1'b0;
+      @(negedge clk);
+      u_clock.rst_n = 1'b1;
+      u_checker.flush();
+      u_ring.idle(12);
+      settle_status();
+      expect_status(CHAIN_STALL, 0, "after a core reset of one cycle");
+    endtask
+
+    // an upstream that starts behind a full window and leaves an idle cycle
+    // after each line is never held by the own path, so CHAIN_STALL stays
+    // clear; so it does while the downstream alone holds the blend, while
+    // old upstream pixels wait for the first own pixel of a frame, and while
+    // the layer is disabled
+    task run_own_ahead();
+      vector_case c = load_case("workload");
+      vector_case identity = load_case("identity");
+      vector_case one_line = first_line("identity");
+      vector_case disabled = load_case("disabled");
+      longint window_edges;
+      longint start;
+      longint inputs;
+
+      steady_sources();
+      u_upstream.line_gap = 1;
+
+      // a warped frame
+      configure(c);
+      commit_and_start(c);
+      u_upstream.hold = 1;
+      push_frame(c);
+      fork
+        watch_credits(c);
+      join_none
+      release_after_window(c, window_edges);
+      wait_drained();
+      expect_commit_taken();
+      check_miss_bits(c);
+      expect_status(CHAIN_STALL, 0, "after a warped frame whose upstream started behind a full window");
+
+      // the downstream holds the blend before an early upstream sof, and the
+      // own path runs dry discarding the rest of its frame behind it; the
+      // next frame start clears the waiting sof, so its pixel waits for the
+      // new frame's first own pixel
+      configure(identity);
+      commit_and_start(identity);
+      inputs = u_checker.inputs;
+      u_upstream.hold = 1;
+      push_frame(identity, 0, 2 * COLUMNS + 100);
+      push_unblended(1, 32'h4e00, 1);
+      release_after_window(identity, window_edges);
+      start = cycle;
+      while (u_checker.inputs <= inputs + 2 * COLUMNS + 100 && cycle - start < 40000) @(posedge clk);
+      if (cycle - start >= 40000) fail("the early upstream sof was never taken");
+      u_sink.hold = 1;
+      repeat (9000) @(posedge clk);
+      start_frame(identity);
+      repeat (3) @(negedge clk);
+      u_sink.hold = 0;
+      wait_drained();
+      settle_status();
+      expect_status(MARKER_SLIP, 1, "after own pixels discarded ahead of an early upstream sof");
+      expect_status(CHAIN_STALL, 0, "after the own path ran dry while the downstream held the blend");
+      clear_status(32'h1 << MARKER_SLIP);
+
+      // a frame start with the own sof waiting in the pixel FIFO, and old
+      // upstream pixels taken after the FIFO is emptied: they wait for the
+      // new frame's first own pixel
+      u_upstream.hold = 1;
+      push_unblended(3, 32'h4e10, 0);
+      start_frame(identity);
+      repeat (3) @(negedge clk);
+      u_upstream.hold = 0;
+      wait_drained();
+      settle_status();
+      expect_status(MARKER_SLIP, 1, "after old upstream pixels passed unblended");
+      expect_status(CHAIN_STALL, 0, "after old upstream pixels waited for the first own pixel of a frame");
+      clear_status(32'h1 << MARKER_SLIP);
+
+      // a frame start that disables the layer while the own path has nothing
+      // left: a pixel taken at the edge after the frame start edge meets the
+      // disabled configuration, one edge before the held state is cleared
+      u_ring.write_register(LINES, one_line.config_word[2]);
+      commit_and_start(one_line);
+      u_upstream.hold = 1;
+      push_frame(one_line);
+      release_after_window(one_line, window_edges);
+      wait_drained();
+      expect_commit_taken();
+      settle_status();
+      expect_status(CHAIN_STALL, 0, "after a line whose upstream started behind a full window");
+      u_ring.write_register(CONTROL, one_line.config_word[0] & ~32'h1);
+      u_ring.commit();
+      u_ring.idle(4);
+      expect_status(COMMIT_PENDING, 1, "after a commit");
+      u_upstream.hold = 1;
+      push_unblended(1, 32'h4f00, 0);
+      frame_start_before_pixel(cycle + 4);
+      wait_drained();
+      expect_commit_taken();
+      settle_status();
+      expect_status(CHAIN_STALL, 0, "after a pixel taken as the frame start disabled the layer");
+
+      // a disabled frame with the downstream stalling
+      u_upstream.hold = 0;
+      u_upstream.line_gap = 0;
+      u_sink.stall_percent = 30;
+      start_frame(disabled);
+      push_frame(disabled);
+      wait_drained();
+      settle_status();
+      expect_status(CHAIN_STALL, 0, "after a disabled frame");
+      expect_status(MARKER_SLIP, 0, "after a disabled frame");
+      u_sink.stall_percent = 0;
+    endtask
+
+    // core edge of a clear's last byte plus an offset, for a STATUS write
+    // sent from the next ring edge that falls within 5% of a period of a
+    // core edge; the clear takes effect at one of two core edges after its
+    // last byte, as the phase of the clocks decides, and a fixed phase makes
+    // that edge the same for every write of a sweep
+    task clear_target(int offset, output longint target);
+      real phase;
+      do begin
+        @(posedge ring_clk);
+        phase = $realtime / u_clock.period_ns + 0.5;
+        phase -= $floor(phase);
+      end while (phase > 0.05 && phase < 0.95);
+      target = edge_after($realtime + 7.0 * u_clock.ring_period_ns) + offset;
+    endtask
+
+    task pixel_at_edge(longint pixel_edge);
+      wait_edge(pixel_edge - 1);
+      if (cycle != pixel_edge - 1) fail("bench fault: pixel edge already passed");
+      u_upstream.hold = 0;
+      @(posedge clk);
+      u_upstream.hold = 1;
+      @(negedge clk);
+      if (chain_accept_edge != pixel_edge)
+        fail($sformatf("pixel taken at edge %0d, offered for %0d", chain_accept_edge, pixel_edge));
+    endtask
+
+    // the sweep of run_clear_event with a chain stall: the own path has
+    // delivered its line and nothing is held, so an upstream pixel taken at
+    // the swept edge waits for it, and a frame start at the edge before ends
+    // the wait after one cycle; that pixel then passes unblended ahead of the
+    // new frame's own sof, which stays waiting, so a second pixel taken at
+    // the same offset from a clear of MARKER_SLIP gives the slip's outcome
+    // for the same edge, and the two bits must agree at every offset
+    task run_clear_stall();
+      vector_case c = first_line("identity");
+      bit [31:0] value;
+      longint target;
+      int     step = 1000;
+      int     late;
+      string  outcomes = "";
+      string  slip_outcomes = "";
+
+      steady_sources();
+      configure(c);
+      commit_and_start(c);
+      push_frame(c);
+      wait_drained();
+      expect_commit_taken();
+      late = $rtoi(8.0 * u_clock.ring_period_ns / u_clock.period_ns) + 1;
+      for (int offset = -10; offset <= late + 6; offset++) begin
+        settle_status();
+        u_upstream.hold = 1;
+        push_unblended(1, 32'h3e00 + offset, 0);
+        clear_target(offset, target);
+        fork
+          u_ring.write_register(STATUS, 32'h1 << CHAIN_STALL);
+          frame_start_before_pixel(target);
+        join
+        wait_drained();
+        settle_status();
+        read_status(value);
+        if (offset <= -6 && value[CHAIN_STALL])
+          fail($sformatf("CHAIN_STALL set by a pixel held %0d core edges before the clear's last byte", -offset));
+        if (offset >= late && !value[CHAIN_STALL])
+          fail($sformatf("CHAIN_STALL clear after a pixel held %0d core edges after the clear's last byte", offset));
+        outcomes = {outcomes, value[CHAIN_STALL] ? "1" : "0"};
+        if (value[CHAIN_STALL] && step == 1000) step = offset;
+        if (!value[CHAIN_STALL] && step != 1000)
+          fail($sformatf("CHAIN_STALL clear at offset %0d after it was set at offset %0d", offset, step));
+
+        push_unblended(1, 32'h3f00 + offset, 0);
+        clear_target(offset, target);
+        fork
+          u_ring.write_register(STATUS, 32'h1 << MARKER_SLIP);
+          pixel_at_edge(target);
+        join
+        wait_drained();
+        settle_status();
+        read_status(value);
+        slip_outcomes = {slip_outcomes, value[MARKER_SLIP] ? "1" : "0"};
+        if (value[MARKER_SLIP] != (outcomes[outcomes.len() - 1] == "1"))
+          fail($sformatf("MARKER_SLIP is %b and CHAIN_STALL %s after events at %0d core edges from a clear",
+                         value[MARKER_SLIP], outcomes.substr(outcomes.len() - 1, outcomes.len() - 1), offset));
+
+        // the next line leaves the own path with nothing again
+        u_upstream.hold = 0;
+        push_frame(c);
+        wait_drained();
+      end
+      $display("clear and event: CHAIN_STALL after pixels taken -10 to %0d core edges from the clear's last byte: %s",
+               late + 6, outcomes);
+      $display("clear and event: MARKER_SLIP in the same sweep: %s", slip_outcomes);
+      $display("clear and event: pixels taken from %0d core edges after the clear's last byte set CHAIN_STALL", step);
+    endtask
+
     task run(string name);
       case (name)
         "workload": run_workload();
@@ -1961,6 +2343,9 @@
         "disabled_credits": run_disabled_credits();
         "row_framing": run_row_framing();
         "capture_reset": run_capture_reset();
+        "chain_stall": run_chain_stall();
+        "own_ahead": run_own_ahead();
+        "clear_stall": run_clear_stall();
         default: fail({"unknown test ", name});
       endcase
     endtask
diff -ruN a/tb/sulafat_tb_pkg.sv b/tb/sulafat_tb_pkg.sv
--- a/tb/sulafat_tb_pkg.sv
+++ b/tb/sulafat_tb_pkg.sv
@@ -12,6 +12,10 @@
   localparam byte unsigned LINES = 8'h02;
   localparam byte unsigned POSE = 8'h08;
   localparam byte unsigned STATUS = 8'h20;
+  localparam byte unsigned REVISION = 8'h21;
+
+  // major revision in bits 15:8, minor in bits 7:0
+  localparam bit [31:0] REVISION_CODE = 32'h0000_0102;
 
   // status bits
   localparam int TEXEL_MISS = 0;
@@ -21,6 +25,7 @@
   localparam int RESET_DROPPED = 4;
   localparam int MESH_DROPPED = 5;
   localparam int ROW_FRAMING = 6;
+  localparam int CHAIN_STALL = 7;
   localparam int COMMIT_PENDING = 8;
   localparam int CORE_RESET = 9;
 
diff -ruN a/tb/upstream_source.sv b/tb/upstream_source.sv
--- a/tb/upstream_source.sv
+++ b/tb/upstream_source.sv
@@ -27,6 +27,10 @@
   // chain never sees one offered
   bit wait_for_ready = 0;
 
+  // idle cycles at chain_in after each pixel with eol
+  int line_gap = 0;
+  int gap_left = 0;
+
   entry_t pending [$];
 
   // pixels held at the last frame start, and the first edge at which a
@@ -80,6 +84,7 @@
   // until it is taken, unless the queue is dropped
   always @(negedge clk) begin
     if (accepted) begin
+      if (chain_in_eol) gap_left = line_gap;
       void'(pending.pop_front());
       if (held > 0) held--;
       chain_in_valid = 1'b0;
@@ -95,10 +100,13 @@
     if (drop_request) begin
       pending.delete();
       held = 0;
+      gap_left = 0;
       chain_in_valid = 1'b0;
       drop_request = 0;
     end
-    if (!chain_in_valid && pending.size() > 0 && !hold && (held > 0 || cycle + 1 >= new_frame_edge)
+    if (!chain_in_valid && gap_left > 0) begin
+      gap_left--;
+    end else if (!chain_in_valid && pending.size() > 0 && !hold && (held > 0 || cycle + 1 >= new_frame_edge)
         && (!wait_for_ready || chain_in_ready) && !(stall_percent > 0 && ($urandom % 100) < stall_percent)) begin
       offered = pending[0];
       chain_in_data = pending[0].data;
diff -ruN a/tests/tests.mk b/tests/tests.mk
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -6,7 +6,7 @@
 TESTS_DIR ?= build/tests
 MACRO_MODELS := $(wildcard rtl/models/*.sv)
 TEST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
-	$(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv
+	$(MACRO_MODELS) $(wildcard tb/cells/*.sv)
 # every netlist of the layout, so that a missing one fails the checks
 NETLISTS ?= $(FLOW_DIR)/scan_stitch.v $(FLOW_DIR)/place.v $(FLOW_DIR)/finish.v
 
