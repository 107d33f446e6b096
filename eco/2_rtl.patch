diff --git a/rtl/hrw_label_builder.sv b/rtl/hrw_label_builder.sv
index c7178e8..ede11f7 100644
--- a/rtl/hrw_label_builder.sv
+++ b/rtl/hrw_label_builder.sv
@@ -4,6 +4,7 @@ module hrw_label_builder #(
   input  logic          clk,
   input  logic          reset,
   input  logic          advance,
+  input  logic          keep_ip_header,
   input  logic          stage4_clk,
   input  logic          stage5_clk,
 
@@ -260,7 +261,9 @@ module hrw_label_builder #(
       cause[CausePayload] = 1'b1;
   end
 
-  assign uniform_last = ~(l2_used_3 ? l2_pipe_3 : l1_pipe_3);
+  // KEEP_IP_HEADER is taken with the frame's first beat into stage 4, the
+  // only beat whose header update is used, so a frame sees one value of it.
+  assign uniform_last = ~(l2_used_3 ? l2_pipe_3 : l1_pipe_3) & ~keep_ip_header;
 
   assign drop_3 = |cause;
 
diff --git a/rtl/hrw_regs.sv b/rtl/hrw_regs.sv
index 37ed16a..3454613 100644
--- a/rtl/hrw_regs.sv
+++ b/rtl/hrw_regs.sv
@@ -28,13 +28,16 @@ module hrw_regs #(
   input  logic [6:0]  drop_event,
   input  logic        pass_through_event,
   input  logic        frame_out_event,
-  input  logic        mtu_event
+  input  logic        mtu_event,
+
+  output logic        keep_ip_header
 );
 
   localparam int COUNTERS = 11;
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
+  localparam logic [9:0] ADDRESS_CONTROL = 10'h002;
   localparam logic [9:0] ADDRESS_TABLE_INDEX = 10'h004;
   localparam logic [9:0] ADDRESS_TABLE_DATA_LO = 10'h005;
   localparam logic [9:0] ADDRESS_TABLE_DATA_HI = 10'h006;
@@ -63,6 +66,7 @@ module hrw_regs #(
   // address decode
   logic                hit_id;
   logic                hit_config;
+  logic                hit_control;
   logic                hit_index;
   logic                hit_data_lo;
   logic                hit_data_hi;
@@ -72,6 +76,7 @@ module hrw_regs #(
 
   assign hit_id = reg_address == ADDRESS_ID;
   assign hit_config = reg_address == ADDRESS_CONFIG;
+  assign hit_control = reg_address == ADDRESS_CONTROL;
   assign hit_index = reg_address == ADDRESS_TABLE_INDEX;
   assign hit_data_lo = reg_address == ADDRESS_TABLE_DATA_LO;
   assign hit_data_hi = reg_address == ADDRESS_TABLE_DATA_HI;
@@ -81,7 +86,7 @@ module hrw_regs #(
     assign hit_count[i] = reg_address == ADDRESS_COUNTERS + 10'(i);
   end
 
-  assign mapped = hit_id | hit_config | hit_index | hit_data_lo | hit_data_hi | hit_command | (|hit_count);
+  assign mapped = hit_id | hit_config | hit_control | hit_index | hit_data_lo | hit_data_hi | hit_command | (|hit_count);
 
   // table command
   logic command_strobe;
@@ -141,6 +146,21 @@ module hrw_regs #(
   assign reg_error = error_q;
   assign reg_decode_error = decode_error_q;
 
+  // control register
+  // It sits on the ungated clock, since a metal revision can only place it
+  // on a spare flop of the core_clk tree.
+  logic control_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      control_q <= 1'b0;
+    end else if (write_take & hit_control & reg_wstrb[0]) begin
+      control_q <= reg_wdata[0];
+    end
+  end
+
+  assign keep_ip_header = control_q;
+
   // table index
   logic       index_enable;
   logic       index_clk;
@@ -331,6 +351,9 @@ module hrw_regs #(
     if (hit_config) begin
       read_value = 32'(PUSH_DEPTH);
     end
+    if (hit_control) begin
+      read_value = {31'd0, control_q};
+    end
     if (hit_index) begin
       read_value = {23'd0, index_q};
     end
diff --git a/rtl/mannar_hrw.sv b/rtl/mannar_hrw.sv
index 111499c..c5b4c54 100644
--- a/rtl/mannar_hrw.sv
+++ b/rtl/mannar_hrw.sv
@@ -177,6 +177,7 @@ module mannar_hrw #(
   logic         frame_in_event;
   logic [6:0]   drop_event;
   logic         pass_through_event;
+  logic         keep_ip_header;
 
   logic         reg_request;
   logic         reg_write;
@@ -390,6 +391,7 @@ module mannar_hrw #(
     .clk                (core_clk),
     .reset              (reset),
     .advance            (advance),
+    .keep_ip_header     (keep_ip_header),
     .stage4_clk         (stage4_clk),
     .stage5_clk         (stage5_clk),
     .short_3            (short_3),
@@ -651,7 +653,8 @@ module mannar_hrw #(
     .drop_event         (drop_event),
     .pass_through_event (pass_through_event),
     .frame_out_event    (frame_out_event),
-    .mtu_event          (mtu_event)
+    .mtu_event          (mtu_event),
+    .keep_ip_header     (keep_ip_header)
   );
 
   // scan chains are stitched by the flow
