diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -44,6 +44,7 @@
   input  logic        event_short_frame,
   input  logic        event_frame_skipped,
   input  logic        event_no_fit,
+  input  logic        event_frame_done,
   input  logic        in_frame,
   input  logic        filler_owed,
   input  logic        hist_busy,
@@ -59,7 +60,7 @@
   output logic [NUM_BANDS-1:0][4:0] fs_prio
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5853_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h5853_0101;
   localparam logic [11:0] WIDTH_RESET = 12'd1920;
   localparam logic [11:0] HEIGHT_RESET = 12'd1080;
   localparam logic [9:0]  BUDGET_RESET = 10'd480;
@@ -82,9 +83,8 @@
   localparam logic [9:0] ADDRESS_FRAMES = 10'h009;
   localparam logic [9:0] ADDRESS_BAND = 10'h040;
 
-  // STATUS bit set by a clamped write, and the reserved bit
+  // STATUS bit set by a clamped write
   localparam int CLAMPED = 9;
-  localparam logic [EVENTS-1:0] STATUS_RESERVED = 12'h100;
 
   function automatic logic [12:0] merge(input logic [12:0] old, input logic [12:0] data, input logic [1:0] strobe);
     return {strobe[1] ? data[12:8] : old[12:8], strobe[0] ? data[7:0] : old[7:0]};
@@ -304,7 +304,7 @@
   // Update STATUS, set wins over clear
   assign status_clear = (commit && write_address == ADDRESS_STATUS) ? write_value[EVENTS-1:0] : '0;
   assign status_set = event_shown | (EVENTS'(commit & write_clamped) << CLAMPED);
-  assign status_next = ((status & ~status_clear) | status_set) & ~STATUS_RESERVED;
+  assign status_next = (status & ~status_clear) | status_set;
   assign irq_enable_next = (commit && write_address == ADDRESS_IRQEN) ? write_value[EVENTS-1:0] : irq_enable;
 
   always_ff @(posedge axil_clk or negedge axil_reset_n)
@@ -387,7 +387,7 @@
   assign event_pulse = {event_no_fit, event_frame_skipped, event_short_frame, event_long_frame, event_line_dropped, event_short_line, event_long_line, event_overrun};
 
   always_ff @(posedge core_clk) begin
-    event_first <= {clear_first & ~clear_second, event_budget_raised, 2'b00, event_pulse};
+    event_first <= {clear_first & ~clear_second, event_budget_raised, 1'b0, event_frame_done, event_pulse};
     clear_first <= clear_done;
     clear_second <= clear_first;
     frame_first <= frame_accept;
diff -ru a/rtl/bp_coder.sv b/rtl/bp_coder.sv
--- a/rtl/bp_coder.sv
+++ b/rtl/bp_coder.sv
@@ -45,7 +45,8 @@
   output logic [9:0]       pack_segment_words,
 
   output logic             event_overrun,
-  output logic             event_no_fit
+  output logic             event_no_fit,
+  output logic             event_frame_done
 );
 
   typedef enum logic [3:0] {
@@ -257,6 +258,9 @@
   assign filler_ready = filler_pending && frames_open == 2'd1 && next_index == filler_next;
   assign alloc_ready = state == IDLE && !filler_ready;
 
+  // Flag the end of a frame's last precinct, coded, dropped or filler
+  assign event_frame_done = state == FINISH && last;
+
   // Precinct control
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
diff -ru a/rtl/xsenc.sv b/rtl/xsenc.sv
--- a/rtl/xsenc.sv
+++ b/rtl/xsenc.sv
@@ -72,6 +72,7 @@
   logic                      event_short_frame;
   logic                      event_frame_skipped;
   logic                      event_no_fit;
+  logic                      event_frame_done;
 
   // Samples and filler
   logic        filler_valid;
@@ -448,7 +449,8 @@
     .pack_segment       (pack_segment),
     .pack_segment_words (pack_segment_words),
     .event_overrun      (event_overrun),
-    .event_no_fit       (event_no_fit)
+    .event_no_fit       (event_no_fit),
+    .event_frame_done   (event_frame_done)
   );
 
   packer u_packer (
@@ -537,6 +539,7 @@
     .event_short_frame   (event_short_frame),
     .event_frame_skipped (event_frame_skipped),
     .event_no_fit        (event_no_fit),
+    .event_frame_done    (event_frame_done),
     .in_frame            (in_frame),
     .filler_owed         (filler_owed),
     .hist_busy           (hist_busy),
