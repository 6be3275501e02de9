diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/clock_gate.sv",
     "rtl/synchronizer.sv",
+    "rtl/tie_cell.sv",
     "rtl/reset_synchronizer.sv",
     "rtl/sram_256x256.sv",
     "rtl/sram_256x128.sv",
diff -ruN a/rtl/blend.sv b/rtl/blend.sv
--- a/rtl/blend.sv
+++ b/rtl/blend.sv
@@ -22,7 +22,8 @@
   output logic        chain_out_sof,
   output logic        chain_out_eol,
 
-  output logic        event_marker_slip
+  output logic        event_marker_slip,
+  output logic        event_chain_stall
 );
 
   function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second,
@@ -198,6 +199,30 @@
     end
   end
 
+  // chain stall: a held upstream pixel waits for the own layer
+  // Until the frame's first own-layer pixel is ready the own path is still filling, and old
+  // upstream pixels wait for it to pass unblended, so that wait is not a stall.
+  logic own_started;
+  logic stall;
+
+  always_ff @(posedge clk) begin
+    if (sof_clear) begin
+      own_started <= 1'b0;
+    end else if (own_valid && own_sof) begin
+      own_started <= 1'b1;
+    end
+  end
+
+  assign stall = config_enable && own_started && candidate_valid && advance && !own_valid;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      event_chain_stall <= 1'b0;
+    end else begin
+      event_chain_stall <= stall;
+    end
+  end
+
   // pipeline valids, moving together
   logic [2:0] stage_valid;
   logic [2:0] stage_clk;
diff -ruN a/rtl/register_crossing.sv b/rtl/register_crossing.sv
--- a/rtl/register_crossing.sv
+++ b/rtl/register_crossing.sv
@@ -12,8 +12,8 @@
   input  logic         ring_mesh_request,
   output logic         ring_mesh_busy,
   output logic         ring_core_in_reset,
-  output logic [3:0]   ring_core_status,
-  input  logic [3:0]   ring_status_clear,
+  output logic [4:0]   ring_core_status,
+  input  logic [4:0]   ring_status_clear,
   input  logic         ring_status_clear_request,
 
   output logic         core_commit_request,
@@ -25,14 +25,15 @@
   input  logic         event_texel_miss,
   input  logic         event_outside,
   input  logic         event_marker_slip,
-  input  logic         event_row_framing
+  input  logic         event_row_framing,
+  input  logic         event_chain_stall
 );
 
   // ring side handshake levels
   logic       ring_commit_active;
   logic       ring_mesh_active;
   logic       ring_clear_active;
-  logic [3:0] ring_clear_mask;
+  logic [4:0] ring_clear_mask;
 
   // core side handshake levels
   logic       core_commit_done;
@@ -40,7 +41,7 @@
   logic       core_mesh_pending;
   logic       core_clear_done;
   logic       core_reset_level;
-  logic [3:0] core_status;
+  logic [4:0] core_status;
 
   // into the core
   logic commit_request_synchronized;
@@ -104,7 +105,7 @@
     .data_out (reset_answer_synchronized)
   );
 
-  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
+  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_status_sync
     synchronizer u_status_sync (
       .clk      (ring_clk),
       .data_in  (core_status[bit_index]),
@@ -228,10 +229,10 @@
 
   // core status bits
   logic       clear_apply;
-  logic [3:0] status_events;
+  logic [4:0] status_events;
 
   assign clear_apply = clear_request_synchronized && !core_clear_done && !crossing_reset;
-  assign status_events = {event_row_framing, event_marker_slip, event_outside, event_texel_miss};
+  assign status_events = {event_chain_stall, event_row_framing, event_marker_slip, event_outside, event_texel_miss};
 
   always_ff @(posedge clk) begin
     if (crossing_reset) begin
diff -ruN a/rtl/reset_synchronizer.sv b/rtl/reset_synchronizer.sv
--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -2,7 +2,8 @@
   input  logic clk,
   input  logic reset_n_in,
   input  logic test_mode,
-  output logic reset
+  output logic reset,
+  output logic sync_reset
 );
 
   // no asynchronous clear, since the scan flops have none
