Release 1.5's change to the RTL (ECO lock_result, design review finding L6): capture control gives
lock_aborted, set when a pair of the LOCK's mask is neither locked nor failed as the LOCK ends, and the
pass sequencer's LOCK_WAIT answer reads it in place of the stored abort flag. The frozen design's RTL in
rtl/ stays as it is; make applies this patch (patch -p1) to a copy in the build folder.

diff --git a/rtl/dsp_engine.sv b/rtl/dsp_engine.sv
--- a/rtl/dsp_engine.sv
+++ b/rtl/dsp_engine.sv
@@ -49,6 +49,7 @@ module dsp_engine #(parameter int TAPS = 32) (
   logic                  lock_abort;
   logic                  lock_done;
   logic [3:0]            lock_failed;
+  logic                  lock_aborted;
   logic                  capture_start;
   logic                  capture_switch;
   logic [15:0]           capture_index;
@@ -108,6 +109,7 @@ module dsp_engine #(parameter int TAPS = 32) (
     .lock_abort       (lock_abort),
     .lock_done        (lock_done),
     .lock_failed      (lock_failed),
+    .lock_aborted     (lock_aborted),
     .capture_start    (capture_start),
     .capture_switch   (capture_switch),
     .capture_index    (capture_index),
@@ -158,6 +160,7 @@ module dsp_engine #(parameter int TAPS = 32) (
     .lock_abort      (lock_abort),
     .lock_done       (lock_done),
     .lock_failed     (lock_failed),
+    .lock_aborted    (lock_aborted),
     .lock_state      (lock_state),
     .mismatch_count  (mismatch_count),
     .capture_start   (capture_start),
diff --git a/rtl/ffe_capture.sv b/rtl/ffe_capture.sv
--- a/rtl/ffe_capture.sv
+++ b/rtl/ffe_capture.sv
@@ -13,6 +13,7 @@ module ffe_capture #(parameter int TAPS = 32) (
   input  logic              lock_abort,
   output logic              lock_done,
   output logic [3:0]        lock_failed,
+  output logic              lock_aborted,
   output logic [7:0]        lock_state,
   output logic [63:0]       mismatch_count,
   input  logic              capture_start,
@@ -71,6 +72,9 @@ module ffe_capture #(parameter int TAPS = 32) (
 
   assign lock_done = lock_done_q;
   assign lock_failed = lock_mask_q & pair_failed;
+  // A pair of the mask that is neither locked nor failed when the LOCK ends was
+  // left unlocked by an ABORT, which ended the search.
+  assign lock_aborted = ~&pair_settled;
 
   // CAPTURE CONTROL
   logic        capture_running_q;
diff --git a/rtl/pass_sequencer.sv b/rtl/pass_sequencer.sv
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -33,6 +33,7 @@ module pass_sequencer #(parameter int TAPS = 32) (
   output logic                        lock_abort,
   input  logic                        lock_done,
   input  logic [3:0]                  lock_failed,
+  input  logic                        lock_aborted,
   output logic                        capture_start,
   output logic                        capture_switch,
   output logic [15:0]                 capture_index,
@@ -250,11 +251,14 @@ module pass_sequencer #(parameter int TAPS = 32) (
           end
         end
 
+        // The answer follows the pairs of the mask, not the aborted flag: an
+        // ABORT that comes after the last pair's decision finds the LOCK ended
+        // and changes nothing (Krakow-THP design review, finding L6).
         LOCK_WAIT: begin
           if (lock_done) begin
             state_q <= IDLE;
             done_q  <= 1'b1;
-            if (aborted_q)
+            if (lock_aborted)
               result_q <= RESULT_ABORTED;
             else if ((lock_failed & mask_q) != 4'd0) begin
               result_q <= RESULT_LOCK_FAILED;
