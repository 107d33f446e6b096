diff --git a/tb/mannar_hrw_tb.sv b/tb/mannar_hrw_tb.sv
index 24d2405..679a286 100644
--- a/tb/mannar_hrw_tb.sv
+++ b/tb/mannar_hrw_tb.sv
@@ -18,6 +18,8 @@ module mannar_hrw_tb;
   localparam int CAUSE_UNDERFLOW = 5;
 
   localparam int LATENCY_LIMIT = 14;
+  localparam int WAIT_AGE = 9;
+  localparam int CREDIT_WINDOW = 14;
   localparam int RESET_CYCLES = 16;
   localparam int READY_LIMIT = 8;
   localparam int SETTLE_CYCLES = 64;
@@ -38,9 +40,7 @@ module mannar_hrw_tb;
   localparam logic [1:0] DECERR = 2'b11;
 
   localparam int CTRL_LATENCY = 0;
-  localparam int CTRL_RATE = 1;
   localparam int CTRL_PAIR = 2;
-  localparam int CTRL_GROUP_START = 3;
   localparam int CTRL_FIGURE = 4;
   localparam int CTRL_WAKE = 5;
 
@@ -81,6 +81,11 @@ module mannar_hrw_tb;
   localparam int OUTCOME_LOST = 4;
   localparam int OUTCOME_DURING = 5;
 
+  localparam int SLOT_GAP = 0;
+  localparam int SLOT_ACCESS_HOLD = 1;
+  localparam int SLOT_DROPPED = 2;
+  localparam int SLOT_SHRINK = 3;
+
   // clocks, with register port stimulus a quarter period after a core_clk edge and packet stimulus
   // three eighths after it, so that no input moves at an edge of either clock
   logic core_clk = 1'b0;
@@ -182,7 +187,9 @@ module mannar_hrw_tb;
   );
 
   // cases
+  localparam string CASE_DIRECTORY = "build/eco/src/tests/cases/";
   string test_name = "workload";
+  string case_set = "";
   int seed = 1;
   logic [31:0] header [0:31];
   logic [127:0] frame_mem [0:FRAMES_MAX-1];
@@ -201,7 +208,7 @@ module mannar_hrw_tb;
   longint pass_beats = 0;
   bit cases_loaded = 1'b0;
   int rate_cases = 0;