@@ -15,4 +16,7 @@
   // scan takes the reset straight from the pin
   assign reset = test_mode ? !reset_n_in : !stage[1];
 
+  // synchronized reset without the scan bypass
+  assign sync_reset = !stage[1];
+
 endmodule
diff -ruN a/rtl/ring_interface.sv b/rtl/ring_interface.sv
--- a/rtl/ring_interface.sv
+++ b/rtl/ring_interface.sv
@@ -24,8 +24,8 @@
   input  logic         mesh_busy,
 
   input  logic         core_in_reset,
-  input  logic [3:0]   core_status,
-  output logic [3:0]   status_clear,
+  input  logic [4:0]   core_status,
+  output logic [4:0]   status_clear,
   output logic         status_clear_request
 );
 
@@ -39,6 +39,9 @@
   localparam logic [7:0] ADDRESS_LINES      = 8'h02;
   localparam logic [7:0] ADDRESS_POSE_FIRST = 8'h08;
   localparam logic [7:0] ADDRESS_STATUS     = 8'h20;
+  localparam logic [7:0] ADDRESS_REVISION   = 8'h21;
+
+  localparam logic [15:0] REVISION = 16'h0102;
 
   localparam int POSE_ENTRIES = 9;
 
@@ -203,11 +206,11 @@
     end else begin
       commit_request <= last_byte && target && command_commit;
       mesh_request <= mesh_accept;
-      status_clear_request <= status_write && status_clear != 4'b0000;
+      status_clear_request <= status_write && status_clear != 5'b00000;
     end
   end
 
-  assign status_clear = {write_data[6], write_data[2:0]};
+  assign status_clear = {write_data[7:6], write_data[2:0]};
 
   // ring status bits
   always_ff @(posedge clk) begin
@@ -234,6 +237,18 @@
     end
   end
 
+  // revision code
+  // one tie cell for each bit, so a metal change can rewire the code
+  logic [15:0] revision_code;
+
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
+    tie_cell #(
+      .VALUE (REVISION[bit_index])
+    ) u_tie (
+      .value (revision_code[bit_index])
+    );
+  end
+
   // read value
   logic [31:0] read_word;
 
@@ -261,9 +276,13 @@
       read_word[4] = reset_dropped;
       read_word[5] = mesh_dropped;
       read_word[6] = core_status[3];
+      read_word[7] = core_status[4];
       read_word[8] = commit_pending;
       read_word[9] = core_in_reset;
     end
+    if (register_address == ADDRESS_REVISION) begin
+      read_word[15:0] = revision_code;
+    end
   end
 
   // ring stage
diff -ruN a/rtl/sulafat_comp.sv b/rtl/sulafat_comp.sv
--- a/rtl/sulafat_comp.sv
+++ b/rtl/sulafat_comp.sv
@@ -47,22 +47,33 @@
 
   // resets
   logic core_reset;
+  logic core_sync_reset;
   logic ring_reset;
 
   reset_synchronizer u_core_reset_sync (
     .clk        (clk),
     .reset_n_in (rst_n),
     .test_mode  (test_mode),
-    .reset      (core_reset)
+    .reset      (core_reset),
+    .sync_reset (core_sync_reset)
   );
 
   reset_synchronizer u_ring_reset_sync (
     .clk        (ring_clk),
     .reset_n_in (ring_rst_n),
     .test_mode  (test_mode),
-    .reset      (ring_reset)
+    .reset      (ring_reset),
+    .sync_reset ()
   );
 
