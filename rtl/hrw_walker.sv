module hrw_walker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic [3:1]  stage_load,
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic        stage3_clk,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [23:0] beat_user,

  input  logic        table_req,
  input  logic        table_write,
  input  logic [2:0]  table_select,
  input  logic [8:0]  table_index,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,
  output logic        table_waiting,
  output logic        slot_1,
  output logic        slot_2,

  output logic        l1_access,
  output logic        l1_write,
  output logic [8:0]  l1_index,
  output logic [63:0] l1_wdata,
  input  logic [63:0] l1_rdata,
  output logic        l2_access,
  output logic        l2_write,
  output logic [8:0]  l2_index,
  output logic [63:0] l2_wdata,
  input  logic [63:0] l2_rdata,
  output logic        nh_access,
  output logic        nh_write,
  output logic [8:0]  nh_index,
  output logic [31:0] nh_wdata,
  input  logic [31:0] nh_rdata,
  output logic        tc_access,
  output logic        pipe_access,
  output logic        maps_write,
  output logic [5:0]  maps_index,
  output logic [27:0] maps_wdata,
  input  logic [27:0] tc_rdata,
  input  logic [27:0] pipe_rdata,

  output logic [3:0]  growth_limit_1,
  output logic [3:0]  growth_2,
  output logic        l1_valid_3,
  output logic        l2_used_3,
  output logic        l2_valid_3,
  output logic [1:0]  l1_pop_3,
  output logic [1:0]  l1_op_3,
  output logic        l1_pipe_3,
  output logic [19:0] l1_label_a_3,
  output logic [19:0] l1_label_b_3,
  output logic [1:0]  l2_pop_3,
  output logic [1:0]  l2_op_3,
  output logic        l2_pipe_3,
  output logic [19:0] l2_label_a_3,
  output logic [19:0] l2_label_b_3,
  output logic [2:0]  pops_3,
  output logic [2:0]  pushes_3,
  output logic [13:0] mtu_3,
  output logic [4:0]  nh_mode_3,
  output logic [23:0] tc_map_3,
  output logic [10:0] pipe_map_3
);

  localparam logic [2:0] TableL1 = 3'd0;
  localparam logic [2:0] TableL2 = 3'd1;
  localparam logic [2:0] TableNextHop = 3'd2;
  localparam logic [2:0] TableTc = 3'd3;
  localparam logic [2:0] TablePipe = 3'd4;

  logic        frame_in;
  logic        launch;
  logic        busy_q;
  logic        done_q;
  logic        capture;
  logic        table_clk;
  logic [63:0] capture_data;

  logic        frame_1;
  logic        slot_1_q;

  logic        slot_2_q;
  logic        l1_valid_2;
  logic        l2_used_2;
  logic [1:0]  l1_pop_2;
  logic [1:0]  l1_op_2;
  logic        l1_pipe_2;
  logic [19:0] l1_label_a_2;
  logic [19:0] l1_label_b_2;
  logic [13:0] mtu_2;
  logic [4:0]  nh_mode_2;
  logic [23:0] tc_map_2;
  logic [10:0] pipe_map_2;

  logic [2:0]  l1_rdata_pushes;
  logic [1:0]  l2_pop;
  logic [1:0]  l2_op;
  logic [2:0]  l1_pushes;
  logic [2:0]  l2_pushes;
  logic [2:0]  pops_2;
  logic [2:0]  pushes_2;

  // table slot
  // A table access waits for an edge at which stage 1 loads and no first
  // beat enters it, then uses each macro at the stage where a frame would.
  // A macro read at the edge where stage k loads is taken at the next edge
  // where stage k+1 loads, and stage k cannot load again before then.
  assign frame_in = beat_valid & beat_first;
  assign table_waiting = table_req & ~busy_q;
  assign launch = stage_load[1] & table_waiting & ~frame_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      busy_q <= launch | (busy_q & ~done_q);
      done_q <= capture;
    end
  end

  assign capture = (stage_load[2] & slot_1_q & (table_select != TableL2))
                 | (stage_load[3] & slot_2_q);

  always_comb begin
    case (table_select)
      TableL1: capture_data = l1_rdata;
      TableL2: capture_data = l2_rdata;
      TableNextHop: capture_data = {32'd0, nh_rdata};
      TableTc: capture_data = {36'd0, tc_rdata};
      default: capture_data = {36'd0, pipe_rdata};
    endcase
  end

  hrw_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_rdata <= capture_data;
  end

  assign table_done = done_q;
  assign slot_1 = slot_1_q;
  assign slot_2 = slot_2_q;

  // stage 1 accesses
  assign l1_access = stage_load[1] & (frame_in | (launch & (table_select == TableL1)));
  assign l1_write = table_write & ~frame_in;
  assign l1_index = frame_in ? beat_user[8:0] : table_index;
  assign l1_wdata = table_wdata;

  assign nh_access = stage_load[1] & (frame_in | (launch & (table_select == TableNextHop)));
  assign nh_write = table_write & ~frame_in;
  assign nh_index = frame_in ? beat_user[17:9] : table_index;
  assign nh_wdata = table_wdata[31:0];

  assign tc_access = stage_load[1] & (frame_in | (launch & (table_select == TableTc)));
  assign pipe_access = stage_load[1] & (frame_in | (launch & (table_select == TablePipe)));
  assign maps_write = table_write & ~frame_in;
  assign maps_index = frame_in ? beat_user[23:18] : table_index[5:0];
  assign maps_wdata = table_wdata[27:0];

  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      frame_1 <= 1'b0;
      slot_1_q <= 1'b0;
    end else begin
      frame_1 <= frame_in;
      slot_1_q <= launch;
    end
  end

  // stage 2 access, addressed from the level-1 read data
  // This is the tightest path of the lookup: level-1 macro output, bank
  // select, then the level-2 address pins and gate enables. Keep it shallow.
  assign l2_access = stage_load[2] & ((frame_1 & l1_rdata[63] & l1_rdata[62]) | (slot_1_q & (table_select == TableL2)));
  assign l2_write = table_write & slot_1_q;
  assign l2_index = slot_1_q ? table_index : l1_rdata[61:53];
  assign l2_wdata = table_wdata;

  // most a frame can grow, known before its level-2 entry is read
  assign l1_rdata_pushes = {1'b0, l1_rdata[50] & l1_rdata[49], l1_rdata[50] & ~l1_rdata[49]};
  assign growth_limit_1 = ~l1_rdata[63] ? 4'd0
                        : {1'b0, l1_rdata_pushes} - {2'b00, l1_rdata[52:51]} + (l1_rdata[62] ? 4'd2 : 4'd0);

  // Only a level-2 access goes on to stage 2. The slot of any other access
  // leaves stage 1 finished, and it must not stand there as a slot that a
  // later command's capture would take for its own.
  always_ff @(posedge stage2_clk) begin
    if (reset)
      slot_2_q <= 1'b0;
    else
      slot_2_q <= slot_1_q & (table_select == TableL2);
  end

  always_ff @(posedge stage2_clk) begin
    l1_valid_2 <= l1_rdata[63];
    l2_used_2 <= l1_rdata[63] & l1_rdata[62];
    l1_pop_2 <= l1_rdata[52:51];
    l1_op_2 <= l1_rdata[50:49];
    l1_pipe_2 <= l1_rdata[48];
    l1_label_a_2 <= l1_rdata[39:20];
    l1_label_b_2 <= l1_rdata[19:0];
    mtu_2 <= nh_rdata[13:0];
    nh_mode_2 <= nh_rdata[18:14];
    tc_map_2 <= tc_rdata[23:0];
    pipe_map_2 <= pipe_rdata[10:0];
  end

  // stage 3, growth of the frame
  assign l2_pop = l2_rdata[52:51];
  assign l2_op = l2_rdata[50:49];
  assign l1_pushes = {1'b0, l1_op_2[1] & l1_op_2[0], l1_op_2[1] & ~l1_op_2[0]};
  assign l2_pushes = {1'b0, l2_op[1] & l2_op[0], l2_op[1] & ~l2_op[0]};

  assign pops_2 = {1'b0, l1_pop_2} + (l2_used_2 ? {1'b0, l2_pop} : 3'd0);
  assign pushes_2 = l1_pushes + (l2_used_2 ? l2_pushes : 3'd0);
  assign growth_2 = {1'b0, pushes_2} - {1'b0, pops_2};

  always_ff @(posedge stage3_clk) begin
    l1_valid_3 <= l1_valid_2;
    l2_used_3 <= l2_used_2;
    l2_valid_3 <= l2_rdata[63];
    l1_pop_3 <= l1_pop_2;
    l1_op_3 <= l1_op_2;
    l1_pipe_3 <= l1_pipe_2;
    l1_label_a_3 <= l1_label_a_2;
    l1_label_b_3 <= l1_label_b_2;
    l2_pop_3 <= l2_pop;
    l2_op_3 <= l2_op;
    l2_pipe_3 <= l2_rdata[48];
    l2_label_a_3 <= l2_rdata[39:20];
    l2_label_b_3 <= l2_rdata[19:0];
    pops_3 <= pops_2;
    pushes_3 <= pushes_2;
    mtu_3 <= mtu_2;
    nh_mode_3 <= nh_mode_2;
    tc_map_3 <= tc_map_2;
    pipe_map_3 <= pipe_map_2;
  end

endmodule
