--- a/tb/mannar_hrw_tb.sv
+++ b/tb/mannar_hrw_tb.sv
@@ -29,6 +29,7 @@
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CONFIG = 12'h004;
+  localparam logic [11:0] REG_CONTROL = 12'h008;
   localparam logic [11:0] REG_TABLE_INDEX = 12'h010;
   localparam logic [11:0] REG_TABLE_DATA_LO = 12'h014;
   localparam logic [11:0] REG_TABLE_DATA_HI = 12'h018;
@@ -49,6 +50,7 @@
   localparam int SEGMENT_IDLE_FIGURE = 1;
   localparam int SEGMENT_INPUT_RATE = 2;
   localparam int SEGMENT_CORE_RESET = 3;
+  localparam int SEGMENT_AFTER_OPS = 4;
 
   localparam int SOURCE_RANDOM = 1;
   localparam int SOURCE_LONG_GAPS = 2;
@@ -61,11 +63,14 @@
   localparam int OP_READ = 2;
   localparam int OP_COUNTERS = 3;
   localparam int OP_SPARE = 4;
+  localparam int OP_CONTROL = 5;
+  localparam int OP_CONTROL_RESET = 6;
 
   localparam int ACCESS_TABLE_WRITE = 0;
   localparam int ACCESS_TABLE_READ = 1;
   localparam int ACCESS_INDEX_WRITE = 2;
   localparam int ACCESS_INDEX_READ = 3;
+  localparam int ACCESS_CONTROL_WRITE = 4;
 
   localparam int RESET_CORE = 0;
   localparam int RESET_AXIL = 1;
@@ -190,7 +195,7 @@
   );
 
   // cases
-  localparam string CASE_DIRECTORY = "tests/cases/";
+  localparam string CASE_DIRECTORY = "build/eco2/src/tests/cases/";
   string test_name = "workload";
   string case_set = "";
   int seed = 1;
@@ -257,6 +262,7 @@
   int repeat_end = 0;
   int repeats_left = 0;
   bit ops_running = 1'b0;
+  int ops_done = 0;
   int pending_sent = 0;
   bit rate_window = 1'b0;
   int input_stalls = 0;
@@ -326,6 +332,8 @@
   bit epoch_open = 1'b0;
   longint epoch_accepts [$];
   longint epoch_responses [$];
+  int epoch_bound = 0;
+  int epoch_free = 0;
 
   // register port monitor
   bit axil_checks = 1'b0;
@@ -349,6 +357,9 @@
   int spare_next = 0;
   logic [31:0] index_value = 0;
   int outcomes [6] = '{0, 0, 0, 0, 0, 0};
+  int control_outcomes [6] = '{0, 0, 0, 0, 0, 0};
+  string outcome_names [6] = '{"answered before the reset", "answered SLVERR", "accepted after the reset",
+                               "dropped by the port reset", "not answered", "accepted during the core reset"};
 
   // case fields
   function automatic int frame_length(int frame);
@@ -778,8 +789,13 @@
            && s_axil_awaddr[11:2] == REG_TABLE_COMMAND[11:2] && s_axil_wstrb[0] && s_axil_wdata[6:4] <= 4;
   endfunction
 
+  function automatic bit control_write_accepted();
+    return s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1
+           && s_axil_awaddr[11:2] == REG_CONTROL[11:2];
+  endfunction
+
   function automatic void track_epochs();