+  // ready pins in reset
+  // A ready register is cleared only at the edge at which the core reset takes effect, so each ready
+  // pin is also gated by the synchronizer's second flop, which is set one edge earlier.
+  logic refill_row_tready;
+  logic blend_chain_in_ready;
+  assign row_tready = refill_row_tready && !core_sync_reset;
+  assign chain_in_ready = blend_chain_in_ready && !core_sync_reset;
+
   // ring side
   logic         shadow_enable;
   logic [3:0]   shadow_guard;
@@ -78,8 +89,8 @@
   logic         ring_mesh_request;
   logic         ring_mesh_busy;
   logic         ring_core_in_reset;
-  logic [3:0]   ring_core_status;
-  logic [3:0]   ring_status_clear;
+  logic [4:0]   ring_core_status;
+  logic [4:0]   ring_status_clear;
   logic         ring_status_clear_request;
 
   ring_interface u_ring_interface (
@@ -119,6 +130,7 @@
   logic         event_outside;
   logic         event_marker_slip;
   logic         event_row_framing;
+  logic         event_chain_stall;
 
   register_crossing u_register_crossing (
     .ring_clk                  (ring_clk),
@@ -145,7 +157,8 @@
     .event_texel_miss          (event_texel_miss),
     .event_outside             (event_outside),
     .event_marker_slip         (event_marker_slip),
-    .event_row_framing         (event_row_framing)
+    .event_row_framing         (event_row_framing),
+    .event_chain_stall         (event_chain_stall)
   );
 
   // active configuration
@@ -359,7 +372,7 @@
     .config_last_row   (config_last_row),
     .row_tdata         (row_tdata),
     .row_tvalid        (row_tvalid),
-    .row_tready        (row_tready),
+    .row_tready        (refill_row_tready),
     .row_tlast         (row_tlast),
     .row_tuser         (row_tuser),
     .row_credit        (row_credit),
@@ -434,7 +447,7 @@
     .own_sof           (own_sof),
     .chain_in_data     (chain_in_data),
     .chain_in_valid    (chain_in_valid),
-    .chain_in_ready    (chain_in_ready),
+    .chain_in_ready    (blend_chain_in_ready),
     .chain_in_sof      (chain_in_sof),
     .chain_in_eol      (chain_in_eol),
     .chain_out_data    (chain_out_data),
@@ -442,7 +455,8 @@
     .chain_out_ready   (chain_out_ready),
     .chain_out_sof     (chain_out_sof),
     .chain_out_eol     (chain_out_eol),
-    .event_marker_slip (event_marker_slip)
+    .event_marker_slip (event_marker_slip),
+    .event_chain_stall (event_chain_stall)
   );
 
 endmodule
diff -ruN a/rtl/tie_cell.sv b/rtl/tie_cell.sv
--- a/rtl/tie_cell.sv
+++ b/rtl/tie_cell.sv
@@ -0,0 +1,17 @@
+module tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_high
+    TIEHIx1_ASAP7_75t_L u_cell (
+      .H (value)
+    );
+  end else begin : g_low
+    TIELOx1_ASAP7_75t_L u_cell (
+      .L (value)
+    );
+  end
+
+endmodule
diff -ruN a/tb/cells/TIEHIx1_ASAP7_75t_L.sv b/tb/cells/TIEHIx1_ASAP7_75t_L.sv
--- a/tb/cells/TIEHIx1_ASAP7_75t_L.sv
+++ b/tb/cells/TIEHIx1_ASAP7_75t_L.sv
@@ -0,0 +1,8 @@
+// behavioural model of the kit's tie-high cell, for the project's own simulations
+module TIEHIx1_ASAP7_75t_L (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/TIELOx1_ASAP7_75t_L.sv b/tb/cells/TIELOx1_ASAP7_75t_L.sv
--- a/tb/cells/TIELOx1_ASAP7_75t_L.sv
+++ b/tb/cells/TIELOx1_ASAP7_75t_L.sv
@@ -0,0 +1,8 @@
+// behavioural model of the kit's tie-low cell, for the project's own simulations
+module TIELOx1_ASAP7_75t_L (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
