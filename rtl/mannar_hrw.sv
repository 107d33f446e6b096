module mannar_hrw #(
  parameter int PUSH_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic         core_rst_n_q;
  logic         reset;
  logic         advance;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_debt;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic [31:0]  beat_user;

  logic         table_req;
  logic         table_write;
  logic [2:0]   table_select;
  logic [8:0]   table_index;
  logic [63:0]  table_wdata;
  logic         table_done;
  logic [63:0]  table_rdata;
  logic         table_waiting;
  logic         slot_1;
  logic         slot_2;

  logic         l1_access;
  logic         l1_write;
  logic [8:0]   l1_index;
  logic [63:0]  l1_wdata;
  logic [63:0]  l1_rdata;
  logic         l2_access;
  logic         l2_write;
  logic [8:0]   l2_index;
  logic [63:0]  l2_wdata;
  logic [63:0]  l2_rdata;
  logic         nh_access;
  logic         nh_write;
  logic [8:0]   nh_index;
  logic [31:0]  nh_wdata;
  logic [31:0]  nh_rdata;
  logic         tc_access;
  logic         pipe_access;
  logic         maps_write;
  logic [5:0]   maps_index;
  logic [27:0]  maps_wdata;
  logic [27:0]  tc_rdata;
  logic [27:0]  pipe_rdata;

  logic         l1_valid_3;
  logic         l2_used_3;
  logic         l2_valid_3;
  logic [1:0]   l1_pop_3;
  logic [1:0]   l1_op_3;
  logic         l1_pipe_3;
  logic [19:0]  l1_label_a_3;
  logic [19:0]  l1_label_b_3;
  logic [1:0]   l2_pop_3;
  logic [1:0]   l2_op_3;
  logic         l2_pipe_3;
  logic [19:0]  l2_label_a_3;
  logic [19:0]  l2_label_b_3;
  logic [2:0]   pops_3;
  logic [2:0]   pushes_3;
  logic [13:0]  mtu_3;
  logic [4:0]   nh_mode_3;
  logic [23:0]  tc_map_3;
  logic [10:0]  pipe_map_3;

  logic         passed_1;
  logic         passed_2;
  logic [3:0]   growth_limit_1;
  logic [3:0]   growth_2;
  logic         short_3;
  logic         labelled_3;
  logic         other_3;
  logic [127:0] labels_3;
  logic [4:0]   exists_3;
  logic [3:0]   label_in_frame_3;
  logic [3:0]   payload_in_frame_3;
  logic [3:0]   version4_3;
  logic [3:0]   version6_3;
  logic [7:0]   ttl_3;
  logic [7:0]   new_ttl_3;
  logic [2:0]   tc_3;
  logic [63:0]  checksum_3;

  logic [63:0]  stage1_keep;
  logic [111:96] stage1_type;
  logic [303:112] stage2_head;
  logic [5:1]   stage_valid;
  logic [5:1]   stage_debt;
  logic [5:3]   stage_none;
  logic         stage4_first;
  logic         stage4_last;
  logic [3:0]   stage4_keep_high;
  logic [2:0]   stage4_keep_low;
  logic [303:96] stage4_head;
  logic [31:9]  stage4_user;
  logic [303:96] patched_head;

  logic         in_first;
  logic         in_last;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_drop;
  logic [2:0]   in_consume;
  logic [2:0]   in_insert;
  logic [127:0] in_labels;
  logic [31:0]  in_user;
  logic [13:0]  in_mtu;

  logic         stage6_wait;
  logic         stage6_none;
  logic         stage6_two;
  logic         main_valid;
  logic         main_last;
  logic [511:0] main_data;
  logic [63:0]  main_keep;
  logic [31:0]  main_user;
  logic         extra_valid;
  logic [127:0] extra_data;
  logic [15:0]  extra_keep;
  logic         extra_over;
  logic [3:0]   fifo_count;
  logic         mtu_event;
  logic         frame_out_event;

  logic         debt_exact;
  logic         lose_exact;
  logic         drop_ahead;
  logic         drop_3;
  logic         frame_in_event;
  logic [6:0]   drop_event;
  logic         pass_through_event;
  logic         keep_ip_header;

  logic         reg_request;
  logic         reg_write;
  logic [9:0]   reg_address;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic         reg_busy;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         reg_decode_error;

  logic [5:1]   stage_load;
  logic [5:1]   stage_enable;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage3_clk;
  logic         stage4_clk;
  logic         stage5_clk;

  // core reset
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  assign reset = ~core_rst_n_q;

  // stage loads
  // Stage k takes the content of stage k-1 when its own content moves on or
  // when it is empty, so the stages behind an empty slot close it up while
  // the stages ahead are held.
  assign stage_load[5] = (advance & ~stage6_wait) | ~stage_valid[5];
  assign stage_load[4] = stage_load[5] | ~stage_valid[4];
  assign stage_load[3] = stage_load[4] | ~stage_valid[3];
  assign stage_load[2] = stage_load[3] | ~(stage_valid[2] | slot_2);
  assign stage_load[1] = stage_load[2] | ~(stage_valid[1] | slot_1);

  // root gates of stages 1 to 5
  // A stage is clocked at a loading edge only when it or the stage before
  // it holds a beat or a table slot, and always during reset.
  assign stage_enable[1] = reset | (stage_load[1] & (beat_valid | table_waiting | stage_valid[1] | slot_1));
  assign stage_enable[2] = reset | (stage_load[2] & (stage_valid[1] | slot_1 | stage_valid[2] | slot_2));
  assign stage_enable[3] = reset | (stage_load[3] & (stage_valid[2] | slot_2 | stage_valid[3]));
  assign stage_enable[4] = reset | (stage_load[4] & (stage_valid[3] | stage_valid[4]));
  assign stage_enable[5] = reset | (stage_load[5] & (stage_valid[4] | stage_valid[5]));

  hrw_clock_gate u_gate_stage1 (
    .clk       (core_clk),
    .enable    (stage_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  hrw_clock_gate u_gate_stage2 (
    .clk       (core_clk),
    .enable    (stage_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  hrw_clock_gate u_gate_stage3 (
    .clk       (core_clk),
    .enable    (stage_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  hrw_clock_gate u_gate_stage4 (
    .clk       (core_clk),
    .enable    (stage_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  hrw_clock_gate u_gate_stage5 (
    .clk       (core_clk),
    .enable    (stage_enable[5]),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  // stage 0
  hrw_input #(
    .PUSH_DEPTH (PUSH_DEPTH)
  ) u_input (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .reset_port     (~core_rst_n),
    .advance        (advance),
    .stage1_load    (stage_load[1]),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .table_waiting  (table_waiting),
    .fifo_count     (fifo_count),
    .main_valid     (main_valid),
    .extra_valid    (extra_valid),
    .stage6_none    (stage6_none),
    .stage6_two     (stage6_two),
    .stage_valid    (stage_valid),
    .stage_none     (stage_none),
    .stage_debt     (stage_debt),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_debt      (beat_debt),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_user      (beat_user),
    .frame_in_event (frame_in_event)
  );

  // stages 1 to 3
  hrw_walker u_walker (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .stage_load    (stage_load[3:1]),
    .stage1_clk    (stage1_clk),
    .stage2_clk    (stage2_clk),
    .stage3_clk    (stage3_clk),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_user     (beat_user[23:0]),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_select  (table_select),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .table_waiting (table_waiting),
    .slot_1        (slot_1),
    .slot_2        (slot_2),
    .l1_access     (l1_access),
    .l1_write      (l1_write),
    .l1_index      (l1_index),
    .l1_wdata      (l1_wdata),
    .l1_rdata      (l1_rdata),
    .l2_access     (l2_access),
    .l2_write      (l2_write),
    .l2_index      (l2_index),
    .l2_wdata      (l2_wdata),
    .l2_rdata      (l2_rdata),
    .nh_access     (nh_access),
    .nh_write      (nh_write),
    .nh_index      (nh_index),
    .nh_wdata      (nh_wdata),
    .nh_rdata      (nh_rdata),
    .tc_access     (tc_access),
    .pipe_access   (pipe_access),
    .maps_write    (maps_write),
    .maps_index    (maps_index),
    .maps_wdata    (maps_wdata),
    .tc_rdata      (tc_rdata),
    .pipe_rdata    (pipe_rdata),
    .growth_limit_1 (growth_limit_1),
    .growth_2      (growth_2),
    .l1_valid_3    (l1_valid_3),
    .l2_used_3     (l2_used_3),
    .l2_valid_3    (l2_valid_3),
    .l1_pop_3      (l1_pop_3),
    .l1_op_3       (l1_op_3),
    .l1_pipe_3     (l1_pipe_3),
    .l1_label_a_3  (l1_label_a_3),
    .l1_label_b_3  (l1_label_b_3),
    .l2_pop_3      (l2_pop_3),
    .l2_op_3       (l2_op_3),
    .l2_pipe_3     (l2_pipe_3),
    .l2_label_a_3  (l2_label_a_3),
    .l2_label_b_3  (l2_label_b_3),
    .pops_3        (pops_3),
    .pushes_3      (pushes_3),
    .mtu_3         (mtu_3),
    .nh_mode_3     (nh_mode_3),
    .tc_map_3      (tc_map_3),
    .pipe_map_3    (pipe_map_3)
  );

  hrw_parser u_parser (
    .stage2_clk         (stage2_clk),
    .stage3_clk         (stage3_clk),
    .stage1_keep        (stage1_keep),
    .stage1_type        (stage1_type),
    .stage2_head        (stage2_head),
    .passed_1           (passed_1),
    .passed_2           (passed_2),
    .short_3            (short_3),
    .labelled_3         (labelled_3),
    .other_3            (other_3),
    .labels_3           (labels_3),
    .exists_3           (exists_3),
    .label_in_frame_3   (label_in_frame_3),
    .payload_in_frame_3 (payload_in_frame_3),
    .version4_3         (version4_3),
    .version6_3         (version6_3),
    .ttl_3              (ttl_3),
    .new_ttl_3          (new_ttl_3),
    .tc_3               (tc_3),
    .checksum_3         (checksum_3)
  );

  // stages 4 and 5
  hrw_label_builder #(
    .PUSH_DEPTH (PUSH_DEPTH)
  ) u_builder (
    .clk                (core_clk),
    .reset              (reset),
    .advance            (advance),
    .keep_ip_header     (keep_ip_header),
    .stage4_clk         (stage4_clk),
    .stage5_clk         (stage5_clk),
    .short_3            (short_3),
    .labelled_3         (labelled_3),
    .other_3            (other_3),
    .labels_3           (labels_3),
    .exists_3           (exists_3),
    .label_in_frame_3   (label_in_frame_3),
    .payload_in_frame_3 (payload_in_frame_3),
    .version4_3         (version4_3),
    .version6_3         (version6_3),
    .ttl_3              (ttl_3),
    .new_ttl_3          (new_ttl_3),
    .tc_3               (tc_3),
    .checksum_3         (checksum_3),
    .l1_valid_3         (l1_valid_3),
    .l2_used_3          (l2_used_3),
    .l2_valid_3         (l2_valid_3),
    .l1_pop_3           (l1_pop_3),
    .l1_op_3            (l1_op_3),
    .l1_pipe_3          (l1_pipe_3),
    .l1_label_a_3       (l1_label_a_3),
    .l1_label_b_3       (l1_label_b_3),
    .l2_pop_3           (l2_pop_3),
    .l2_op_3            (l2_op_3),
    .l2_pipe_3          (l2_pipe_3),
    .l2_label_a_3       (l2_label_a_3),
    .l2_label_b_3       (l2_label_b_3),
    .pops_3             (pops_3),
    .pushes_3           (pushes_3),
    .mtu_3              (mtu_3),
    .nh_mode_3          (nh_mode_3),
    .tc_map_3           (tc_map_3),
    .pipe_map_3         (pipe_map_3),
    .stage4_valid       (stage_valid[4]),
    .stage4_first       (stage4_first),
    .stage4_last        (stage4_last),
    .stage4_keep_high   (stage4_keep_high),
    .stage4_keep_low    (stage4_keep_low),
    .stage4_head        (stage4_head),
    .stage4_user        (stage4_user),
    .patched_head       (patched_head),
    .stage5_valid       (stage_valid[5]),
    .stage5_first       (in_first),
    .in_drop            (in_drop),
    .in_consume         (in_consume),
    .in_insert          (in_insert),
    .in_labels          (in_labels),
    .in_user            (in_user),
    .in_mtu             (in_mtu),
    .debt_exact         (debt_exact),
    .lose_exact         (lose_exact),
    .drop_ahead         (drop_ahead),
    .drop_3             (drop_3),
    .drop_event         (drop_event),
    .pass_through_event (pass_through_event)
  );

  hrw_delay_line u_delay (
    .reset        (reset),
    .stage1_clk   (stage1_clk),
    .stage2_clk   (stage2_clk),
    .stage3_clk   (stage3_clk),
    .stage4_clk   (stage4_clk),
    .stage5_clk   (stage5_clk),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_debt    (beat_debt),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_user    (beat_user[31:9]),
    .patched_head (patched_head),
    .growth_limit_1 (growth_limit_1),
    .passed_1     (passed_1),
    .growth_2     (growth_2),
    .passed_2     (passed_2),
    .debt_exact   (debt_exact),
    .lose_exact   (lose_exact),
    .drop_ahead   (drop_ahead),
    .drop_3       (drop_3),
    .stage_valid  (stage_valid),
    .stage_debt   (stage_debt),
    .stage_none   (stage_none),
    .stage1_keep  (stage1_keep),
    .stage1_type  (stage1_type),
    .stage2_head  (stage2_head),
    .stage4_first (stage4_first),
    .stage4_last  (stage4_last),
    .stage4_keep_high (stage4_keep_high),
    .stage4_keep_low (stage4_keep_low),
    .stage4_head  (stage4_head),
    .stage4_user  (stage4_user),
    .stage5_first (in_first),
    .stage5_last  (in_last),
    .stage5_data  (in_data),
    .stage5_keep  (in_keep)
  );

  // stages 6 to 8
  hrw_shift #(
    .PUSH_DEPTH (PUSH_DEPTH)
  ) u_shift (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .advance     (advance),
    .in_valid    (stage_valid[5]),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_drop     (in_drop),
    .in_consume  (in_consume),
    .in_insert   (in_insert),
    .in_labels   (in_labels),
    .in_user     (in_user),
    .in_mtu      (in_mtu),
    .stage6_wait (stage6_wait),
    .stage6_none (stage6_none),
    .stage6_two  (stage6_two),
    .main_valid  (main_valid),
    .main_last   (main_last),
    .main_data   (main_data),
    .main_keep   (main_keep),
    .main_user   (main_user),
    .extra_valid (extra_valid),
    .extra_data  (extra_data),
    .extra_keep  (extra_keep),
    .extra_over  (extra_over)
  );

  hrw_output u_output (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .main_valid      (main_valid),
    .main_last       (main_last),
    .main_data       (main_data),
    .main_keep       (main_keep),
    .main_user       (main_user),
    .extra_valid     (extra_valid),
    .extra_data      (extra_data),
    .extra_keep      (extra_keep),
    .extra_over      (extra_over),
    .advance         (advance),
    .fifo_count      (fifo_count),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .frame_out_event (frame_out_event),
    .mtu_event       (mtu_event)
  );

  // tables
  hrw_mem_l1 u_mem_l1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .access  (l1_access),
    .write   (l1_write),
    .index   (l1_index),
    .wdata   (l1_wdata),
    .rdata   (l1_rdata)
  );

  hrw_mem_l2 u_mem_l2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .access  (l2_access),
    .write   (l2_write),
    .index   (l2_index),
    .wdata   (l2_wdata),
    .rdata   (l2_rdata)
  );

  hrw_mem_nh u_mem_nh (
    .clk     (core_clk),
    .scan_en (scan_en),
    .access  (nh_access),
    .write   (nh_write),
    .index   (nh_index),
    .wdata   (nh_wdata),
    .rdata   (nh_rdata)
  );

  hrw_mem_maps u_mem_maps (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .tc_access   (tc_access),
    .pipe_access (pipe_access),
    .write       (maps_write),
    .index       (maps_index),
    .wdata       (maps_wdata),
    .tc_rdata    (tc_rdata),
    .pipe_rdata  (pipe_rdata)
  );

  // register port
  hrw_axil u_axil (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_busy       (reg_busy),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_decode_error (reg_decode_error)
  );

  hrw_regs #(
    .PUSH_DEPTH (PUSH_DEPTH)
  ) u_regs (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_busy           (reg_busy),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .reg_decode_error   (reg_decode_error),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .frame_in_event     (frame_in_event),
    .drop_event         (drop_event),
    .pass_through_event (pass_through_event),
    .frame_out_event    (frame_out_event),
    .mtu_event          (mtu_event),
    .keep_ip_header     (keep_ip_header)
  );

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