-    if (table_command_accepted() && s_axil_wdata[0]) begin
+    if (table_command_accepted() && s_axil_wdata[0] || control_write_accepted()) begin
       epoch_accepts.push_back(edge_count);
       epoch_open = 1'b1;
     end else if (s_axil_bvalid === 1'b1 && s_axil_bready && epoch_open) begin
@@ -905,6 +921,12 @@
       after_reset_watch = 1'b0;
       after_reset_bad = 1'b0;
       output_candidates = candidates_of(output_frame);
+      if (epoch_tracking) begin
+        if ($countones(output_candidates) == 1)
+          epoch_bound++;
+        else
+          epoch_free++;
+      end
       frame = output_frame.frame;
       ctrl = frame_ctrl(frame);
       latency = int'(edge_count - output_frame.accept_edge);
@@ -1354,6 +1376,9 @@
     // passes wait for the last operation, because a counter read among them would clear the counters
     if (passes > 1)
       wait (!ops_running);
+    if (flags[SEGMENT_AFTER_OPS])
+      while (ops_done < ops_due(first))
+        cycles(1);
 
     source_mode = segment_field(segment, 32, 4);
     source_param = segment_field(segment, 80, 8);
@@ -1447,6 +1472,18 @@
     misses_total += rate_misses;
   endfunction
 
+  function automatic int ops_due(int first);
+    int count;
+    int trigger;
+    count = 0;
+    for (int k = 0; k < op_count; k++) begin
+      trigger = int'(op_mem[k][35:20]);
+      if (trigger != 16'hFFFF && trigger <= first)
+        count++;
+    end
+    return count;
+  endfunction
+
   task automatic run_ops();
     int kind;
     int code;
@@ -1454,6 +1491,7 @@
     int trigger;
     int waited;
     ops_running = 1'b1;
+    ops_done = 0;
     for (int k = 0; k < op_count; k++) begin
       kind = int'(op_mem[k][3:0]);
       code = int'(op_mem[k][7:4]);
@@ -1468,8 +1506,14 @@
         OP_WRITE: table_write(code, index, op_mem[k][127:64]);
         OP_READ: table_expect(code, index, op_mem[k][127:64]);
         OP_COUNTERS: read_counters();
+        OP_CONTROL: begin
+          reg_write(REG_CONTROL, op_mem[k][95:64], OKAY, 4'(code));
+          reg_expect(REG_CONTROL, op_mem[k][159:128]);
+        end
+        OP_CONTROL_RESET: control_reset(code, index[0], op_mem[k][95:64], op_mem[k][159:128]);
         default: ;
       endcase
+      ops_done++;
     end
     ops_running = 1'b0;
   endtask
@@ -1543,6 +1587,7 @@
   task automatic check_reset_values();
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_CONFIG, push_depth);
+    reg_expect(REG_CONTROL, 0);
     reg_expect(REG_TABLE_INDEX, 0);
     reg_expect(REG_TABLE_DATA_LO, 0);
     reg_expect(REG_TABLE_DATA_HI, 0);
@@ -1559,6 +1604,7 @@
     int index;
     logic [31:0] low;
     logic [31:0] high;
+    access_t first;
     where = $sformatf("registers after reset variant %0d", variant);
 
     source_stop = source_seq + frame_count;
@@ -1581,6 +1627,7 @@
       error($sformatf("%s: no spare entry outside the level-1 table", where));
     low = 32'hC3A5_5A3C ^ 32'(variant);
     high = 32'h1E2D_3C4B ^ 32'(variant << 8);
+    reg_write(REG_CONTROL, 1);
     reg_write(REG_TABLE_INDEX, index);
     reg_write(REG_TABLE_COMMAND, code << 4);
     reg_write(REG_TABLE_DATA_LO, low);
@@ -1594,6 +1641,15 @@
     both_release = -1;
     hold_resets(variant, RESET_CYCLES);
 
+    // CONTROL in the first cycle after the reset: cleared by core_rst_n, kept by axil_rst_n
+    axil_read(REG_CONTROL, first);
+    if (!first.responded || first.resp !== OKAY || first.data !== 32'(variant == RESET_AXIL))
+      error($sformatf("%s: CONTROL read in the first cycle after the reset answered %b with %h, expected %h", where,
+                      first.resp, first.data, 32'(variant == RESET_AXIL)));
+    if (first.accept_edge > both_release + READY_LIMIT)
+      error($sformatf("%s: CONTROL read in the first cycle after the reset accepted %0d cycles after it", where,
+                      (first.accept_edge - both_release) / 2));
+
     if (variant == RESET_AXIL) begin
       reg_expect(REG_ID, ID_VALUE);
       reg_expect(REG_CONFIG, push_depth);
@@ -1602,11 +1658,42 @@
       reg_expect(REG_TABLE_DATA_HI, high);
       reg_expect(REG_TABLE_COMMAND, code << 4);
       check_counters(where);
+      reg_write(REG_CONTROL, 0);
     end else begin
       check_reset_values();
     end
   endtask
 
+  // bit 0 alone is stored, under wstrb[0], at every byte address of the word and at no other word
+  task automatic control_register();
+    reg_expect(REG_CONTROL, 0);
+    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(REG_CONTROL, 1);
+    reg_write(REG_CONTROL, 32'h0000_0000, OKAY, 4'b1110);
+    reg_expect(REG_CONTROL, 1);
+    reg_write(REG_CONTROL, 32'hFFFF_FFFE, OKAY, 4'b0001);
+    reg_expect(REG_CONTROL, 0);
+    reg_write(REG_CONTROL, 32'hFFFF_FFFF, OKAY, 4'b1110);
+    reg_expect(REG_CONTROL, 0);
+    reg_write(REG_CONTROL, 32'h0000_0001, OKAY, 4'b0001);
+    for (int a = 0; a < 4; a++)
+      reg_expect(REG_CONTROL + 12'(a), 1);
+    reg_write(REG_CONTROL + 12'h3, 0, OKAY, 4'b0000);
+    reg_expect(REG_CONTROL, 1);
+
+    // the words around it and its aliases in the other address bits
+    reg_write(REG_CONFIG, 0);
+    reg_write(12'h00C, 0, DECERR);
+    reg_write(12'h808, 0, DECERR);
+    reg_write(12'h108, 0);
+    reg_expect(REG_CONTROL, 1);
+    reg_expect(12'h00C, 0, DECERR);
+    reg_expect(12'h808, 0, DECERR);
+    reg_expect(REG_CONFIG, push_depth);
+    reg_write(REG_CONTROL + 12'h2, 32'h8000_0000);
+    reg_expect(REG_CONTROL, 0);
+  endtask
+
   // register map
   task automatic run_registers();
     access_t write_result;
@@ -1616,7 +1703,7 @@
     int code;
     int index;
     logic [63:0] value;
-    logic [11:0] holes [8] = '{12'h008, 12'h00C, 12'h020, 12'h0FC, 12'h12C, 12'h130, 12'h800, 12'hFFC};
+    logic [11:0] holes [8] = '{12'h024, 12'h00C, 12'h020, 12'h0FC, 12'h12C, 12'h130, 12'h800, 12'hFFC};
 
     for (int a = 0; a < 4; a++)
       reg_expect(REG_ID + 12'(a), ID_VALUE);
@@ -1633,6 +1720,7 @@
     reg_write(REG_COUNTERS + 12'h28, 32'h55);
     reg_expect(REG_COUNTERS, 0);
     reg_expect(REG_COUNTERS + 12'h28, 0);
+    control_register();
 
     // byte strobes and unused bits
     reg_write(REG_TABLE_INDEX, 32'hFFFF_FFFF);
@@ -1847,6 +1935,7 @@
     logic [63:0] entry;
     logic [31:0] index_before;
     logic [31:0] index_new;
+    logic [31:0] control;
     bit core_hit;
     string where;
 
@@ -1882,6 +1971,8 @@
     end else if (access == ACCESS_TABLE_READ) begin
       reg_write(REG_TABLE_INDEX, index);
       index_value = index;
+    end else if (access == ACCESS_CONTROL_WRITE) begin
+      reg_write(REG_CONTROL, 0);
     end
     index_before = index_value;
 
@@ -1894,6 +1985,7 @@
           ACCESS_TABLE_WRITE: axil_write(REG_TABLE_COMMAND, code << 4 | 1, 4'hF, interrupted);
           ACCESS_TABLE_READ: axil_write(REG_TABLE_COMMAND, code << 4, 4'hF, interrupted);
           ACCESS_INDEX_WRITE: axil_write(REG_TABLE_INDEX, index_new, 4'hF, interrupted);
+          ACCESS_CONTROL_WRITE: axil_write(REG_CONTROL, 1, 4'hF, interrupted);
           default: axil_read(REG_TABLE_INDEX, interrupted);
         endcase
       end
@@ -1906,7 +1998,8 @@
           sink_mode = SINK_RANDOM;
           source_stop = source_seq + 4;
         end else begin
-          source_stop = source_seq + 1;
+          // no frame behind a CONTROL write, whose bit may be either value until it is read
+          source_stop = source_seq + (access == ACCESS_CONTROL_WRITE ? 0 : 1);
         end
         // the first cycle after the resets end
         if (access == ACCESS_INDEX_READ) begin
@@ -1927,6 +2020,8 @@
     // the interrupted access
     outcome = access_outcome(interrupted);
     outcomes[outcome]++;
+    if (access == ACCESS_CONTROL_WRITE)
+      control_outcomes[outcome]++;
     case (outcome)
       OUTCOME_LOST: error($sformatf("%s: no response", where));
       OUTCOME_DURING: error($sformatf("%s: accepted at edge %0d during the core reset", where, interrupted.accept_edge));
@@ -2004,6 +2099,18 @@
     end else if (access == ACCESS_TABLE_READ) begin
       table_expect(code, index, spare_value[spare]);
     end
+
+    // CONTROL: a write cut short by the core reset has no effect after it, one dropped by the port reset may
+    if (access == ACCESS_CONTROL_WRITE) begin
+      reg_read(REG_CONTROL, control);
+      if (outcome == OUTCOME_DROPPED) begin
+        if (control !== 0 && control !== 1)
+          error($sformatf("%s: CONTROL reads %h", where, control));
+      end else if (control !== 32'(outcome == OUTCOME_AFTER || !core_hit && outcome == OUTCOME_BEFORE)) begin
+        error($sformatf("%s: CONTROL reads %h after a write of 1 %s", where, control, outcome_names[outcome]));
+      end
+      reg_write(REG_CONTROL, 0);
+    end
     reg_read(REG_TABLE_INDEX, index_value);
   endtask
 
@@ -2234,6 +2341,10 @@
   task automatic report_outcomes();
     $display("accesses met by a reset: %0d answered before it, %0d answered SLVERR, %0d accepted after it, %0d dropped",
              outcomes[OUTCOME_BEFORE], outcomes[OUTCOME_SLVERR], outcomes[OUTCOME_AFTER], outcomes[OUTCOME_DROPPED]);
+    if (control_outcomes.sum() > 0)
+      $display("CONTROL writes among them: %0d answered before it, %0d answered SLVERR, %0d accepted after it, %0d dropped",
+               control_outcomes[OUTCOME_BEFORE], control_outcomes[OUTCOME_SLVERR], control_outcomes[OUTCOME_AFTER],
+               control_outcomes[OUTCOME_DROPPED]);
   endtask
 
   task automatic run_reset();
@@ -2360,7 +2471,7 @@
     $display("table write takes %0d core cycles from command to response", span - 3);
 
     number = 0;
-    for (int access = 0; access < 4; access++) begin
+    for (int access = 0; access <= ACCESS_CONTROL_WRITE; access++) begin
       for (int variant = 0; variant < 5; variant++) begin
         for (int delay = 0; delay <= span; delay++) begin
           reset_case(variant, -1, access, delay, RESET_CYCLES, 0);
@@ -2374,6 +2485,51 @@
     final_checks(1'b0);
   endtask
 
+  // A reset ends an epoch of CONTROL as a write does. The frames behind it use the value that the reset
+  // leaves, or that the access in the first cycle after it writes.
+  task automatic control_reset(input int variant, input bit write_first, input logic [31:0] data,
+                               input logic [31:0] expected);
+    access_t after;
+    string where;
+    where = $sformatf("CONTROL at reset variant %0d", variant);
+    wait_drained(where);
+    check_counters(where);
+    core_reset_first = -1;
+    axil_reset_first = -1;
+    both_release = -1;
+    hold_resets(variant, RESET_CYCLES);
+    epoch_accepts.push_back(edge_count);
+    epoch_responses.push_back(edge_count);
+
+    if (write_first)
+      axil_write(REG_CONTROL, data, 4'hF, after);
+    else
+      axil_read(REG_CONTROL, after);
+    if (!after.responded || after.resp !== OKAY)
+      error($sformatf("%s: %s in the first cycle after the reset answered %b", where, write_first ? "write" : "read",
+                      after.resp));
+    if (after.accept_edge > both_release + READY_LIMIT)
+      error($sformatf("%s: access in the first cycle after the reset accepted %0d cycles after it", where,
+                      (after.accept_edge - both_release) / 2));
+    if (!write_first && after.data !== expected)
+      error($sformatf("%s: CONTROL read %h in the first cycle after the reset, expected %h", where, after.data,
+                      expected));
+    reg_expect(REG_CONTROL, expected);
+  endtask
+
+  task automatic run_control();
+    reg_expect(REG_CONTROL, 0);
+    epoch_bound = 0;
+    epoch_free = 0;
+    fork
+      run_segments();
+      run_ops();
+    join
+    final_checks(1'b0);
+    $display("KEEP_IP_HEADER: %0d frames out bound to one value, %0d free between a CONTROL write and its response",
+             epoch_bound, epoch_free);
+  endtask
+
   // case sets: +test=A,B runs the cases of A, then those of B on the same block
   string set_names [$];
 
@@ -2423,6 +2579,8 @@
       run_reset();
     end else if (name == "reset_min") begin
       run_reset_min();
+    end else if (name == "control") begin
+      run_control();
     end else if (name == "mix") begin
       run_mix();
     end else if (name == "idle" || name == "backpressure" || name == "growth" || name == "pairs" || name == "shrink"
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -22,6 +22,13 @@
 simulation can run several case sets in a row (``+test=pairs,shrink``), each
 with its own table load.
 
+Release 2.4 adds the ``control`` case set for the ``CONTROL`` register and
+its bit ``KEEP_IP_HEADER``, which the testbench runs after the registers run
+in the same simulation (``+test=registers,control``). The cases of every other
+run come out of the generator unchanged. Its frames are expected for each
+value of the bit, and every write of ``CONTROL`` and every reset in its
+operations starts a new epoch, as a table write does.
+
 The registers run ends with one frame of each of the seven drop causes, in a
 segment of its own without a rate case. The walks for an invalid level-1
 entry, an invalid level-2 entry and four pops are loaded at free indices.
@@ -75,9 +82,10 @@
                     entry (127:64), previous entry (191:128)
 ==========  ======  ==========================================================================
 
-A frame has one expectation for each table content that it may meet. Only the
-table run has more than one, one for each table write in its operations, since
-a frame near a write may use the old or the new entry.
+A frame has one expectation for each table content and value of
+``KEEP_IP_HEADER`` that it may meet. The table, access and control runs have
+more than one, one for each epoch of their operations, since a frame near a
+write may use the old or the new entry or bit.
 
 The drop cause is the position of the counter among the drop counters, from 1
 for ``DROP_L1_INVALID`` to 7 for ``DROP_PAYLOAD``.
@@ -91,7 +99,8 @@
 
 Segment flags: wait for the output to drain (0), idle stretch with its start and
 end printed as figures (1), input stalls bounded by the table accesses (2),
-core reset while lag is stored (3).
+core reset while lag is stored (3), first frame held until every operation
+that its frame number starts has finished (4).
 Source modes are always valid (0), random bubbles (1) and long gaps (2). In
 the long-gap mode, half the beats after a first beat are preceded by a gap of
 four times the source parameter plus 0 to 63 cycles, and a frame's first beat
@@ -133,5 +142,12 @@
 (10). The reset run adds lag at a core reset (11).
 
 Operation kinds are table write (1), table read checked against the entry (2),
-read of all counters (3), and a spare entry that the register and reset runs
-write and read (4).
+read of all counters (3), a spare entry that the register and reset runs
+write and read (4), a write of ``CONTROL`` (5) and a reset met by ``CONTROL``
+(6). A write of ``CONTROL`` gives the strobes in the table code field, the
+data in bits 95:64 and the value that ``CONTROL`` must read after it in bits
+159:128. A reset gives its variant in the table code field (the core reset
+alone (0), the port reset alone (1), both together (2), the core reset first
+(3), the port reset first (4)), a write in the first cycle after it (bit 8, else
+a read), the data of that write and the value that ``CONTROL`` must read after
+both.
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -24,6 +24,7 @@
 SEGMENT_IDLE_FIGURE = 1 << 1
 SEGMENT_INPUT_RATE = 1 << 2
 SEGMENT_CORE_RESET = 1 << 3
+SEGMENT_AFTER_OPS = 1 << 4
 
 SOURCE_ALWAYS = 0
 SOURCE_RANDOM = 1
@@ -33,13 +34,17 @@
 SINK_WINDOW = 2
 
 RESET_CORE = 0
+RESET_AXIL = 1
 RESET_BOTH = 2
 RESET_CORE_FIRST = 3
+RESET_AXIL_FIRST = 4
 
 OP_WRITE = 1
 OP_READ = 2
 OP_COUNTERS = 3
 OP_SPARE = 4
+OP_CONTROL = 5
+OP_CONTROL_RESET = 6
 NO_TRIGGER = 0xFFFF
 
 OTHER_ETHERTYPES = (0x0806, 0x88CC, 0x8848, 0x86DC, 0x0801, 0x9000, 0x8100)
@@ -239,14 +244,18 @@
         raise RuntimeError(f"{self.name}: no frame found after {tries} tries")
 
     # output
+    # an epoch for every table write and for every change of KEEP_IP_HEADER that an operation makes
     def variants(self):
-        epochs = [self.tables]
+        epochs = [(self.tables, False)]
         tables = self.tables
+        keep = False
         for op in self.ops:
             if op["kind"] == OP_WRITE:
                 tables = tables.copy()
                 tables.write(op["table"], op["index"], op["data"])
-                epochs.append(tables)
+                epochs.append((tables, keep))
+            for keep in op.get("keeps", ()):
+                epochs.append((tables, keep))
         return epochs
 
     def write(self, directory):
@@ -269,7 +278,7 @@
                 chunk += bytes(self.rng.getrandbits(8) for _ in range(64 - len(chunk)))
                 in_lines.append(f"{int.from_bytes(chunk, 'little'):0128x}")
             expect_base = len(expect_lines)
-            results = [model.rewrite(data, frame["tuser"], tables, self.push_depth) for tables in epochs]
+            results = [model.rewrite(data, frame["tuser"], tables, self.push_depth, keep) for tables, keep in epochs]
             first = results[0]
             if self.same_lengths and any(result.data is not None and len(result.data) != len(first.data) for result in results):
                 raise RuntimeError(f"{self.name}: frame {number} changes length between epochs")
@@ -1759,6 +1768,148 @@
                             rate_case=case_word(RATE_LAG_RESET, number), reset=(before, length, variant))
 
 
+def popped_frame(run, version, pipe, length):
+    tag = f"pop_last_v{version}_{'pipe' if pipe else 'uniform'}"
+    return run.sample(sent_and(lambda data, result: tag in result.tags), length, kind="mpls", payload=f"v{version}")
+
+
+def payload_offset(data, result):
+    # after the last pop the output is the addresses, the ethertype and the input from the payload on
+    return len(data) - len(result.data) + 14
+
+
+def cut_in_header(run, version, pipe):
+    # ends inside the 20 header bytes that the rewrite reads, so it is dropped with the bit at 1 too
+    data, tuser, result = popped_frame(run, version, pipe, short(run.rng, 60, 160))
+    cut = data[:payload_offset(data, result) + run.rng.randrange(20)]
+    for keep in (False, True):
+        if model.rewrite(cut, tuser, run.tables, run.push_depth, keep).drop != "DROP_TRUNCATED":
+            raise RuntimeError(f"{run.name}: a frame cut inside its IP header is not dropped")
+    return cut, tuser, model.rewrite(cut, tuser, run.tables, run.push_depth)
+
+
+def cut_after_20(run, version):
+    # an IPv6 header, or IPv4 options, cut after the 20 bytes read: the frame is sent
+    rng = run.rng
+    while True:
+        data, tuser, result = popped_frame(run, version, False, short(rng, 100, 160))
+        header = payload_offset(data, result)
+        if version == 6:
+            cut = data[:header + rng.randrange(20, 40)]
+        elif data[header] & 0xF > 5:
+            cut = data[:header + rng.randrange(20, 4 * (data[header] & 0xF))]
+        else:
+            continue
+        result = model.rewrite(cut, tuser, run.tables, run.push_depth)
+        if result.sent:
+            return cut, tuser, result
+
+
+def popped_length(rng):
+    return lambda: rng.choice((rng.randrange(38, 65), rng.randrange(65, 201), 64 * rng.randrange(1, 4)))
+
+
+def keep_mix(run):
+    # both TTL modes over IPv4 and IPv6, headers cut inside and after what the rewrite reads, other
+    # drops, and frames that pop nothing
+    rng = run.rng
+    frames = []
+    for version in (4, 6):
+        for pipe in (False, True):
+            frames += [popped_frame(run, version, pipe, popped_length(rng)) for _ in range(6)]
+            frames += [cut_in_header(run, version, pipe) for _ in range(3)]
+        frames += [cut_after_20(run, version) for _ in range(2)]
+    for cause in ("DROP_TTL", "DROP_PAYLOAD"):
+        frames += [dropped_frame(run, cause, short(rng, 41, 120)) for _ in range(2)]
+    frames += traffic_mix(run, 24)
+    rng.shuffle(frames)
+    return frames
+
+
+def toggle_mix(run, count):
+    # mostly one-beat frames whose header the bit decides, so that every frame near a write shows its value
+    rng = run.rng
+    frames = []
+    for _ in range(count):
+        draw = rng.random()
+        if draw < 0.75:
+            frames.append(popped_frame(run, rng.choice((4, 6)), False, short(rng, 40, 64)))
+        elif draw < 0.85:
+            frames.append(popped_frame(run, rng.choice((4, 6)), True, short(rng, 40, 130)))
+        else:
+            frames += traffic_mix(run, 1)
+    return frames
+
+
+def add_control_segment(run, frames, after_ops=True, **options):
+    first = len(run.frames)
+    for data, tuser, _ in frames:
+        run.add_frame(data, tuser)
+    flags = SEGMENT_DRAIN | (SEGMENT_AFTER_OPS if after_ops else 0)
+    run.add_segment(first, len(frames), flags=flags, **options)
+    return first
+
+
+class Control:
+    def __init__(self, run):
+        self.run = run
+        self.value = 0
+
+    def write(self, trigger, data, strobe=0xF):
+        if strobe & 1:
+            self.value = data & 1
+        self.run.ops.append({"kind": OP_CONTROL, "table": strobe, "trigger": trigger, "data": data,
+                             "old": self.value, "keeps": [bool(self.value)]})
+
+    # the reset, then a read of CONTROL or a write of data in the first cycle after it
+    def reset(self, trigger, variant, data=None):
+        if variant != RESET_AXIL:
+            self.value = 0
+        keeps = [bool(self.value)]
+        if data is not None:
+            self.value = data & 1
+            keeps.append(bool(self.value))
+        self.run.ops.append({"kind": OP_CONTROL_RESET, "table": variant, "index": int(data is not None),
+                             "trigger": trigger, "data": data or 0, "old": self.value, "keeps": keeps})
+
+
+def run_control(run):
+    rng = run.rng
+    run.build_tables()
+    control = Control(run)
+
+    # the bit at 0 and at 1 with the source always valid and the sink always ready, then at 1 and at 0
+    # under gaps and stalls; the strobes leave the bit as it is in the second write
+    add_control_segment(run, keep_mix(run), after_ops=False)
+    control.write(len(run.frames), 0x0000_0001)
+    add_control_segment(run, keep_mix(run))
+    control.write(len(run.frames), 0xFFFF_FFFE, 0xE)
+    add_control_segment(run, keep_mix(run), source=SOURCE_RANDOM, source_param=48, sink=SINK_RANDOM, param_b=96)
+    control.write(len(run.frames), 0xFFFF_FFFE, 0x1)
+    add_control_segment(run, keep_mix(run), source=SOURCE_RANDOM, source_param=48, sink=SINK_RANDOM, param_b=96)
+
+    # writes in traffic, one every 30 frames, judged by the ordering rule
+    writes = ((0xFFFF_FFFF, 0xF), (0x0000_0000, 0xF), (0x0000_0001, 0x1), (0xFFFF_FFFE, 0xE),
+              (0x5A5A_5A5A, 0x1), (0xA5A5_A5A5, 0xF), (0x0000_0000, 0x1), (0x0000_0001, 0xF))
+    first = add_control_segment(run, toggle_mix(run, 270), after_ops=False)
+    for number, (data, strobe) in enumerate(writes):
+        control.write(first + 20 + 30 * number, data, strobe)
+    writes = ((0x0000_0000, 0xF), (0x0000_0001, 0xF), (0x0000_0000, 0x3), (0x0000_0001, 0x1))
+    first = add_control_segment(run, toggle_mix(run, 160), after_ops=False, source=SOURCE_RANDOM, source_param=40,
+                                sink=SINK_RANDOM, param_b=80)
+    for number, (data, strobe) in enumerate(writes):
+        control.write(first + 20 + 35 * number, data, strobe)
+
+    # each reset alone and both, at the minimum length, with an access in the first cycle after it
+    resets = ((RESET_CORE, None), (RESET_AXIL, None), (RESET_BOTH, 1), (RESET_CORE_FIRST, None),
+              (RESET_AXIL_FIRST, 1), (RESET_AXIL, 0))
+    for variant, data in resets:
+        if control.value == 0:
+            control.write(len(run.frames), 0x0000_0001)
+        control.reset(len(run.frames), variant, data)
+        add_control_segment(run, toggle_mix(run, 12), idle_after=10)
+    control.write(len(run.frames), 0x0000_0000)
+
 RUNS = {
     "workload": (101, run_workload),
     "idle": (102, run_idle),
@@ -1775,6 +1926,7 @@
     "w4": (113, run_w4),
     "gaps": (114, run_gaps),
     "access": (115, run_access),
+    "control": (116, run_control),
 }
 
 
