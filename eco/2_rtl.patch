diff --git a/rtl/hrw_input.sv b/rtl/hrw_input.sv
index dd0699a..3e88733 100644
--- a/rtl/hrw_input.sv
+++ b/rtl/hrw_input.sv
@@ -19,6 +19,7 @@ module hrw_input #(
   input  logic [5:1]   stage_valid,
   input  logic [5:1]   stage_debt,
   input  logic         extra_beat,
+  input  logic         debt_absorbed,
   input  logic         lag_debt,
   input  logic         tail_pop,
 
@@ -136,7 +137,8 @@ module hrw_input #(
     holds_ahead = {3'b000, head_valid & head_debt} + {3'b000, skid_valid & skid_debt} + {3'b000, lag_debt};
     for (int k = 1; k <= 5; k++)
       holds_ahead = holds_ahead + {3'b000, stage_hard[k]};
-    for (int k = 0; k < 4; k++)
+    holds_ahead = holds_ahead + {3'b000, shift_debt_q[0] & ~debt_absorbed};
+    for (int k = 1; k < 4; k++)
       holds_ahead = holds_ahead + {3'b000, shift_debt_q[k]};
   end
 
@@ -156,7 +158,9 @@ module hrw_input #(
   // a first beat admitted with no spare hold must not start late at stage 6
   assign tight_next = (accept & input_debt) ? (holds_ahead + 4'd1 >= hold_limit) : (holds_ahead >= hold_limit);
 
-  assign tready_next = ~reset_port & ~full_next & admit & (tvalid_q | s_axis_tvalid);
+  // Inside a frame the input stays ready through a gap in the source, since
+  // waking up again would hold the next beat for two cycles.
+  assign tready_next = ~reset_port & ~full_next & admit & (tvalid_q | s_axis_tvalid | ~expect_first_next);
 
   // debts that left stage 5, oldest first, set where a beat follows
   // The shift network reports each extra beat once it is sent, so the entries
diff --git a/rtl/hrw_shift.sv b/rtl/hrw_shift.sv
index 143c301..25bbdaa 100644
--- a/rtl/hrw_shift.sv
+++ b/rtl/hrw_shift.sv
@@ -33,6 +33,7 @@ module hrw_shift #(
   output logic [31:0]  shift_user,
   output logic         shift_hold,
   output logic         extra_beat,
+  output logic         debt_absorbed,
   output logic         lag_debt,
   output logic         tail_pop,
   output logic         mtu_event
@@ -188,6 +189,7 @@ module hrw_shift #(
   logic                ahead_over;
   logic                lag_start;
   logic                lag_unknown;
+  logic [Classes-1:0]  carry_class;
   logic                emit;
   logic                out_last;
   logic                out_over;
@@ -408,6 +410,12 @@ module hrw_shift #(
   assign extra_beat = shift_ready & owe & debt & ~owe_next;
   assign lag_debt = shift_ready & ~owe & stage6_live & stage6_shrink & ~stage6_last & lag_unknown;
 
+  // A debt carried into a shrinking frame, from the extra beat before it or
+  // from its own late start, ends without a hold when that frame is known to
+  // lose a beat, so admission stops counting it then.
+  assign carry_class = residue_last ? stage6_class : residue_class;
+  assign debt_absorbed = owe & debt & (~residue_last | owe_next) & tail_known & ~shrink_tail_of(carry_class, tail_keep);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       owe <= 1'b0;
diff --git a/rtl/mannar_hrw.sv b/rtl/mannar_hrw.sv
index 4fb43c1..b77f2c3 100644
--- a/rtl/mannar_hrw.sv
+++ b/rtl/mannar_hrw.sv
@@ -162,6 +162,7 @@ module mannar_hrw #(
   logic         shift_hold;
   logic         shift_ready;
   logic         extra_beat;
+  logic         debt_absorbed;
   logic         lag_debt;
   logic         tail_pop;
   logic         tail_known;
@@ -289,6 +290,7 @@ module mannar_hrw #(
     .stage_valid    (stage_valid),
     .stage_debt     (stage_debt),
     .extra_beat     (extra_beat),
+    .debt_absorbed  (debt_absorbed),
     .lag_debt       (lag_debt),
     .tail_pop       (tail_pop),
     .beat_valid     (beat_valid),
@@ -527,6 +529,7 @@ module mannar_hrw #(
     .shift_user  (shift_user),
     .shift_hold  (shift_hold),
     .extra_beat  (extra_beat),
+    .debt_absorbed (debt_absorbed),
     .lag_debt    (lag_debt),
     .tail_pop    (tail_pop),
     .mtu_event   (mtu_event)
