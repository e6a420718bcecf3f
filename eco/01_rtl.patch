--- a/rtl/kirtle_npa.sv
+++ b/rtl/kirtle_npa.sv
@@ -61,6 +61,7 @@
   logic [14:0]  pend_window_len;
   logic [1:0]   pend_phase;
   logic [3:0]   pend_step;
+  logic         step_hold;
   logic [2:0]   pend_lambda;
   logic [15:0]  default_var;
 
@@ -181,6 +182,7 @@
     .pend_window_len (pend_window_len),
     .pend_phase      (pend_phase),
     .pend_step       (pend_step),
+    .step_hold       (step_hold),
     .pend_lambda     (pend_lambda),
     .default_var     (default_var),
     .window_count    (window_count),
@@ -267,6 +269,7 @@
     .tap_wr_value (tap_wr_value),
     .win_close    (win_close),
     .close_step   (close_step),
+    .step_hold    (step_hold),
     .taps         (taps)
   );
 
--- a/rtl/npa_config.sv
+++ b/rtl/npa_config.sv
@@ -28,6 +28,7 @@
   output logic [14:0]   pend_window_len, // window length for the next window
   output logic [1:0]    pend_phase,      // vector phase for the next window
   output logic [3:0]    pend_step,       // step shift for the next window
+  output logic          step_hold,       // hold of the close update, at once
   output logic [2:0]    pend_lambda,     // blend shift for the next window
   output logic [15:0]   default_var,     // default noise variance
   input  logic [15:0]   window_count,    // windows closed
@@ -159,6 +160,19 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Hold of the close update
+  // ---------------------------------------------------------------------------
+  // Unlike the rest of STEP, the hold bit acts at once, so it sits on the free
+  // clock with its load and its reset both in the data input.
+  logic step_hold_next;
+
+  assign step_hold_next = ~rst_a & (write_step ? data[4] : step_hold);
+
+  always_ff @(posedge aclk) begin
+    step_hold <= step_hold_next;
+  end
+
+  // ---------------------------------------------------------------------------
   // Lane reset pulses
   // ---------------------------------------------------------------------------
   always_ff @(posedge aclk) begin
@@ -244,6 +258,7 @@
   logic [159:0] tap_table;
   logic [9:0]   tap_value;
   logic [15:0]  read_value;
+  logic [15:0]  read_value_held;
 
   assign read_coef = (read_address[11:9] == REG_COEF_BASE[11:9]);
   assign read_tap  = (read_address[11:4] == REG_TAP_BASE[11:4]) & (read_address[3:0] < 4'd12);
@@ -282,6 +297,12 @@
     end
   end
 
+  // The hold bit joins the STEP read on bit 4, which the case leaves zero.
+  always_comb begin
+    read_value_held    = read_value;
+    read_value_held[4] = read_value[4] | (step_hold & (read_address == REG_STEP));
+  end
+
   // ---------------------------------------------------------------------------
   // Response queue
   // ---------------------------------------------------------------------------
@@ -396,7 +417,7 @@
         entry_ready[i]   <= 1'b0;
       end else if (push_here) begin
         entry_address[i] <= read_address;
-        entry_data[i]    <= read_value;
+        entry_data[i]    <= read_value_held;
         entry_ready[i]   <= ~read_coef;
       end else if (fill_here) begin
         entry_data[i]  <= fetch_part;
--- a/rtl/npa_target_adapt.sv
+++ b/rtl/npa_target_adapt.sv
@@ -22,6 +22,7 @@
 
   input  logic         win_close,     // window close pulse, cycle t+4
   input  logic [3:0]   close_step,    // step shift of the closed window
+  input  logic         step_hold,     // close updates skipped while high
 
   output logic [119:0] taps           // tap registers, tap i at [10i+9:10i]
 );
@@ -177,6 +178,11 @@
   logic signed [23:0] correlator [TAPS];
   logic signed [9:0]  tap        [TAPS];
 
+  // The hold gates the tap updates only. The correlators restart as before.
+  logic close_update;
+
+  assign close_update = win_close & ~step_hold;
+
   // The close update is split over two cycles. On the edge before the close
   // the correlator takes its final sum already shifted by the upper two step
   // bits and clamped, which it can because nothing else reads it before the
@@ -190,7 +196,7 @@
     assign sum     = saturate24(25'(correlator[i]) + 25'(product_q[i]));
     assign shifted = signed'(correlator[i][13:0]) >>> step[1:0];
     assign updated = 12'(tap[i]) + 12'(clamp11(shifted));
-    assign update  = win_close & ~write_late[i];
+    assign update  = close_update & ~write_late[i];
     assign taps[10*i +: 10] = tap[i];
 
     always_ff @(posedge aclk) begin