-  int rate_cases_over = 0;
+  int rate_cases_missed = 0;
 
   // bench state
   typedef struct {
@@ -283,14 +290,26 @@ module mannar_hrw_tb;
   longint figure_beats = 0;
   realtime figure_first_ns = 0;
   realtime figure_last_ns = 0;
-  longint rate_last = -1;
-  int rate_idle = 0;
-  int rate_allowed = 0;
-  int dropped_beats = 0;
   string rate_case = "";
+  int segment_now = -1;
   longint pair_first_edge = -1;
   int pair_frame = -1;
   int pair_beats = 0;
+  // rate rule: credits by the edge that made them, extra beats owed, the table access in progress
+  bit rate_judged = 1'b0;
+  longint credit_edges [$];
+  int owed_beats = 0;
+  bit access_open = 1'b0;
+  bit access_credited = 1'b0;
+  int idle_waiting = 0;
+  int credits_used = 0;
+  int beats_paid = 0;
+  int rate_misses = 0;
+  int credits_made [4] = '{0, 0, 0, 0};
+  longint idle_total = 0;
+  longint credits_total = 0;
+  int misses_total = 0;
+  int segments_judged = 0;
   bit epoch_tracking = 1'b0;
   bit epoch_open = 1'b0;
   longint epoch_accepts [$];
@@ -397,6 +416,9 @@ module mannar_hrw_tb;
   endfunction
 
   task automatic finish_run();
+    if (segments_judged > 0)
+      $display("rate rule: %0d segments judged, %0d idle cycles while frames waited, %0d credits, %0d missed",
+               segments_judged, idle_total, credits_total, misses_total);
     $display("FIGURE cycles %0d", edge_count);
     if (error_count == 0) begin
       $display("run %s: %0d frames out, largest latency %0d cycles", test_name, frames_out_seen, latency_max);
@@ -456,10 +478,69 @@ module mannar_hrw_tb;
     return frame_count > 0 ? seq % frame_count : 0;
   endfunction
 
+  // rate rule, input side
+  function automatic void clear_rate_state();
+    credit_edges.delete();
+    owed_beats = 0;
+    access_open = 1'b0;
+  endfunction
+
+  // A free slot pays the oldest extra beat owed, and otherwise becomes a credit. A hold by the block
+  // is a credit only once for each table access, while the access is outstanding.
+  function automatic void free_slot(int kind);
+    if (owed_beats > 0) begin
+      owed_beats--;
+      beats_paid++;
+      return;
+    end
+    if (kind == SLOT_ACCESS_HOLD) begin
+      if (!access_open || access_credited)
+        return;
+      access_credited = 1'b1;
+    end
+    while (credit_edges.size() > 0 && edge_count - credit_edges[0] > CREDIT_WINDOW)
+      void'(credit_edges.pop_front());
+    credit_edges.push_back(edge_count);
+    // the tally leaves out the cycles in which the source has nothing left to send
+    if (source_seq < source_stop || source_beat != 0)
+      credits_made[kind]++;
+  endfunction
+
+  function automatic void note_input_cycle(int frame);
+    int in_beats;
+    int out_beats;
+    if (axil_clk && table_command_accepted()) begin
+      access_open = 1'b1;
+      access_credited = 1'b0;
+    end
+
+    if (!s_axis_tvalid) begin
+      free_slot(SLOT_GAP);
+    end else if (s_axis_tready !== 1'b1) begin
+      free_slot(SLOT_ACCESS_HOLD);
+    end else if (!frame_sent(frame)) begin
+      free_slot(SLOT_DROPPED);
+    end else begin
+      in_beats = beats_of(frame_length(frame));
+      out_beats = beats_of(expect_length(frame_expect(frame, 0)));
+      if (source_beat == 0 && out_beats < in_beats)
+        free_slot(SLOT_SHRINK);
+      if (64 * (source_beat + 1) >= frame_length(frame) && out_beats > in_beats)
+        owed_beats++;
+    end
+
+    if (axil_clk && (s_axil_bvalid === 1'b1 && s_axil_bready || !axil_rst_n))
+      access_open = 1'b0;
+  endfunction
+
   // packet source
   always @(posedge core_clk) begin
     int frame;
     frame = frame_of(source_seq);
+    if (core_rst_n)
+      note_input_cycle(frame);
+    else
+      clear_rate_state();
     if (rate_window && segment_anchor >= 0 && s_axis_tvalid && s_axis_tready !== 1'b1)
       input_stalls++;
     if (s_axis_tvalid && s_axis_tready === 1'b1 && core_rst_n) begin
@@ -574,6 +655,8 @@ module mannar_hrw_tb;
       end
       if (m_axis_tvalid === 1'b1 && m_axis_tready)
         take_beat();
+      else if (m_axis_tvalid === 1'b0 && m_axis_tready && rate_judged && core_rst_n && core_reset_prev)
+        judge_idle();
       hold_pending = m_axis_tvalid === 1'b1 && !m_axis_tready && core_rst_n;
       held_data = m_axis_tdata;
       held_keep = m_axis_tkeep;
@@ -607,10 +690,7 @@ module mannar_hrw_tb;
     output_active = 1'b0;
     pending_sent = 0;
     hold_pending = 1'b0;
-    rate_last = -1;
-    rate_idle = 0;
-    rate_allowed = 0;
-    dropped_beats = 0;
+    clear_rate_state();
     pair_frame = -1;
     mtu_seen = 0;
     for (int i = 0; i < COUNTER_COUNT; i++) begin
@@ -653,6 +733,37 @@ module mannar_hrw_tb;
     return mask;
   endfunction
 
+  // rate rule, output side: every idle cycle while a frame waits takes the oldest credit made 1 to 14
+  // cycles before it, which is an optimal matching since every credit lives equally long
+  function automatic void judge_idle();
+    int position;
+    accepted_t waiting;
+    if (output_active) begin
+      waiting = output_frame;
+    end else begin
+      position = 0;
+      while (position < accepted_queue.size() && !frame_sent(accepted_queue[position].frame))
+        position++;
+      if (position == accepted_queue.size())
+        return;
+      waiting = accepted_queue[position];
+    end
+    if (edge_count - waiting.accept_edge < WAIT_AGE)
+      return;
+
+    idle_waiting++;
+    while (credit_edges.size() > 0 && edge_count - credit_edges[0] > CREDIT_WINDOW)
+      void'(credit_edges.pop_front());
+    if (credit_edges.size() > 0 && credit_edges[0] < edge_count) begin
+      void'(credit_edges.pop_front());
+      credits_used++;
+    end else begin
+      rate_misses++;
+      error($sformatf("%s, frame %0d: idle output cycle while the frame waited (first beat accepted %0d cycles before), no credit made in the %0d cycles before",
+                      case_label(), waiting.frame, edge_count - waiting.accept_edge, CREDIT_WINDOW));
+    end
+  endfunction
+
   function automatic string beat_difference(int frame, int variant, int beat);
     int record;
     int length;
@@ -691,10 +802,8 @@ module mannar_hrw_tb;
     string first_difference;
     logic [15:0] ctrl;
     if (!output_active) begin
-      while (accepted_queue.size() > 0 && !frame_sent(accepted_queue[0].frame)) begin
-        dropped_beats += beats_of(frame_length(accepted_queue[0].frame));
+      while (accepted_queue.size() > 0 && !frame_sent(accepted_queue[0].frame))
         void'(accepted_queue.pop_front());
-      end
       if (accepted_queue.size() == 0) begin
         error("output beat while no frame is expected");
         return;
@@ -747,25 +856,6 @@ module mannar_hrw_tb;
       output_candidates = matched;
     end
 
-    // the output may idle, within a group, for as many cycles as the dropped frames in it had beats
-    if (ctrl[CTRL_RATE]) begin
-      if (output_beat == 0 && ctrl[CTRL_GROUP_START]) begin
-        rate_last = -1;
-        rate_idle = 0;
-        rate_allowed = 0;
-      end else if (rate_last >= 0) begin
-        if (output_beat == 0)
-          rate_allowed += dropped_beats;
-        rate_idle += int'(edge_count - rate_last - 1);
-        if (edge_count != rate_last + 1 && rate_idle > rate_allowed)
-          error($sformatf("%sframe %0d, output beat %0d: %0d idle cycles on the output while frames were waiting, %s",
-                          rate_case == "" ? "" : {"rate case ", rate_case, ", "}, frame, output_beat, rate_idle,
-                          $sformatf("%0d dropped beats allowed", rate_allowed)));
-      end
-      rate_last = edge_count;
-    end
-    if (output_beat == 0)
-      dropped_beats = 0;
     if (ctrl[CTRL_FIGURE]) begin
       if (figure_first < 0) begin
         figure_first = edge_count;
@@ -1033,9 +1123,10 @@ module mannar_hrw_tb;
   endtask
 
   // start up
-  task automatic load_cases();
+  task automatic load_cases(input string name);
     string prefix;
-    prefix = {"tests/cases/", test_name, "."};
+    case_set = name;
+    prefix = {CASE_DIRECTORY, name, "."};
     $readmemh({prefix, "header.hex"}, header);
     frame_count = int'(header[0]);
     variant_count = int'(header[1]);
@@ -1109,8 +1200,11 @@ module mannar_hrw_tb;
   function automatic string rate_case_name(int word);
     string name;
     string form;
+    string kinds [5] = '{"", "W4 sequence", "W4 draw", "source gaps", "table accesses"};
     if (word == 0)
       return "";
+    if (word[15] && !word[7] && (word & 15) < 5)
+      return $sformatf("%s %0d", kinds[word & 15], (word >> 8 & 127) | (word >> 4 & 7) << 7);
     if ((word & 15) == 0)
       return $sformatf("mixed sequence %0d", word >> 8 & 15);
     name = counter_names[COUNT_FRAMES_OUT + (word & 15)];
@@ -1169,6 +1263,8 @@ module mannar_hrw_tb;
     table_commands = 0;
     rate_window = flags[SEGMENT_INPUT_RATE];
     rate_case = rate_case_name(segment_field(segment, 112, 16));
+    segment_now = segment;
+    start_rate_tally(sink_mode == SINK_ALWAYS);
 
     // the source goes back to the first frame until every pass has been sent
     repeat_first = first;
@@ -1193,22 +1289,55 @@ module mannar_hrw_tb;
     rate_window = 1'b0;
     if (flags[SEGMENT_DRAIN])
       wait_drained($sformatf("segment %0d", segment));
-    if (rate_case != "") begin
-      $display("rate case %s: %0d idle output cycles, %0d dropped beats allowed", rate_case, rate_idle, rate_allowed);
-      rate_cases++;
-      rate_cases_over += int'(rate_idle > rate_allowed);
-      rate_case = "";
+    if (rate_judged) begin
+      report_rate_tally();
+      if (rate_case != "") begin
+        rate_cases++;
+        rate_cases_missed += int'(rate_misses > 0);
+      end
     end
     cycles(idle);
+    rate_judged = 1'b0;
+    rate_case = "";
   endtask
 
   task automatic run_segments();
+    rate_cases = 0;
+    rate_cases_missed = 0;
     for (int s = 0; s < segment_count; s++)
       run_segment(s);
     if (rate_cases > 0)
-      $display("rate cases: %0d of %0d idled longer than their dropped beats", rate_cases_over, rate_cases);
+      $display("rate cases: %0d of %0d missed the rate rule", rate_cases_missed, rate_cases);
   endtask
 
+  function automatic string case_label();
+    string label;
+    label = $sformatf("%s segment %0d", case_set, segment_now);
+    return rate_case == "" ? label : {label, " (", rate_case, ")"};
+  endfunction
+
+  function automatic void start_rate_tally(bit judged);
+    rate_judged = judged;
+    idle_waiting = 0;
+    credits_used = 0;
+    beats_paid = 0;
+    rate_misses = 0;
+    credits_made = '{0, 0, 0, 0};
+  endfunction
+
+  function automatic void report_rate_tally();
+    int credits;
+    credits = credits_made[SLOT_GAP] + credits_made[SLOT_ACCESS_HOLD] + credits_made[SLOT_DROPPED]
+              + credits_made[SLOT_SHRINK];
+    $display("rate %s: %0d idle cycles while frames waited, %0d missed, %0d credits (%0d source gaps, %0d table holds, %0d dropped beats, %0d shrinking frames), %0d extra beats paid",
+             case_label(), idle_waiting, rate_misses, credits, credits_made[SLOT_GAP], credits_made[SLOT_ACCESS_HOLD],
+             credits_made[SLOT_DROPPED], credits_made[SLOT_SHRINK], beats_paid);
+    segments_judged++;
+    idle_total += idle_waiting;
+    credits_total += credits;
+    misses_total += rate_misses;
+  endfunction
+
   task automatic run_ops();
     int kind;
     int code;
@@ -2058,15 +2187,75 @@ module mannar_hrw_tb;
     final_checks(1'b0);
   endtask
 
-  // watchdog
+  // case sets: +test=A,B runs the cases of A, then those of B on the same block
+  string set_names [$];
+
+  function automatic void split_sets();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        set_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // The previous set has drained and its counters were read to zero, so the bookkeeping starts afresh.
+  task automatic next_cases(input string name);
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      expected_events[i] = 0;
+      counter_sum[i] = 0;
+    end
+    mtu_seen = 0;
+    source_seq = 0;
+    source_stop = 0;
+    source_mode = 0;
+    sink_mode = SINK_ALWAYS;
+    epoch_tracking = 1'b0;
+    epoch_accepts.delete();
+    epoch_responses.delete();
+    accepted_queue.delete();
+    load_cases(name);
+    reg_expect(REG_CONFIG, push_depth);
+    load_tables();
+    cycles(20);
+  endtask
+
+  task automatic run_set(input string name);
+    if (name == "workload") begin
+      run_workload();
+    end else if (name == "table" || name == "access") begin
+      run_with_ops();
+    end else if (name == "drops") begin
+      run_with_ops();
+      check_high_bits();
+    end else if (name == "registers") begin
+      run_registers();
+    end else if (name == "reset") begin
+      run_reset();
+    end else if (name == "reset_min") begin
+      run_reset_min();
+    end else if (name == "mix") begin
+      run_mix();
+    end else if (name == "idle" || name == "backpressure" || name == "growth" || name == "pairs" || name == "shrink"
+                 || name == "w4" || name == "gaps") begin
+      run_segments();
+      final_checks(1'b1);
+    end else begin
+      error($sformatf("no run named %s", name));
+    end
+  endtask
+
+  // watchdog, whose limit grows with the passes of every case set loaded so far
   initial begin
     longint limit;
     limit = 400000;
     void'($value$plusargs("watchdog_cycles=%d", limit));
     wait (cases_loaded);
-    limit += 2 * pass_beats;
-    repeat (limit) @(posedge core_clk);
-    error($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
+    while (edge_count < limit + 2 * pass_beats)
+      @(posedge core_clk);
+    error($sformatf("watchdog: run %s still going after %0d cycles", test_name, edge_count));
     finish_run();
   end
 
@@ -2080,35 +2269,19 @@ module mannar_hrw_tb;
       counter_sum[i] = 0;
       counter_last[i] = 0;
     end
-    load_cases();
+    split_sets();
+    load_cases(set_names[0]);
     power_up();
     check_identity();
-    if (test_name == "registers")
+    if (set_names[0] == "registers")
       check_reset_values();
     load_tables();
     cycles(20);
-    if (test_name == "workload") begin
-      run_workload();
-    end else if (test_name == "table") begin
-      epoch_tracking = 1'b1;
-      run_with_ops();
-    end else if (test_name == "drops") begin
-      run_with_ops();
-      check_high_bits();
-    end else if (test_name == "registers") begin
-      run_registers();
-    end else if (test_name == "reset") begin
-      run_reset();
-    end else if (test_name == "reset_min") begin
-      run_reset_min();
-    end else if (test_name == "mix") begin
-      run_mix();
-    end else if (test_name == "idle" || test_name == "backpressure" || test_name == "growth"
-                 || test_name == "pairs" || test_name == "shrink") begin
-      run_segments();
-      final_checks(1'b1);
-    end else begin
-      error($sformatf("no run named %s", test_name));
+    foreach (set_names[i]) begin
+      if (i > 0)
+        next_cases(set_names[i]);
+      epoch_tracking = variant_count > 1;
+      run_set(set_names[i]);
     end
     finish_run();
   end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c8b7eb4..8235dce 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -14,6 +14,14 @@ means that the model or the generator changed. The ``mix`` run is generated
 like the others but is not one of the sign-off runs, which hold twelve at
 most. ``make check-mix`` runs it instead.
 
+For release 1.1 the generator and the testbench are patched in a copy, and the
+patched generator writes its cases to ``build/eco/src/tests/cases``, where the
+1.1 testbench reads them. The runs of release 1.0 come out unchanged. Three
+runs are added: ``w4`` (the sequence of design review item W4 and draws
+around it), ``gaps`` (random gaps in the source) and ``access`` (table reads
+and writes during traffic). One simulation can run several case sets in a row
+(``+test=pairs,shrink``), each with its own table load.
+
 The sed and awk scripts and ``slvt_bad.v`` are written by hand. Each breaks a
 copy of the RTL, the netlist, the layout or a hand-off file so that one of the
 project's own checks can be seen to fail. The testbench reads ``CONFIG``
@@ -57,7 +65,10 @@ for ``DROP_L1_INVALID`` to 7 for ``DROP_PAYLOAD``.
 
 Frame control bits: latency checked (0), output rate checked (1), first frame
 of a pair (2), first frame of a rate group (3), counted in the workload figures
-(4), accepted within two cycles of being presented after idle (5).
+(4), accepted within two cycles of being presented after idle (5). Bits 1 and
+3 belong to the rate groups of release 1.0. The 1.1 testbench does not read
+them, since it judges every segment whose sink is always ready by the exact
+rate rule.
 
 Segment flags: wait for the output to drain (0), idle stretch with its start and
 end printed as figures (1), input stalls bounded by the table accesses (2).
@@ -75,8 +86,8 @@ frame for each drop cause. The dropped frames are at most 48 bytes long
 (64 - 4 x ``PUSH_DEPTH``), so that none is a debt at the input and the passes
 take one cycle a frame. Bit 16 of every counter must be set at the final read.
 
-A segment with a rate case holds one group of the rate check around dropped
-frames, and the testbench names the case when the check fails. The word gives
+A segment with a rate case is named by it in the testbench's rate lines and
+failures. In the drops run the word gives
 the drop cause as in the expectations (3:0), the form of the cause (5:4, for
 ``DROP_LIMIT`` more than three pops (0) or more pushes than ``PUSH_DEPTH`` (1),
 for ``DROP_UNDERFLOW`` a pop (0) or a swap (1) on an empty stack), whether the
@@ -84,7 +95,10 @@ dropped frames stand apart (6), the number of dropped frames (11:8) and the
 beats of each (15:12). A sweep case sets bit 7 and then gives the number of
 one-beat dropped frames (10:8), the growing frames ahead of them (13:11) and
 the full frames behind them in pairs (15:14). A word with cause 0 names a mixed
-sequence by its number (11:8).
+sequence by its number (11:8). The runs added in release 1.1 set bit 15 and
+clear bit 7, and give the kind of case (3:0) and its number (14:8, with bits
+9:7 of the number in 6:4). The kinds are the W4 sequence (1), a draw around it
+(2), source gaps (3) and table accesses (4).
 
 Operation kinds are table write (1), table read checked against the entry (2),
 read of all counters (3), and a spare entry that the register and reset runs
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index a15a30b..4962ee5 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -64,6 +64,7 @@ class Run:
         self.nh_small = []
         self.nh_large = []
         self.qos = []
+        self.same_lengths = False
 
     def load(self, table, index, value):
         self.tables.write(table, index, value)
@@ -258,6 +259,8 @@ class Run:
             expect_base = len(expect_lines)
             results = [model.rewrite(data, frame["tuser"], tables, self.push_depth) for tables in epochs]
             first = results[0]
+            if self.same_lengths and any(result.data is not None and len(result.data) != len(first.data) for result in results):
+                raise RuntimeError(f"{self.name}: frame {number} changes length between epochs")
             for result in results:
                 if (result.drop, result.mtu_exceeded, result.pass_through) != \
                         (first.drop, first.mtu_exceeded, first.pass_through):
@@ -1326,6 +1329,203 @@ def run_reset(run, frames):
     run.add_segment(0, frames, sink=SINK_RANDOM, param_b=64)
 
 
+# rate case words of the runs judged by the exact rate rule: kind (3:0), case number (14:8 and 6:4), bit 15
+RATE_W4_SEQUENCE = 1
+RATE_W4_DRAW = 2
+RATE_GAPS = 3
+RATE_ACCESS = 4
+
+
+def case_word(kind, number):
+    return 1 << 15 | kind | (number & 127) << 8 | (number >> 7 & 7) << 4
+
+
+def lead_in(run, count=16):
+    # One-beat frames that neither grow nor are debts at the input. They run for longer than a credit
+    # lives, so that the idle source cycles ahead of a segment cannot pay for its idle output cycles.
+    limit = 64 - 4 * run.push_depth
+    return [run.sample(lambda data, result: looked_up(data, result) and len(result.data) <= 64,
+                       short(run.rng, 20, limit)) for _ in range(count)]
+
+
+def full_frame(run, two_level):
+    return run.sample(sent_and(), 64, delta=0, l1=walks(run, 0, two_level=two_level), kind="mpls")
+
+
+def forty_bytes(run):
+    return run.sample(sent_and(), 40, delta=0, kind="mpls")
+
+
+def growing_frame(run, in_beats=1):
+    rng = run.rng
+    delta = rng.choice([d for d in run.l1_by_delta if d > 0])
+    base = 64 * (in_beats - 1)
+    return run.sample(sent_and(grows_past_beat), short(rng, base + 65 - delta, base + 64), delta=delta)
+
+
+def w4_sequence(run, two_level_pattern, delta=-4):
+    frames = [one_beat_growing(run), shrinking_past_beat(run, 2, delta), one_beat_growing(run)]
+    frames += [full_frame(run, two_level) for two_level in two_level_pattern]
+    frames.append(forty_bytes(run))
+    return frames
+
+
+def add_case(run, frames, word, source=SOURCE_ALWAYS, source_param=0):
+    first = len(run.frames)
+    for data, tuser, _ in frames:
+        run.add_frame(data, tuser, CTRL_LATENCY if source == SOURCE_ALWAYS else 0)
+    run.add_segment(first, len(frames), source=source, source_param=source_param, idle_after=10, rate_case=word)
+
+
+def run_w4(run):
+    rng = run.rng
+    run.build_tables()
+    shrink = sorted((d for d in run.l1_by_delta if d < 0), reverse=True)
+    number = 0
+
+    # the sequence of the design review, from idle and behind a lead-in, for each shrink and walk pattern
+    patterns = ((False, True, False, True, False), (True, True, True, True, True), (False, False, False, False, False),
+                (True, False, True, False, True))
+    for delta in shrink:
+        for pattern in patterns:
+            for lead in (False, True):
+                frames = (lead_in(run) if lead else []) + w4_sequence(run, pattern, delta)
+                add_case(run, frames, case_word(RATE_W4_SEQUENCE, number))
+                number += 1
+
+    # Draws around it: growing frames ahead and behind, every kind of shrinking frame, one- and two-level
+    # walks. Two frames in three carry a second shrinking frame, since on the RTL of release 1.0 an idle
+    # cycle was seen mostly where two extra beats leave in cycles that shrinking frames free.
+    number = 0
+    for draw in range(56):
+        frames = lead_in(run)
+        frames += [growing_frame(run, rng.choice((1, 2))) for _ in range(rng.randrange(1, 5))]
+        for _ in range(1 if draw % 3 == 0 else 2):
+            frames.append(shrinking_past_beat(run, rng.choice((2, 2, 3, 4)), rng.choice(shrink)))
+        frames += [growing_frame(run) for _ in range(rng.randrange(3))]
+        frames += [full_frame(run, rng.random() < 0.5) for _ in range(rng.randrange(4, 7))]
+        frames.append(forty_bytes(run) if rng.random() < 0.7 else run.sample(looked_up, short(rng, 14, 200)))
+        frames += [growing_frame(run, rng.choice((1, 1, 2))) for _ in range(rng.randrange(3))]
+        add_case(run, frames, case_word(RATE_W4_DRAW, number))
+        number += 1
+
+
+def traffic_mix(run, count, drops=True):
+    # growing, shrinking, full, long, dropped and passed-through frames in random order
+    rng = run.rng
+    shrink = [d for d in run.l1_by_delta if d < 0]
+    frames = []
+    for _ in range(count):
+        kind = rng.choices(("grow", "grow2", "shrink_past", "shrink_in", "full", "long", "short", "drop", "pass"),
+                           (20, 6, 10, 6, 16, 8, 18, 8 if drops else 0, 4))[0]
+        if kind == "grow":
+            frames.append(growing_frame(run))
+        elif kind == "grow2":
+            frames.append(growing_frame(run, rng.choice((2, 3))))
+        elif kind == "shrink_past":
+            frames.append(shrinking_past_beat(run, rng.choice((2, 2, 3, 5)), rng.choice(shrink)))
+        elif kind == "shrink_in":
+            frames.append(shrinking_in_beat(run, rng.randrange(2, 6)))
+        elif kind == "full":
+            frames.append(full_frame(run, rng.random() < 0.5))
+        elif kind == "long":
+            frames.append(run.sample(sent_and(), short(rng, 200, 700)))
+        elif kind == "short":
+            frames.append(run.sample(looked_up, short(rng, 14, 64)))
+        elif kind == "drop":
+            cause = rng.choice(("DROP_TTL", "DROP_PAYLOAD", "DROP_UNDERFLOW"))
+            frames.append(dropped_frame(run, cause, short(rng, 41, 64) if rng.random() < 0.7 else short(rng, 65, 128)))
+        else:
+            frames.append(run.sample(sent_and(lambda data, result: result.pass_through), short(rng, 14, 200),
+                                     kind="other"))
+    return frames
+
+
+def run_gaps(run):
+    rng = run.rng
+    run.build_tables()
+    number = 0
+    for source_param in (8, 24, 48, 96, 160, 24, 64, 128):
+        frames = traffic_mix(run, 70)
+        add_case(run, frames, case_word(RATE_GAPS, number), source=SOURCE_RANDOM, source_param=source_param)
+        number += 1
+    for source_param in (16, 64):
+        for delta in (-4, -8, -12):
+            frames = []
+            for _ in range(4):
+                frames += w4_sequence(run, [rng.random() < 0.5 for _ in range(5)], delta)
+            add_case(run, frames, case_word(RATE_GAPS, number), source=SOURCE_RANDOM, source_param=source_param)
+            number += 1
+
+
+def add_spare_write(run, trigger, table, index):
+    value = run.rng.getrandbits(model.TABLE_WIDTH[table])
+    trial = run.latest().copy()
+    trial.write(table, index, value)
+    run.ops.append({"kind": OP_WRITE, "table": table, "index": index, "data": value, "trigger": trigger,
+                    "old": run.latest().read(table, index)})
+    run.current = trial
+
+
+def run_access(run):
+    rng = run.rng
+    run.build_tables()
+    number = 0
+    plan = []
+    for segment in range(12):
+        first = len(run.frames)
+        if segment % 3 == 2:
+            frames = []
+            while len(frames) < 60:
+                frames += w4_sequence(run, [rng.random() < 0.5 for _ in range(5)], rng.choice((-4, -8, -12)))
+                frames += [growing_frame(run) for _ in range(rng.randrange(5))]
+        else:
+            frames = traffic_mix(run, 70)
+        gaps = segment % 4 == 3
+        add_case(run, frames, case_word(RATE_ACCESS, number), source=SOURCE_RANDOM if gaps else SOURCE_ALWAYS,
+                 source_param=32 if gaps else 0)
+        plan.append((first, len(frames)))
+        number += 1
+
+    # entries that no frame uses, and entries that frames use, rewritten with the same walk
+    used = {}
+    for frame in run.frames:
+        tuser = frame["tuser"]
+        entry = model.Entry.decode(run.tables.read(model.TABLE_L1, tuser & 0x1FF))
+        used.setdefault(model.TABLE_L1, set()).add(tuser & 0x1FF)
+        if entry.valid and entry.l2_valid:
+            used.setdefault(model.TABLE_L2, set()).add(entry.l2_pointer)
+        used.setdefault(model.TABLE_NH, set()).add(tuser >> 9 & 0x1FF)
+        used.setdefault(model.TABLE_TC, set()).add(tuser >> 18 & 0x3F)
+        used.setdefault(model.TABLE_PIPE, set()).add(tuser >> 18 & 0x3F)
+    candidates = [(table, index) for table, indices in sorted(used.items()) for index in sorted(indices)]
+    unused = []
+    for table in (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE):
+        indices = [index for index in range(model.TABLE_ENTRIES[table]) if index not in used.get(table, set())]
+        for index in rng.sample(indices, 4):
+            run.load(table, index, rng.getrandbits(model.TABLE_WIDTH[table]))
+            unused.append((table, index))
+
+    # one access about every 24 frames, writes of used and unused entries, reads and counter reads
+    kinds = ("write_unused", "read", "write_used", "read", "counters", "read")
+    step = 0
+    for first, count in plan:
+        for trigger in range(first + 3 + step % 5, first + count - 6, 24):
+            kind = kinds[step % len(kinds)]
+            if kind == "write_unused":
+                add_spare_write(run, trigger, *rng.choice(unused))
+            elif kind == "write_used":
+                add_table_write(run, trigger, candidates)
+            elif kind == "read":
+                table, index = rng.choice(candidates + unused)
+                run.ops.append({"kind": OP_READ, "table": table, "index": index, "trigger": trigger,
+                                "data": run.latest().read(table, index)})
+            else:
+                run.ops.append({"kind": OP_COUNTERS, "trigger": trigger})
+            step += 1
+    run.same_lengths = True
+
+
 RUNS = {
     "workload": (101, run_workload),
     "idle": (102, run_idle),
@@ -1339,6 +1539,9 @@ RUNS = {
     "reset_min": (110, lambda run: run_reset(run, 120)),
     "shrink": (111, run_shrink),
     "mix": (112, run_mix),
+    "w4": (113, run_w4),
+    "gaps": (114, run_gaps),
+    "access": (115, run_access),
 }
 
 
