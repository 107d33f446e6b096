`timescale 1ns/1ps

module mannar_hrw_tb;

  localparam int FRAMES_MAX = 4096;
  localparam int VARIANTS_MAX = 32768;
  localparam int IN_BEATS_MAX = 8192;
  localparam int OUT_BEATS_MAX = 16384;
  localparam int LOADS_MAX = 1024;
  localparam int SEGMENTS_MAX = 512;
  localparam int OPS_MAX = 1024;
  localparam int COUNTER_COUNT = 11;
  localparam int COUNT_FRAMES_IN = 0;
  localparam int COUNT_FRAMES_OUT = 1;
  localparam int COUNT_MTU_EXCEEDED = 9;
  localparam int COUNT_PASS_THROUGH = 10;
  localparam int CAUSE_LIMIT = 3;
  localparam int CAUSE_UNDERFLOW = 5;

  localparam int LATENCY_LIMIT = 14;
  localparam int WAIT_AGE = 9;
  localparam int CREDIT_WINDOW = 14;
  localparam int RESET_CYCLES = 16;
  localparam int LAG_AT_RESET = 4;
  localparam int READY_LIMIT = 8;
  localparam int SETTLE_CYCLES = 64;
  localparam int WAIT_LIMIT = 20000;
  localparam int ERRORS_SHOWN = 12;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h010;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h014;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h018;
  localparam logic [11:0] REG_TABLE_COMMAND = 12'h01C;
  localparam logic [11:0] REG_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D48_5257;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int CTRL_PAIR = 2;
  localparam int CTRL_GROUP_START = 3;
  localparam int CTRL_FIGURE = 4;
  localparam int CTRL_WAKE = 5;

  localparam int SEGMENT_DRAIN = 0;
  localparam int SEGMENT_IDLE_FIGURE = 1;
  localparam int SEGMENT_INPUT_RATE = 2;
  localparam int SEGMENT_CORE_RESET = 3;
  localparam int SEGMENT_AFTER_OPS = 4;

  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_LONG_GAPS = 2;
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_WINDOW = 2;
  localparam int SINK_STOP_MID_FRAME = 3;
  localparam int SINK_BURSTS = 4;
  localparam int SINK_HELD = 5;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_COUNTERS = 3;
  localparam int OP_SPARE = 4;
  localparam int OP_CONTROL = 5;
  localparam int OP_CONTROL_RESET = 6;
  localparam int OP_HELD_FIRST = 7;
  localparam int OP_HELD_NEXT = 8;
  localparam int OP_TABLE_RESET = 9;

  localparam int ACROSS_WRITE = 0;
  localparam int ACROSS_READ = 1;
  localparam int ACROSS_READ_FIRST = 2;
  localparam int DURING_RESET = 255;

  localparam int ACCESS_TABLE_WRITE = 0;
  localparam int ACCESS_TABLE_READ = 1;
  localparam int ACCESS_INDEX_WRITE = 2;
  localparam int ACCESS_INDEX_READ = 3;
  localparam int ACCESS_CONTROL_WRITE = 4;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXIL = 1;
  localparam int RESET_BOTH = 2;
  localparam int RESET_CORE_FIRST = 3;
  localparam int RESET_AXIL_FIRST = 4;

  localparam int CUT_INPUT = 0;
  localparam int CUT_OUTPUT = 1;
  localparam int CUT_BOTH = 2;

  localparam int OUTCOME_BEFORE = 0;
  localparam int OUTCOME_SLVERR = 1;
  localparam int OUTCOME_AFTER = 2;
  localparam int OUTCOME_DROPPED = 3;
  localparam int OUTCOME_LOST = 4;
  localparam int OUTCOME_DURING = 5;

  localparam int SLOT_GAP = 0;
  localparam int SLOT_ACCESS_HOLD = 1;
  localparam int SLOT_DROPPED = 2;
  localparam int SLOT_SHRINK = 3;

  // clocks, with register port stimulus a quarter period after a core_clk edge and packet stimulus
  // three eighths after it, so that no input moves at an edge of either clock
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  longint edge_count = 0;
  real period_ns = 0.909;
  realtime half_period;
  realtime quarter;
  realtime stream_delay;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    quarter = period_ns / 4.0;
    stream_delay = period_ns * 3.0 / 8.0;
    forever begin
      #(half_period);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      edge_count = edge_count + 1;
      #(half_period);
      core_clk = 1'b0;
    end
  end

  // design
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [31:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [31:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mannar_hrw dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // cases
  localparam string CASE_DIRECTORY = "tests/cases/";
  string test_name = "workload";
  string case_set = "";
  int seed = 1;
  logic [31:0] header [0:31];
  logic [127:0] frame_mem [0:FRAMES_MAX-1];
  logic [127:0] expect_mem [0:VARIANTS_MAX-1];
  logic [511:0] in_mem [0:IN_BEATS_MAX-1];
  logic [511:0] out_mem [0:OUT_BEATS_MAX-1];
  logic [79:0] load_mem [0:LOADS_MAX-1];
  logic [127:0] segment_mem [0:SEGMENTS_MAX-1];
  logic [191:0] op_mem [0:OPS_MAX-1];
  int frame_count = 0;
  int variant_count = 1;
  int push_depth = 4;
  int load_count = 0;
  int segment_count = 0;
  int op_count = 0;
  longint pass_beats = 0;
  bit cases_loaded = 1'b0;
  int rate_cases = 0;
  int rate_cases_missed = 0;

  // bench state
  // complete_edge: acceptance of the input beat that completes the first output beat
  typedef struct {
    int frame;
    longint accept_edge;
    longint complete_edge;
    bit timed;
  } accepted_t;

  typedef struct {
    int code;
    int index;
    bit write;
    logic [63:0] value;
  } table_access_t;

  typedef struct {
    bit accepted;
    bit responded;
    bit aborted;
    longint accept_edge;
    longint response_edge;
    logic [1:0] resp;
    logic [31:0] data;
  } access_t;

  // counter events expected and counter reads, both since the last core reset
  longint expected_events [COUNTER_COUNT];
  longint counter_sum [COUNTER_COUNT];
  logic [31:0] counter_last [COUNTER_COUNT];
  string counter_names [COUNTER_COUNT] = '{"FRAMES_IN", "FRAMES_OUT", "DROP_L1_INVALID", "DROP_L2_INVALID",
                                          "DROP_LIMIT", "DROP_TRUNCATED", "DROP_UNDERFLOW", "DROP_TTL",
                                          "DROP_PAYLOAD", "MTU_EXCEEDED", "PASS_THROUGH"};

  // source and sink
  accepted_t accepted_queue [$];
  int source_seq = 0;
  int source_beat = 0;
  int source_stop = 0;
  int source_mode = 0;
  int source_param = 0;
  bit source_hold = 1'b0;
  longint source_present_edge = 0;
  int source_gap_left = -1;
  int segment_first = -1;
  int frame_wrap = 0;
  longint segment_anchor = -1;
  int repeat_first = 0;
  int repeat_end = 0;
  int repeats_left = 0;
  bit ops_running = 1'b0;
  int ops_done = 0;
  int pending_sent = 0;
  bit rate_window = 1'b0;
  int input_stalls = 0;
  int table_commands = 0;

  int sink_mode = SINK_ALWAYS;
  int sink_a = 0;
  int sink_b = 0;
  bit sink_stopped = 1'b0;
  bit sink_paused = 1'b0;
  int sink_left = 0;

  // packet monitor
  bit stream_checks = 1'b0;
  bit core_reset_prev = 1'b1;
  bit hold_pending = 1'b0;
  logic [511:0] held_data;
  logic [63:0] held_keep;
  logic held_last;
  logic [31:0] held_user;
  bit output_active = 1'b0;
  accepted_t output_frame;
  int output_beat = 0;
  int unsigned output_candidates = 0;
  longint frames_out_seen = 0;
  longint mtu_seen = 0;
  int cut_frames = 0;
  int cut_inputs = 0;
  int cut_both = 0;
  bit source_cut = 1'b0;
  bit input_open_at_reset = 1'b0;
  bit output_open_at_reset = 1'b0;
  bit after_reset_watch = 1'b0;
  bit after_reset_open = 1'b0;
  bit after_reset_bad = 1'b0;
  int whole_after_reset = 0;
  int latency_max = 0;
  longint latency_judged = 0;
  int latency_over = 0;
  longint bound_judged = 0;
  int bound_max = 0;
  longint last_stall_edge = -1;
  bit trace = 1'b0;
  int figure_latency = 0;
  longint figure_first = -1;
  longint figure_last = -1;
  longint figure_beats = 0;
  realtime figure_first_ns = 0;
  realtime figure_last_ns = 0;
  string rate_case = "";
  int segment_now = -1;
  longint pair_first_edge = -1;
  int pair_frame = -1;
  int pair_beats = 0;
  // rate rule: credits by the edge that made them, extra beats owed, the table access in progress
  bit rate_judged = 1'b0;
  longint credit_edges [$];
  int owed_beats = 0;
  bit access_open = 1'b0;
  bit access_credited = 1'b0;
  int idle_waiting = 0;
  int credits_used = 0;
  int beats_paid = 0;
  int rate_misses = 0;
  int credits_made [4] = '{0, 0, 0, 0};
  longint idle_total = 0;
  longint credits_total = 0;
  int misses_total = 0;
  int segments_judged = 0;
  bit epoch_tracking = 1'b0;
  bit epoch_open = 1'b0;
  longint epoch_accepts [$];
  longint epoch_responses [$];
  int epoch_bound = 0;
  int epoch_free = 0;

  // register port monitor
  bit axil_checks = 1'b0;
  bit axil_core_prev = 1'b1;
  bit axil_reset_prev = 1'b1;
  int writes_open = 0;
  int reads_open = 0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  longint core_reset_first = -1;
  longint axil_reset_first = -1;
  longint both_release = -1;

  // spare table entries of the reset runs
  int spare_index [$];
  logic [63:0] spare_value [$];
  logic [63:0] spare_other [$];
  int spare_next = 0;
  logic [31:0] index_value = 0;
  int outcomes [6] = '{0, 0, 0, 0, 0, 0};
  int control_outcomes [6] = '{0, 0, 0, 0, 0, 0};
  string outcome_names [6] = '{"answered before the reset", "answered SLVERR", "accepted after the reset",
                               "dropped by the port reset", "not answered", "accepted during the core reset"};

  // case fields
  function automatic int frame_length(int frame);
    return int'(frame_mem[frame][13:0]);
  endfunction

  function automatic logic [15:0] frame_ctrl(int frame);
    return frame_mem[frame][31:16];
  endfunction

  function automatic logic [31:0] frame_tuser(int frame);
    return frame_mem[frame][63:32];
  endfunction

  function automatic int frame_in_base(int frame);
    return int'(frame_mem[frame][95:64]);
  endfunction

  function automatic int frame_expect(int frame, int variant);
    return int'(frame_mem[frame][127:96]) + variant;
  endfunction

  function automatic int expect_length(int record);
    return int'(expect_mem[record][13:0]);
  endfunction

  function automatic int expect_cause(int record);
    return int'(expect_mem[record][19:16]);
  endfunction

  function automatic bit expect_pass(int record);
    return expect_mem[record][20];
  endfunction

  function automatic bit expect_mtu(int record);
    return expect_mem[record][21];
  endfunction

  function automatic logic [31:0] expect_tuser(int record);
    return expect_mem[record][63:32];
  endfunction

  function automatic int expect_out_base(int record);
    return int'(expect_mem[record][95:64]);
  endfunction

  function automatic bit frame_sent(int frame);
    return expect_cause(frame_expect(frame, 0)) == 0;
  endfunction

  function automatic int beats_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic logic [63:0] keep_of(int bytes);
    return {64{1'b1}} >> (64 - bytes);
  endfunction

  function automatic int table_width(int code);
    return code < 2 ? 64 : code == 2 ? 32 : 28;
  endfunction

  function automatic logic [63:0] table_mask(int code);
    return table_width(code) == 64 ? {64{1'b1}} : (64'd1 << table_width(code)) - 64'd1;
  endfunction

  // reporting
  int error_count = 0;
  string first_error = "";

  function automatic void error(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= ERRORS_SHOWN)
      $display("error: %s (%0.3f ns, core edge %0d)", text, $realtime, edge_count);
  endfunction

  task automatic finish_run();
    if (segments_judged > 0)
      $display("rate rule: %0d segments judged, %0d idle cycles while frames waited, %0d credits, %0d missed",
               segments_judged, idle_total, credits_total, misses_total);
    $display("latency rule: %0d frames judged, %0d over %0d cycles, largest %0d", latency_judged, latency_over,
             LATENCY_LIMIT, latency_max);
    $display("latency bound: %0d frames judged with the sink ready from the cycle before their first beat, largest %0d",
             bound_judged, bound_max);
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("run %s: %0d frames out, largest latency %0d cycles", test_name, frames_out_seen, latency_max);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  // xorshift, so that every simulator sees the same stimulus
  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h9ABC_DEF1;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int source_random_byte();
    source_random = xorshift(source_random);
    return int'(source_random & 255);
  endfunction

  function automatic logic [31:0] source_random_word();
    source_random = xorshift(source_random);
    return source_random;
  endfunction

  function automatic int sink_random_byte();
    sink_random = xorshift(sink_random);
    return int'(sink_random & 255);
  endfunction

  function automatic void count_events(int frame);
    int record;
    int cause;
    record = frame_expect(frame, 0);
    cause = expect_cause(record);
    expected_events[COUNT_FRAMES_IN]++;
    if (cause == 0) begin
      expected_events[COUNT_FRAMES_OUT]++;
      if (expect_mtu(record))
        expected_events[COUNT_MTU_EXCEEDED]++;
      if (expect_pass(record))
        expected_events[COUNT_PASS_THROUGH]++;
      pending_sent++;
    end else begin
      // drop causes follow FRAMES_OUT in register order
      expected_events[COUNT_FRAMES_OUT + cause]++;
    end
  endfunction

  function automatic int frame_of(int seq);
    if (frame_wrap > 0)
      return seq % frame_wrap;
    return frame_count > 0 ? seq % frame_count : 0;
  endfunction

  // rate rule, input side
  function automatic void clear_rate_state();
    credit_edges.delete();
    owed_beats = 0;
    access_open = 1'b0;
  endfunction

  // A free slot pays the oldest extra beat owed, and only a slot that pays nothing is a credit. A hold
  // by the block is a credit only once for each table access, while the access is outstanding.
  function automatic void free_slot(int kind);
    if (owed_beats > 0) begin
      owed_beats--;
      beats_paid++;
      return;
    end
    if (kind == SLOT_ACCESS_HOLD) begin
      if (!access_open || access_credited)
        return;
      access_credited = 1'b1;
    end
    while (credit_edges.size() > 0 && edge_count - credit_edges[0] > CREDIT_WINDOW)
      void'(credit_edges.pop_front());
    credit_edges.push_back(edge_count);
    // the tally leaves out the cycles in which the source has nothing left to send
    if (source_active())
      credits_made[kind]++;
  endfunction

  function automatic bit source_active();
    return source_seq < source_stop || source_beat != 0;
  endfunction

  function automatic bit access_closes();
    return axil_clk && (s_axil_bvalid === 1'b1 && s_axil_bready || !axil_rst_n);
  endfunction

  function automatic void note_input_cycle(int frame);
    int in_beats;
    int out_beats;
    string token;
    if (axil_clk && table_command_accepted()) begin
      access_open = 1'b1;
      access_credited = 1'b0;
    end

    if (!s_axis_tvalid) begin
      token = source_active() ? "-" : "_";
      free_slot(SLOT_GAP);
    end else if (s_axis_tready !== 1'b1) begin
      token = "h";
      free_slot(SLOT_ACCESS_HOLD);
    end else if (!frame_sent(frame)) begin
      token = $sformatf("b%0d.%0d", frame, source_beat);
      free_slot(SLOT_DROPPED);
    end else begin
      token = $sformatf("b%0d.%0d", frame, source_beat);
      in_beats = beats_of(frame_length(frame));
      out_beats = beats_of(expect_length(frame_expect(frame, 0)));
      if (source_beat == 0 && out_beats < in_beats)
        free_slot(SLOT_SHRINK);
      if (64 * (source_beat + 1) >= frame_length(frame) && out_beats > in_beats)
        owed_beats++;
    end

    if (trace && s_axis_tvalid && s_axis_tready === 1'b1 && source_beat == 0)
      $display("trace f %0d %0d %0d %0d %0d", frame, frame_length(frame),
               frame_sent(frame) ? expect_length(frame_expect(frame, 0)) : 0, completing_beat(frame),
               rate_judged && last_stall_edge < edge_count);
    if (trace)
      $display("trace i %0d %s %s%s", edge_count, token, axil_clk && table_command_accepted() ? "a" : "",
               access_closes() ? "r" : "");
    if (access_closes())
      access_open = 1'b0;
  endfunction

  // input beat that completes the first output beat: the last one for a frame of one output beat, the
  // second where the frame loses bytes, else the first
  function automatic int completing_beat(int frame);
    int in_length;
    int out_length;
    int covered;
    in_length = frame_length(frame);
    out_length = expect_length(frame_expect(frame, 0));
    covered = out_length < 64 ? out_length : 64;
    if (covered - 1 - (out_length - in_length) >= in_length)
      return beats_of(in_length) - 1;
    return (covered - 1 - (out_length - in_length)) / 64;
  endfunction

  // packet source
  always @(posedge core_clk) begin
    int frame;
    frame = frame_of(source_seq);
    if (core_rst_n) begin
      note_input_cycle(frame);
    end else begin
      clear_rate_state();
      if (trace)
        $display("trace i %0d reset", edge_count);
    end
    if (rate_window && segment_anchor >= 0 && s_axis_tvalid && s_axis_tready !== 1'b1)
      input_stalls++;
    if (s_axis_tvalid && s_axis_tready === 1'b1 && core_rst_n) begin
      if (source_beat == 0) begin
        accepted_queue.push_back('{frame: frame, accept_edge: edge_count, complete_edge: edge_count,
                                   timed: rate_judged && last_stall_edge < edge_count});
        count_events(frame);
        if (source_seq == segment_first)
          segment_anchor = edge_count;
        if (frame_ctrl(frame)[CTRL_WAKE] && edge_count - source_present_edge > 2)
          error($sformatf("frame %0d: first beat after idle accepted %0d cycles after it was presented", frame,
                          edge_count - source_present_edge));
      end
      if (source_beat != 0 && source_beat == completing_beat(frame) && accepted_queue.size() > 0)
        accepted_queue[accepted_queue.size() - 1].complete_edge = edge_count;
      if (64 * (source_beat + 1) >= frame_length(frame)) begin
        source_seq++;
        source_beat = 0;
        if (source_seq == repeat_end && repeats_left > 0) begin
          source_seq = repeat_first;
          repeats_left--;
        end
      end else begin
        source_beat++;
      end
      source_hold = 1'b0;
      source_gap_left = -1;
    end
    #(stream_delay);
    drive_source();
  end

  task automatic drive_source();
    int frame;
    int length;
    int bytes;
    if (!core_rst_n) begin
      if (source_beat != 0) begin
        source_seq++;
        source_beat = 0;
        source_cut = 1'b1;
      end
      source_hold = 1'b0;
      source_gap_left = -1;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (source_hold)
      return;
    // gaps of about four times the parameter in cycles, ahead of half the beats after a first beat
    if (source_mode == SOURCE_LONG_GAPS && source_beat != 0) begin
      if (source_gap_left < 0)
        source_gap_left = source_random_byte() < 128 ? 4 * source_param + source_random_byte() % 64 : 0;
      if (source_gap_left > 0) begin
        source_gap_left--;
        s_axis_tvalid = 1'b0;
        return;
      end
    end
    if (source_beat == 0 && source_seq >= source_stop) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    if (source_mode == SOURCE_RANDOM && source_random_byte() < source_param) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    frame = frame_of(source_seq);
    length = frame_length(frame);
    bytes = length - 64 * source_beat;
    if (bytes > 64)
      bytes = 64;
    s_axis_tdata = in_mem[frame_in_base(frame) + source_beat];
    s_axis_tkeep = keep_of(bytes);
    s_axis_tlast = 64 * (source_beat + 1) >= length;
    // tuser of later beats must be ignored, so it carries noise
    s_axis_tuser = source_beat == 0 ? frame_tuser(frame) : source_random_word();
    s_axis_tvalid = 1'b1;
    source_hold = 1'b1;
    if (source_beat == 0)
      source_present_edge = edge_count + 1;
  endtask

  // packet sink
  always @(posedge core_clk) begin
    longint offset;
    #(stream_delay);
    case (sink_mode)
      SINK_RANDOM: m_axis_tready = sink_random_byte() >= sink_b;
      SINK_WINDOW: begin
        offset = edge_count + 1 - segment_anchor;
        m_axis_tready = !(segment_anchor >= 0 && offset >= sink_a && offset < sink_a + sink_b);
      end
      SINK_STOP_MID_FRAME: begin
        if (output_active && output_beat > 0)
          sink_stopped = 1'b1;
        m_axis_tready = !sink_stopped;
      end
      // ready for 1 to a cycles, then stopped for 1 to b cycles, in turn
      SINK_BURSTS: begin
        if (sink_left == 0) begin
          sink_paused = !sink_paused;
          sink_left = 1 + sink_random_byte() % (sink_paused ? sink_b : sink_a);
        end
        sink_left--;
        m_axis_tready = !sink_paused;
      end
      SINK_HELD: m_axis_tready = 1'b0;
      default: m_axis_tready = 1'b1;
    endcase
  end

  // packet monitor
  always @(posedge core_clk) begin
    if (axil_clk && epoch_tracking)
      track_epochs();
    if (axil_clk && rate_window && table_command_accepted())
      table_commands++;
    if (stream_checks) begin
      if (!core_reset_prev) begin
        if (m_axis_tvalid !== 1'b0)
          error("m_axis_tvalid is not low after an edge that sampled core_rst_n low");
        if (s_axis_tready !== 1'b0)
          error("s_axis_tready is not low after an edge that sampled core_rst_n low");
      end else begin
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
          error("m_axis_tvalid is unknown");
        if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
          error("s_axis_tready is unknown");
      end
      if (hold_pending) begin
        if (m_axis_tvalid !== 1'b1)
          error("m_axis_tvalid withdrawn before its beat was taken");
        else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last
                 || m_axis_tuser !== held_user)
          error("m_axis beat changed while m_axis_tready was low");
      end
      if (!m_axis_tready)
        last_stall_edge = edge_count;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        take_beat();
      end else if (m_axis_tvalid === 1'b0 && m_axis_tready && core_rst_n && core_reset_prev) begin
        if (trace)
          $display("trace o %0d i", edge_count);
        if (rate_judged)
          judge_idle();
      end
      hold_pending = m_axis_tvalid === 1'b1 && !m_axis_tready && core_rst_n;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;
    end
    if (!core_rst_n) begin
      if (core_reset_prev)
        note_cut();
      flush_for_reset();
    end
    core_reset_prev = core_rst_n;
  end

  // The source restarts on a first beat and the sink drops its open frame, as the neighbours' own
  // stream resets do. The source drops its frame as soon as core_rst_n falls, before this edge.
  function automatic void note_cut();
    input_open_at_reset = source_cut || source_beat != 0;
    source_cut = 1'b0;
    output_open_at_reset = output_active;
    cut_inputs += int'(input_open_at_reset);
    cut_both += int'(input_open_at_reset && output_open_at_reset);
  endfunction

  function automatic void flush_for_reset();
    after_reset_watch = 1'b1;
    after_reset_open = 1'b0;
    if (output_active)
      cut_frames++;
    accepted_queue.delete();
    output_active = 1'b0;
    pending_sent = 0;
    hold_pending = 1'b0;
    clear_rate_state();
    pair_frame = -1;
    mtu_seen = 0;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      expected_events[i] = 0;
      counter_sum[i] = 0;
    end
  endfunction

  function automatic bit table_command_accepted();
    return s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1
           && s_axil_awaddr[11:2] == REG_TABLE_COMMAND[11:2] && s_axil_wstrb[0] && s_axil_wdata[6:4] <= 4;
  endfunction

  function automatic bit control_write_accepted();
    return s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1
           && s_axil_awaddr[11:2] == REG_CONTROL[11:2];
  endfunction

  function automatic void track_epochs();
    if (table_command_accepted() && s_axil_wdata[0] || control_write_accepted()) begin
      epoch_accepts.push_back(edge_count);
      epoch_open = 1'b1;
    end else if (s_axil_bvalid === 1'b1 && s_axil_bready && epoch_open) begin
      epoch_responses.push_back(edge_count);
      epoch_open = 1'b0;
    end
  endfunction

  function automatic int unsigned candidates_of(accepted_t entry);
    int low;
    int high;
    int unsigned mask;
    if (variant_count == 1)
      return 1;
    low = 0;
    foreach (epoch_responses[i])
      if (epoch_responses[i] < entry.accept_edge)
        low = i + 1;
    high = epoch_accepts.size();
    if (high > variant_count - 1)
      high = variant_count - 1;
    mask = 0;
    for (int v = low; v <= high; v++)
      mask |= 1 << v;
    return mask;
  endfunction

  // rate rule, output side: every idle cycle while a frame waits takes the oldest credit made 1 to 14
  // cycles before it, which is an optimal matching since every credit lives equally long
  function automatic void judge_idle();
    int position;
    accepted_t waiting;
    if (output_active) begin
      waiting = output_frame;
    end else begin
      position = 0;
      while (position < accepted_queue.size() && !frame_sent(accepted_queue[position].frame))
        position++;
      if (position == accepted_queue.size())
        return;
      waiting = accepted_queue[position];
    end
    if (edge_count - waiting.accept_edge < WAIT_AGE)
      return;

    idle_waiting++;
    while (credit_edges.size() > 0 && edge_count - credit_edges[0] > CREDIT_WINDOW)
      void'(credit_edges.pop_front());
    if (credit_edges.size() > 0 && credit_edges[0] < edge_count) begin
      void'(credit_edges.pop_front());
      credits_used++;
    end else begin
      rate_misses++;
      error($sformatf("%s, frame %0d: idle output cycle while the frame waited (first beat accepted %0d cycles before), no credit made in the %0d cycles before",
                      case_label(), waiting.frame, edge_count - waiting.accept_edge, CREDIT_WINDOW));
    end
  endfunction

  // The first output beat leaves at most 14 cycles after the frame's first beat was accepted, or after the
  // input beat that completes it where that one comes later, in every run and state, wherever the sink was
  // ready from the cycle before that acceptance until the beat left. The tally of the segments whose sink
  // is always ready is kept apart, since the trace check compares it with the model's.
  function automatic void judge_latency(accepted_t entry);
    int latency;
    longint start;
    string from;
    start = entry.complete_edge > entry.accept_edge ? entry.complete_edge : entry.accept_edge;
    latency = int'(edge_count - start);
    if (entry.timed) begin
      latency_judged++;
      if (latency > latency_max)
        latency_max = latency;
      latency_over += int'(latency > LATENCY_LIMIT);
    end
    if (last_stall_edge >= entry.accept_edge - 1)
      return;
    bound_judged++;
    if (latency > bound_max)
      bound_max = latency;
    if (latency <= LATENCY_LIMIT)
      return;
    if (entry.complete_edge > entry.accept_edge)
      from = "the input beat that completes it";
    else
      from = "its first beat";
    error($sformatf("%s, frame %0d: first output beat %0d cycles after %s was accepted at edge %0d, %s %0d",
                    case_label(), entry.frame, latency, from, start, "with the sink ready since edge",
                    last_stall_edge + 1));
  endfunction

  function automatic string beat_difference(int frame, int variant, int beat);
    int record;
    int length;
    int bytes;
    logic [511:0] expected;
    logic [31:0] user;
    bit last;
    record = frame_expect(frame, variant);
    length = expect_length(record);
    if (64 * beat >= length)
      return $sformatf("beat %0d is past the expected %0d bytes", beat, length);
    bytes = length - 64 * beat > 64 ? 64 : length - 64 * beat;
    last = length - 64 * beat <= 64;
    expected = out_mem[expect_out_base(record) + beat];
    user = expect_tuser(record);
    user[18] = last ? user[18] : 1'b0;
    if (m_axis_tkeep !== keep_of(bytes))
      return $sformatf("tkeep %h, expected %h", m_axis_tkeep, keep_of(bytes));
    if (m_axis_tlast !== last)
      return $sformatf("tlast %b, expected %b", m_axis_tlast, last);
    if (m_axis_tuser !== user)
      return $sformatf("tuser %h, expected %h", m_axis_tuser, user);
    for (int i = 0; i < bytes; i++)
      if (m_axis_tdata[8*i +: 8] !== expected[8*i +: 8])
        return $sformatf("byte %0d of the frame is %h, expected %h", 64 * beat + i, m_axis_tdata[8*i +: 8],
                         expected[8*i +: 8]);
    return "";
  endfunction

  function automatic void take_beat();
    int frame;
    int record;
    int latency;
    int unsigned matched;
    string difference;
    string first_difference;
    logic [15:0] ctrl;
    if (!output_active) begin
      while (accepted_queue.size() > 0 && !frame_sent(accepted_queue[0].frame))
        void'(accepted_queue.pop_front());
      if (accepted_queue.size() == 0) begin
        error("output beat while no frame is expected");
        return;
      end
      output_frame = accepted_queue.pop_front();
      output_active = 1'b1;
      output_beat = 0;
      after_reset_open = after_reset_watch;
      after_reset_watch = 1'b0;
      after_reset_bad = 1'b0;
      output_candidates = candidates_of(output_frame);
      if (epoch_tracking) begin
        if ($countones(output_candidates) == 1)
          epoch_bound++;
        else
          epoch_free++;
      end
      frame = output_frame.frame;
      ctrl = frame_ctrl(frame);
      latency = int'(edge_count - output_frame.accept_edge);
      judge_latency(output_frame);
      if (ctrl[CTRL_FIGURE] && latency > figure_latency)
        figure_latency = latency;
      if (ctrl[CTRL_PAIR]) begin
        pair_first_edge = edge_count;
        pair_frame = frame;
        pair_beats = beats_of(expect_length(frame_expect(frame, 0)))
                     + beats_of(expect_length(frame_expect(frame + 1, 0)));
        // a shrinking frame that opens its group finds nothing owed, so the
        // cycle it frees falls between the two frames
        if (ctrl[CTRL_GROUP_START]
            && beats_of(expect_length(frame_expect(frame, 0))) < beats_of(frame_length(frame)))
          pair_beats++;
      end
    end
    frame = output_frame.frame;
    ctrl = frame_ctrl(frame);

    matched = 0;
    first_difference = "";
    for (int v = 0; v < variant_count && v < 32; v++) begin
      if (output_candidates[v]) begin
        difference = beat_difference(frame, v, output_beat);
        if (difference == "")
          matched |= 1 << v;
        else if (first_difference == "")
          first_difference = $sformatf("variant %0d: %s", v, difference);
      end
    end
    if (matched == 0) begin
      error($sformatf("frame %0d (input tuser %h, %0d bytes), output beat %0d: %s", frame, frame_tuser(frame),
                      frame_length(frame), output_beat, first_difference));
      after_reset_bad = 1'b1;
    end else begin
      output_candidates = matched;
    end

    if (ctrl[CTRL_FIGURE]) begin
      if (figure_first < 0) begin
        figure_first = edge_count;
        figure_first_ns = $realtime;
      end
      figure_last = edge_count;
      figure_last_ns = $realtime;
      figure_beats++;
    end

    record = frame_expect(frame, 0);
    if (trace)
      $display("trace o %0d %s", edge_count,
               m_axis_tlast === 1'b1 || 64 * (output_beat + 1) >= expect_length(record) ? "O" : "o");
    if (m_axis_tlast === 1'b1 || 64 * (output_beat + 1) >= expect_length(record)) begin
      if (after_reset_open) begin
        if (after_reset_bad || m_axis_tlast !== 1'b1 || 64 * (output_beat + 1) < expect_length(record))
          error($sformatf("frame %0d, the first out after a core reset, is not whole (%0d beats)", frame,
                          output_beat + 1));
        else
          whole_after_reset++;
        after_reset_open = 1'b0;
      end
      output_active = 1'b0;
      pending_sent--;
      frames_out_seen++;
      mtu_seen += m_axis_tuser[18] === 1'b1;
      if (pair_frame >= 0 && frame == pair_frame + 1) begin
        if (edge_count - pair_first_edge + 1 != pair_beats)
          error($sformatf("frames %0d and %0d took %0d cycles at the output for %0d beats", pair_frame, frame,
                          edge_count - pair_first_edge + 1, pair_beats));
        pair_frame = -1;
      end
    end
    output_beat++;
  endfunction

  // register port monitor
  always @(posedge axil_clk) begin
    bit aw;
    bit w;
    bit b;
    bit ar;
    bit r;
    aw = s_axil_awvalid && s_axil_awready === 1'b1;
    w = s_axil_wvalid && s_axil_wready === 1'b1;
    b = s_axil_bvalid === 1'b1 && s_axil_bready;
    ar = s_axil_arvalid && s_axil_arready === 1'b1;
    r = s_axil_rvalid === 1'b1 && s_axil_rready;
    if (!core_rst_n && axil_core_prev && core_reset_first < 0)
      core_reset_first = edge_count;
    if (!axil_rst_n && axil_reset_prev && axil_reset_first < 0)
      axil_reset_first = edge_count;
    if (core_rst_n && axil_rst_n && (!axil_core_prev || !axil_reset_prev))
      both_release = edge_count;
    if (axil_checks) begin
      if (axil_reset_prev && axil_core_prev && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid,
                                                           s_axil_arready, s_axil_rvalid}))
        error("register port handshake output is unknown");
      if (!axil_reset_prev && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        error("s_axil_bvalid or s_axil_rvalid is not low after an edge that sampled axil_rst_n low");
      if (((!axil_reset_prev && !axil_rst_n) || (!axil_core_prev && !core_rst_n)) && (aw || w || ar))
        error("register port accepted a transfer while a reset was low");
      if (aw != w)
        error("AW and W were not accepted together");
      // the readies rise only as the interface specification's Register port section says: for a
      // write while both valids are high and no write is outstanding, for a read while the read's
      // valid is high and no read is outstanding
      if ((s_axil_awready === 1'b1 || s_axil_wready === 1'b1)
          && !(s_axil_awvalid && s_axil_wvalid && writes_open == 0))
        error("s_axil_awready or s_axil_wready high without both valids or while a write was outstanding");
      if (s_axil_arready === 1'b1 && !(s_axil_arvalid && reads_open == 0))
        error("s_axil_arready high without s_axil_arvalid or while a read was outstanding");
      if (aw && writes_open > 0)
        error("write accepted while a write was outstanding");
      if (ar && reads_open > 0)
        error("read accepted while a read was outstanding");
      if (b && writes_open == 0)
        error("write response without a write outstanding");
      if (r && reads_open == 0)
        error("read response without a read outstanding");
      if (b_hold && axil_reset_prev && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
        error("write response withdrawn or changed before it was taken");
      if (r_hold && axil_reset_prev && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== held_rresp
                                        || s_axil_rdata !== held_rdata))
        error("read response withdrawn or changed before it was taken");
    end
    writes_open += int'(aw) - int'(b);
    reads_open += int'(ar) - int'(r);
    if (!axil_rst_n) begin
      writes_open = 0;
      reads_open = 0;
    end
    b_hold = s_axil_bvalid === 1'b1 && !s_axil_bready && axil_rst_n;
    r_hold = s_axil_rvalid === 1'b1 && !s_axil_rready && axil_rst_n;
    held_bresp = s_axil_bresp;
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;
    axil_core_prev = core_rst_n;
    axil_reset_prev = axil_rst_n;
  end

  // register port master
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output access_t result);
    result = '{default: 0};
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        result.accepted = 1'b1;
        result.accept_edge = edge_count;
      end
      if (result.accepted || !axil_rst_n)
        break;
    end
    #(quarter);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    // the block must keep what it accepted, so the bus moves on at once
    if (result.accepted) begin
      s_axil_awaddr = address ^ 12'hFFC;
      s_axil_wdata = ~data;
      s_axil_wstrb = ~strobe;
    end
    if (!axil_rst_n) begin
      result.aborted = 1'b1;
      return;
    end
    forever begin
      @(posedge axil_clk);
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        result.responded = 1'b1;
        result.response_edge = edge_count;
        result.resp = s_axil_bresp;
        break;
      end
      if (!axil_rst_n) begin
        result.aborted = 1'b1;
        break;
      end
    end
    #(quarter);
  endtask

  task automatic axil_read(input logic [11:0] address, output access_t result);
    result = '{default: 0};
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (s_axil_arready === 1'b1) begin
        result.accepted = 1'b1;
        result.accept_edge = edge_count;
      end
      if (result.accepted || !axil_rst_n)
        break;
    end
    #(quarter);
    s_axil_arvalid = 1'b0;
    if (result.accepted)
      s_axil_araddr = address ^ 12'hFFC;
    if (!axil_rst_n) begin
      result.aborted = 1'b1;
      return;
    end
    forever begin
      @(posedge axil_clk);
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        result.responded = 1'b1;
        result.response_edge = edge_count;
        result.resp = s_axil_rresp;
        result.data = s_axil_rdata;
        break;
      end
      if (!axil_rst_n) begin
        result.aborted = 1'b1;
        break;
      end
    end
    #(quarter);
  endtask

  // A master that presents its next access right after each handshake, before the response of the
  // one before, as AXI4-Lite allows, and takes the responses at one edge in four. The port serves
  // one write and one read at a time, so each response must answer its own access, in order.
  localparam int BACK_TO_BACK_LIMIT = 400;

  task automatic back_to_back_writes(input int count, input logic [11:0] address [4],
                                     input logic [31:0] data [4]);
    int accepted = 0;
    int responded = 0;
    int edges = 0;
    s_axil_bready = 1'b0;
    s_axil_awaddr = address[0];
    s_axil_wdata = data[0];
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (responded < count && edges < BACK_TO_BACK_LIMIT) begin
      @(posedge axil_clk);
      edges++;
      if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        accepted++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        if (s_axil_bresp !== OKAY)
          error($sformatf("back-to-back write %0d answered %0d", responded, s_axil_bresp));
        responded++;
      end
      #(quarter);
      s_axil_awvalid = accepted < count;
      s_axil_wvalid = accepted < count;
      if (accepted < count) begin
        s_axil_awaddr = address[accepted];
        s_axil_wdata = data[accepted];
      end
      s_axil_bready = edges % 4 == 3;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    if (accepted != count || responded != count)
      error($sformatf("back-to-back writes: %0d of %0d accepted and %0d answered in %0d cycles",
                      accepted, count, responded, edges));
  endtask

  task automatic back_to_back_reads(input int count, input logic [11:0] address [8],
                                    input logic [31:0] expected [8]);
    int accepted = 0;
    int responded = 0;
    int edges = 0;
    s_axil_rready = 1'b0;
    s_axil_araddr = address[0];
    s_axil_arvalid = 1'b1;
    while (responded < count && edges < BACK_TO_BACK_LIMIT) begin
      @(posedge axil_clk);
      edges++;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        accepted++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        if (s_axil_rresp !== OKAY || s_axil_rdata !== expected[responded])
          error($sformatf("back-to-back read %0d of %h answered %0d with %h, expected %h", responded,
                          address[responded], s_axil_rresp, s_axil_rdata, expected[responded]));
        responded++;
      end
      #(quarter);
      s_axil_arvalid = accepted < count;
      if (accepted < count)
        s_axil_araddr = address[accepted];
      s_axil_rready = edges % 4 == 3;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    if (accepted != count || responded != count)
      error($sformatf("back-to-back reads: %0d of %0d accepted and %0d answered in %0d cycles",
                      accepted, count, responded, edges));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected_resp = OKAY, input logic [3:0] strobe = 4'hF);
    access_t result;
    axil_write(address, data, strobe, result);
    if (!result.responded || result.resp !== expected_resp)
      error($sformatf("write of %h to %h: response %b, expected %b", data, address, result.resp, expected_resp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected_resp = OKAY);
    access_t result;
    axil_read(address, result);
    data = result.data;
    if (!result.responded || result.resp !== expected_resp)
      error($sformatf("read of %h: response %b, expected %b", address, result.resp, expected_resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    reg_read(address, data, expected_resp);
    if (data !== expected)
      error($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic table_write(input int code, input int index, input logic [63:0] value);
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_DATA_LO, value[31:0]);
    if (code < 2)
      reg_write(REG_TABLE_DATA_HI, value[63:32]);
    reg_write(REG_TABLE_COMMAND, code << 4 | 1);
  endtask

  task automatic table_read(input int code, input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_COMMAND, code << 4);
    reg_read(REG_TABLE_DATA_LO, low);
    reg_read(REG_TABLE_DATA_HI, high);
    value = {high, low};
  endtask

  task automatic table_expect(input int code, input int index, input logic [63:0] expected);
    logic [63:0] value;
    table_read(code, index, value);
    if (value !== (expected & table_mask(code)))
      error($sformatf("table %0d entry %0d reads %h, expected %h", code, index, value, expected & table_mask(code)));
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      reg_read(REG_COUNTERS + 12'(4 * i), value);
      counter_sum[i] += value;
      counter_last[i] = value;
    end
  endtask

  // every counter event is counted once, in a read or in the counter after it
  task automatic check_counters(input string where);
    // a dropped frame behind the last one sent is still counting
    cycles(32);
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (counter_sum[i] != expected_events[i])
        error($sformatf("%s: %s counted %0d, expected %0d", where, counter_names[i], counter_sum[i],
                        expected_events[i]));
  endtask

  // waits
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(quarter);
  endtask

  task automatic wait_drained(input string where);
    int waited;
    waited = 0;
    while ((pending_sent > 0 || output_active || source_beat != 0 || source_hold) && waited < WAIT_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      error($sformatf("%s: %0d frames still expected at the output after %0d cycles", where, pending_sent, waited));
  endtask

  task automatic wait_sent(input int stop, input int limit = WAIT_LIMIT);
    int waited;
    waited = 0;
    while (source_seq < stop && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("frame %0d not accepted at the input after %0d cycles", source_seq, waited));
  endtask

  // start up
  task automatic load_cases(input string name);
    string prefix;
    case_set = name;
    if (trace)
      $display("trace cases %s", name);
    prefix = {CASE_DIRECTORY, name, "."};
    $readmemh({prefix, "header.hex"}, header);
    frame_count = int'(header[0]);
    variant_count = int'(header[1]);
    push_depth = int'(header[2]);
    load_count = int'(header[3]);
    segment_count = int'(header[4]);
    op_count = int'(header[5]);
    if (frame_count > 0) begin
      $readmemh({prefix, "frames.hex"}, frame_mem);
      $readmemh({prefix, "expect.hex"}, expect_mem);
      $readmemh({prefix, "in.hex"}, in_mem);
      if (header[7] > 0)
        $readmemh({prefix, "out.hex"}, out_mem);
    end
    if (load_count > 0)
      $readmemh({prefix, "tables.hex"}, load_mem);
    if (segment_count > 0)
      $readmemh({prefix, "segments.hex"}, segment_mem);
    if (op_count > 0)
      $readmemh({prefix, "ops.hex"}, op_mem);
    for (int segment = 0; segment < segment_count; segment++) begin
      int first;
      int passes;
      first = segment_field(segment, 0, 16);
      passes = segment_field(segment, 88, 24);
      if (passes > 1)
        for (int frame = first; frame < first + segment_field(segment, 16, 16); frame++)
          pass_beats += longint'(passes) * beats_of(frame_length(frame));
    end
    cases_loaded = 1'b1;
    if (variant_count > 32)
      error("more than 32 table epochs in one run");
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    @(posedge core_clk);
    #(quarter);
    stream_checks = 1'b1;
    axil_checks = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    #(quarter);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  task automatic check_identity();
    access_t result;
    axil_read(REG_ID, result);
    if (!result.responded || result.resp !== OKAY || result.data !== ID_VALUE)
      error($sformatf("ID read after reset: response %b, data %h", result.resp, result.data));
    if (result.accept_edge > both_release + READY_LIMIT)
      error($sformatf("register port took %0d cycles after reset to accept a read",
                      (result.accept_edge - both_release) / 2));
    reg_expect(REG_CONFIG, push_depth);
  endtask

  task automatic load_tables();
    for (int i = 0; i < load_count; i++)
      table_write(int'(load_mem[i][79:76]), int'(load_mem[i][75:64]), load_mem[i][63:0]);
    for (int i = 0; i < load_count; i += 17)
      table_expect(int'(load_mem[i][79:76]), int'(load_mem[i][75:64]), load_mem[i][63:0]);
  endtask

  // segments and table operations
  function automatic int segment_field(int segment, int low, int width);
    return int'((segment_mem[segment] >> low) & ((128'd1 << width) - 1));
  endfunction

  function automatic string rate_case_name(int word);
    string name;
    string form;
    string kinds [14] = '{"", "W4 sequence", "W4 draw", "source gaps", "table accesses", "push burst",
                          "drop before a long shrinking frame", "MTU pair", "table write in full frames",
                          "long source gaps", "mixed draw", "lag at a core reset", "sink return", "stall mix"};
    if (word == 0)
      return "";
    if (word[15] && !word[7] && (word & 15) < 14)
      return $sformatf("%s %0d", kinds[word & 15], (word >> 8 & 127) | (word >> 4 & 7) << 7);
    if ((word & 15) == 0)
      return $sformatf("mixed sequence %0d", word >> 8 & 15);
    name = counter_names[COUNT_FRAMES_OUT + (word & 15)];
    form = "";
    if ((word & 15) == CAUSE_LIMIT)
      form = word[4] ? " (more pushes than PUSH_DEPTH)" : " (more than three pops)";
    else if ((word & 15) == CAUSE_UNDERFLOW)
      form = word[4] ? " (swap on an empty stack)" : " (pop past the stack)";
    if (word[7])
      return $sformatf("%s%s, %0d growing, %0d dropped and %0d full frames", name, form, word >> 11 & 7,
                       word >> 8 & 7, 2 * (word >> 14 & 3));
    name = $sformatf("%s%s, %0d dropped frame", name, form, word >> 8 & 15);
    if ((word >> 8 & 15) != 1)
      name = {name, "s"};
    name = {name, $sformatf(" of %0d beat", word >> 12 & 15)};
    if ((word >> 12 & 15) != 1)
      name = {name, "s"};
    if (word[6])
      name = {name, ", apart"};
    return name;
  endfunction

  task automatic run_segment(input int segment);
    int first;
    int count;
    int flags;
    int idle;
    int passes;
    int beats;
    int limit;
    first = segment_field(segment, 0, 16);
    count = segment_field(segment, 16, 16);
    flags = segment_field(segment, 56, 8);
    idle = segment_field(segment, 64, 16);
    passes = segment_field(segment, 88, 24);
    if (flags[SEGMENT_IDLE_FIGURE]) begin
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      cycles(idle);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      return;
    end
    // passes wait for the last operation, because a counter read among them would clear the counters
    if (passes > 1)
      wait (!ops_running);
    if (flags[SEGMENT_AFTER_OPS])
      while (ops_done < ops_due(first))
        cycles(1);

    source_mode = segment_field(segment, 32, 4);
    source_param = segment_field(segment, 80, 8);
    sink_mode = segment_field(segment, 36, 4);
    sink_a = segment_field(segment, 40, 8);
    sink_b = segment_field(segment, 48, 8);
    segment_anchor = -1;
    segment_first = first;
    if (source_seq != first)
      error($sformatf("segment %0d starts at frame %0d, the source is at %0d", segment, first, source_seq));
    input_stalls = 0;
    table_commands = 0;
    rate_window = flags[SEGMENT_INPUT_RATE];
    rate_case = rate_case_name(segment_field(segment, 112, 16));
    segment_now = segment;
    start_rate_tally(sink_mode == SINK_ALWAYS);

    // the source goes back to the first frame until every pass has been sent
    repeat_first = first;
    repeat_end = first + count;
    repeats_left = passes > 1 ? passes - 1 : 0;
    limit = WAIT_LIMIT;
    if (passes > 1) begin
      beats = 0;
      for (int frame = first; frame < first + count; frame++)
        beats += beats_of(frame_length(frame));
      limit += 2 * passes * beats;
    end
    source_stop = first + count;
    wait_sent(first + count, limit);
    if (passes > 1)
      $display("segment %0d: %0d passes of %0d frames sent", segment, passes, count);
    if (rate_window)
      $display("segment %0d: input stalled %0d cycles, %0d table accesses", segment, input_stalls, table_commands);
    if (rate_window && input_stalls > table_commands)
      error($sformatf("segment %0d: the input stalled %0d cycles for %0d table accesses", segment, input_stalls,
                      table_commands));
    rate_window = 1'b0;
    if (flags[SEGMENT_DRAIN])
      wait_drained($sformatf("segment %0d", segment));
    if (rate_judged) begin
      report_rate_tally();
      if (rate_case != "") begin
        rate_cases++;
        rate_cases_missed += int'(rate_misses > 0);
      end
    end
    cycles(idle);
    rate_judged = 1'b0;
    if (trace)
      $display("trace judged 0");
    rate_case = "";
  endtask

  task automatic run_segments();
    rate_cases = 0;
    rate_cases_missed = 0;
    for (int s = 0; s < segment_count; s++)
      run_segment(s);
    if (rate_cases > 0)
      $display("rate cases: %0d of %0d missed the rate rule", rate_cases_missed, rate_cases);
  endtask

  function automatic string case_label();
    string label;
    label = $sformatf("%s segment %0d", case_set, segment_now);
    return rate_case == "" ? label : {label, " (", rate_case, ")"};
  endfunction

  function automatic void start_rate_tally(bit judged);
    rate_judged = judged;
    if (trace)
      $display("trace judged %0d", judged);
    idle_waiting = 0;
    credits_used = 0;
    beats_paid = 0;
    rate_misses = 0;
    credits_made = '{0, 0, 0, 0};
  endfunction

  function automatic void report_rate_tally();
    int credits;
    credits = credits_made[SLOT_GAP] + credits_made[SLOT_ACCESS_HOLD] + credits_made[SLOT_DROPPED]
              + credits_made[SLOT_SHRINK];
    $display("rate %s: %0d idle cycles while frames waited, %0d missed, %0d credits (%0d source gaps, %0d table holds, %0d dropped beats, %0d shrinking frames), %0d extra beats paid",
             case_label(), idle_waiting, rate_misses, credits, credits_made[SLOT_GAP], credits_made[SLOT_ACCESS_HOLD],
             credits_made[SLOT_DROPPED], credits_made[SLOT_SHRINK], beats_paid);
    segments_judged++;
    idle_total += idle_waiting;
    credits_total += credits;
    misses_total += rate_misses;
  endfunction

  function automatic int ops_due(int first);
    int count;
    int trigger;
    count = 0;
    for (int k = 0; k < op_count; k++) begin
      trigger = int'(op_mem[k][35:20]);
      if (trigger != 16'hFFFF && trigger <= first)
        count++;
    end
    return count;
  endfunction

  task automatic run_ops();
    int kind;
    int code;
    int index;
    int trigger;
    int waited;
    ops_running = 1'b1;
    ops_done = 0;
    for (int k = 0; k < op_count; k++) begin
      kind = int'(op_mem[k][3:0]);
      code = int'(op_mem[k][7:4]);
      index = int'(op_mem[k][19:8]);
      trigger = int'(op_mem[k][35:20]);
      waited = 0;
      while (trigger != 16'hFFFF && source_seq < trigger && waited < WAIT_LIMIT) begin
        cycles(1);
        waited++;
      end
      case (kind)
        OP_WRITE: table_write(code, index, op_mem[k][127:64]);
        OP_READ: table_expect(code, index, op_mem[k][127:64]);
        OP_COUNTERS: read_counters();
        OP_CONTROL: begin
          reg_write(REG_CONTROL, op_mem[k][95:64], OKAY, 4'(code));
          reg_expect(REG_CONTROL, op_mem[k][159:128]);
        end
        OP_CONTROL_RESET: control_reset(code, index[0], op_mem[k][95:64], op_mem[k][159:128]);
        default: ;
      endcase
      ops_done++;
    end
    ops_running = 1'b0;
  endtask

  task automatic final_checks(input bit all_sent);
    sink_mode = SINK_ALWAYS;
    wait_drained("end of run");
    cycles(SETTLE_CYCLES);
    check_counters("end of run");
    if (all_sent)
      for (int i = 0; i < COUNTER_COUNT; i++)
        if (expected_events[i] != header[8 + i])
          error($sformatf("%s: the frames sent give %0d events, the cases %0d", counter_names[i], expected_events[i],
                          header[8 + i]));
    if (mtu_seen != expected_events[COUNT_MTU_EXCEEDED])
      error($sformatf("%0d frames left with the MTU flag, expected %0d", mtu_seen,
                      expected_events[COUNT_MTU_EXCEEDED]));
  endtask

  // runs
  task automatic report_throughput(input bit window_figures);
    real throughput;
    if (figure_beats == 0) begin
      error("no output beat in the measured window");
    end else begin
      throughput = 100.0 * figure_beats / (figure_last - figure_first + 1);
      $display("FIGURE throughput_pct %0.2f", throughput);
      $display("FIGURE latency_cycles %0d", figure_latency);
      if (window_figures) begin
        $display("FIGURE workload_start_ns %0.3f", figure_first_ns);
        $display("FIGURE workload_end_ns %0.3f", figure_last_ns);
      end
      if (figure_beats != figure_last - figure_first + 1)
        error($sformatf("throughput %0.2f%%: %0d output beats in %0d cycles", throughput, figure_beats,
                        figure_last - figure_first + 1));
      if (figure_latency > LATENCY_LIMIT)
        error($sformatf("latency %0d cycles, limit %0d", figure_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic run_workload();
    run_segments();
    final_checks(1'b1);
    report_throughput(1'b1);
  endtask

  // one-beat frames that grow, mixed with ones that do not, back to back
  task automatic run_mix();
    run_segments();
    final_checks(1'b1);
    report_throughput(1'b0);
  endtask

  // the last read of every counter, whose exact value final_checks has judged, must have reached bit 16
  task automatic check_high_bits();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      $display("%s read %0d (%h) at the end", counter_names[i], counter_last[i], counter_last[i]);
      if (counter_last[i][31:16] == 0)
        error($sformatf("%s read %0d at the end, so no bit above 15 was reached", counter_names[i], counter_last[i]));
    end
  endtask

  task automatic run_with_ops();
    fork
      run_segments();
      run_ops();
    join
    final_checks(1'b1);
  endtask

  // the registers of the table interface have no reset value
  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, push_depth);
    reg_expect(REG_CONTROL, 0);
    for (int i = 0; i < COUNTER_COUNT; i++)
      reg_expect(REG_COUNTERS + 12'(4 * i), 0);
  endtask

  // Registers and counters sit behind clock gates that only their own events open. They are loaded,
  // left idle until every gate has closed, and then met by a reset of exactly the minimum length.
  task automatic registers_after_reset(input int variant);
    string where;
    int code;
    int index;
    logic [31:0] low;
    logic [31:0] high;
    access_t first;
    where = $sformatf("registers after reset variant %0d", variant);

    source_stop = source_seq + frame_count;
    wait_sent(source_stop);
    wait_drained(where);
    cycles(SETTLE_CYCLES);
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (expected_events[i] == counter_sum[i])
        error($sformatf("%s: the frames left %s at 0", where, counter_names[i]));

    code = 0;
    index = 0;
    for (int k = 0; k < op_count && code == 0; k++) begin
      if (int'(op_mem[k][3:0]) == OP_SPARE && int'(op_mem[k][7:4]) != 0) begin
        code = int'(op_mem[k][7:4]);
        index = int'(op_mem[k][19:8]);
      end
    end
    if (code == 0)
      error($sformatf("%s: no spare entry outside the level-1 table", where));
    low = 32'hC3A5_5A3C ^ 32'(variant);
    high = 32'h1E2D_3C4B ^ 32'(variant << 8);
    reg_write(REG_CONTROL, 1);
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_COMMAND, code << 4);
    reg_write(REG_TABLE_DATA_LO, low);
    reg_write(REG_TABLE_DATA_HI, high);
    reg_expect(REG_TABLE_COMMAND, code << 4);
    reg_expect(REG_TABLE_INDEX, index);

    cycles(24);
    core_reset_first = -1;
    axil_reset_first = -1;
    both_release = -1;
    hold_resets(variant, RESET_CYCLES);

    // CONTROL in the first cycle after the reset: cleared by core_rst_n, kept by axil_rst_n
    axil_read(REG_CONTROL, first);
    if (!first.responded || first.resp !== OKAY || first.data !== 32'(variant == RESET_AXIL))
      error($sformatf("%s: CONTROL read in the first cycle after the reset answered %b with %h, expected %h", where,
                      first.resp, first.data, 32'(variant == RESET_AXIL)));
    if (first.accept_edge > both_release + READY_LIMIT)
      error($sformatf("%s: CONTROL read in the first cycle after the reset accepted %0d cycles after it", where,
                      (first.accept_edge - both_release) / 2));

    if (variant == RESET_AXIL) begin
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONFIG, push_depth);
      reg_expect(REG_TABLE_INDEX, index);
      reg_expect(REG_TABLE_DATA_LO, low);
      reg_expect(REG_TABLE_DATA_HI, high);
      reg_expect(REG_TABLE_COMMAND, code << 4);
      check_counters(where);
      reg_write(REG_CONTROL, 0);
    end else begin
      check_reset_values();
      reg_expect(REG_TABLE_INDEX, index);
      reg_expect(REG_TABLE_DATA_LO, low);
      reg_expect(REG_TABLE_DATA_HI, high);
      reg_expect(REG_TABLE_COMMAND, code << 4);
    end
  endtask

  // bit 0 alone is stored, under wstrb[0], at every byte address of the word and at no other word
  task automatic control_register();
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 32'h0000_0000, OKAY, 4'b1110);
    reg_expect(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE, OKAY, 4'b0001);
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, OKAY, 4'b1110);
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 32'h0000_0001, OKAY, 4'b0001);
    for (int a = 0; a < 4; a++)
      reg_expect(REG_CONTROL + 12'(a), 1);
    reg_write(REG_CONTROL + 12'h3, 0, OKAY, 4'b0000);
    reg_expect(REG_CONTROL, 1);

    // the words around it and its aliases in the other address bits
    reg_write(REG_CONFIG, 0);
    reg_write(12'h00C, 0, DECERR);
    reg_write(12'h808, 0, DECERR);
    reg_write(12'h108, 0);
    reg_expect(REG_CONTROL, 1);
    reg_expect(12'h00C, 0, DECERR);
    reg_expect(12'h808, 0, DECERR);
    reg_expect(REG_CONFIG, push_depth);
    reg_write(REG_CONTROL + 12'h2, 32'h8000_0000);
    reg_expect(REG_CONTROL, 0);
  endtask

  // register map
  task automatic run_registers();
    access_t write_result;
    access_t read_result;
    logic [31:0] data;
    int spare;
    int code;
    int index;
    logic [63:0] value;
    logic [11:0] holes [8] = '{12'h024, 12'h00C, 12'h020, 12'h0FC, 12'h12C, 12'h130, 12'h800, 12'hFFC};

    for (int a = 0; a < 4; a++)
      reg_expect(REG_ID + 12'(a), ID_VALUE);

    foreach (holes[i]) begin
      reg_expect(holes[i], 0, DECERR);
      reg_write(holes[i], 32'hFFFF_FFFF, DECERR);
    end
    reg_write(REG_ID, 0);
    reg_write(REG_CONFIG, 0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, push_depth);
    reg_write(REG_COUNTERS, 32'h55);
    reg_write(REG_COUNTERS + 12'h28, 32'h55);
    reg_expect(REG_COUNTERS, 0);
    reg_expect(REG_COUNTERS + 12'h28, 0);
    control_register();

    // byte strobes and unused bits
    reg_write(REG_TABLE_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_INDEX, 32'h1FF);
    reg_write(REG_TABLE_INDEX, 0, OKAY, 4'b0010);
    reg_expect(REG_TABLE_INDEX, 32'h0FF);
    reg_write(REG_TABLE_INDEX, 32'h1AA, OKAY, 4'b0001);
    reg_expect(REG_TABLE_INDEX, 32'h0AA);
    reg_write(REG_TABLE_DATA_LO, 0);
    reg_write(REG_TABLE_DATA_LO, 32'hAABB_CCDD, OKAY, 4'b0101);
    reg_expect(REG_TABLE_DATA_LO, 32'h00BB_00DD);
    reg_write(REG_TABLE_DATA_LO, 32'h1122_3344, OKAY, 4'b1010);
    reg_expect(REG_TABLE_DATA_LO, 32'h11BB_33DD);
    reg_write(REG_TABLE_DATA_HI, 0);
    reg_write(REG_TABLE_DATA_HI, 32'hAA65_BB21, OKAY, 4'b0101);
    reg_expect(REG_TABLE_DATA_HI, 32'h0065_0021);
    reg_write(REG_TABLE_DATA_HI, 32'h87CC_43DD, OKAY, 4'b1010);
    reg_expect(REG_TABLE_DATA_HI, 32'h8765_4321);
    reg_read(REG_TABLE_COMMAND, data);
    reg_write(REG_TABLE_COMMAND, 32'hFFFF_FF00, OKAY, 4'b1110);
    reg_expect(REG_TABLE_COMMAND, data);
    reg_expect(REG_TABLE_DATA_LO, 32'h11BB_33DD);

    // table codes with no table
    for (int c = 5; c < 8; c++) begin
      reg_write(REG_TABLE_COMMAND, c << 4, SLVERR);
      reg_write(REG_TABLE_COMMAND, c << 4 | 1, SLVERR);
    end
    reg_expect(REG_TABLE_DATA_LO, 32'h11BB_33DD);
    reg_expect(REG_TABLE_DATA_HI, 32'h8765_4321);

    // each table through its spare entries, with index bits that the table does not use
    spare = 0;
    for (int k = 0; k < op_count; k++) begin
      if (int'(op_mem[k][3:0]) != OP_SPARE)
        continue;
      code = int'(op_mem[k][7:4]);
      index = int'(op_mem[k][19:8]);
      value = op_mem[k][127:64];
      table_expect(code, index | (code >= 3 ? 32'h1C0 : 0), op_mem[k][191:128]);
      reg_write(REG_TABLE_DATA_HI, 32'hFFFF_FFFF);
      reg_write(REG_TABLE_DATA_LO, 32'hFFFF_FFFF);
      // bits that the table does not hold are set on the way in and must read 0 on the way out
      reg_write(REG_TABLE_INDEX, index | (code >= 3 ? 32'h040 : 0));
      reg_write(REG_TABLE_DATA_LO, value[31:0] | ~table_mask(code)[31:0]);
      if (code < 2)
        reg_write(REG_TABLE_DATA_HI, value[63:32]);
      reg_write(REG_TABLE_COMMAND, code << 4 | 1);
      reg_expect(REG_TABLE_COMMAND, code << 4 | 1);
      reg_write(REG_TABLE_DATA_HI, 32'hFFFF_FFFF);
      reg_write(REG_TABLE_DATA_LO, 32'hFFFF_FFFF);
      reg_write(REG_TABLE_INDEX, index);
      reg_write(REG_TABLE_COMMAND, 32'hFFFF_FF0E | code << 4);
      reg_expect(REG_TABLE_COMMAND, code << 4);
      reg_expect(REG_TABLE_DATA_LO, value[31:0] & table_mask(code));
      reg_expect(REG_TABLE_DATA_HI, value[63:32] & (table_mask(code) >> 32));
      spare++;
    end
    if (spare == 0)
      error("no spare table entries in the cases");

    // a read accepted after a write is carried out after it
    fork
      axil_write(REG_TABLE_INDEX, 32'h0A5, 4'hF, write_result);
      begin
        @(posedge axil_clk);
        while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1))
          @(posedge axil_clk);
        #(quarter);
        axil_read(REG_TABLE_INDEX, read_result);
      end
    join
    if (read_result.data !== 32'h0A5 || read_result.resp !== OKAY)
      error($sformatf("read after a write of TABLE_INDEX gave %h", read_result.data));

    // a write and a read accepted together may be ordered either way
    fork
      axil_write(REG_TABLE_INDEX, 32'h15A, 4'hF, write_result);
      axil_read(REG_TABLE_INDEX, read_result);
    join
    if (read_result.data !== 32'h0A5 && read_result.data !== 32'h15A)
      error($sformatf("read beside a write of TABLE_INDEX gave %h", read_result.data));
    reg_expect(REG_TABLE_INDEX, 32'h15A);

    // AW ahead of W, then W ahead of AW
    s_axil_awaddr = REG_TABLE_INDEX;
    s_axil_awvalid = 1'b1;
    cycles(6);
    axil_write(REG_TABLE_INDEX, 32'h033, 4'hF, write_result);
    s_axil_wdata = 32'h044;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    cycles(6);
    axil_write(REG_TABLE_INDEX, 32'h044, 4'hF, write_result);
    reg_expect(REG_TABLE_INDEX, 32'h044);

    // responses held while bready and rready are low
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    fork
      axil_write(REG_TABLE_DATA_HI, 32'h0BAD_F00D, 4'hF, write_result);
      axil_read(REG_ID, read_result);
      begin
        cycles(12);
        s_axil_bready = 1'b1;
        cycles(4);
        s_axil_rready = 1'b1;
      end
    join
    if (write_result.resp !== OKAY || read_result.resp !== OKAY || read_result.data !== ID_VALUE)
      error("a response held by bready or rready was lost");
    reg_expect(REG_TABLE_DATA_HI, 32'h0BAD_F00D);

    // the next access presented right after each handshake, while the one before is outstanding
    back_to_back_writes(3, '{REG_TABLE_INDEX, REG_TABLE_DATA_LO, REG_TABLE_DATA_HI, REG_TABLE_INDEX},
                        '{32'h0C3, 32'h1234_5678, 32'h9ABC_DEF0, 32'h0});
    back_to_back_reads(5, '{REG_TABLE_INDEX, REG_ID, REG_TABLE_DATA_LO, REG_TABLE_DATA_HI, REG_CONFIG,
                            REG_ID, REG_ID, REG_ID},
                       '{32'h0C3, ID_VALUE, 32'h1234_5678, 32'h9ABC_DEF0, push_depth, ID_VALUE, ID_VALUE,
                         ID_VALUE});

    run_ops();
    run_segments();
    wait_drained("frames");
    cycles(SETTLE_CYCLES);
    reg_read(REG_COUNTERS, data);
    counter_sum[COUNT_FRAMES_IN] += data;
    reg_expect(REG_COUNTERS, 0);
    if (data != frame_count)
      error($sformatf("FRAMES_IN read %0d, expected %0d", data, frame_count));
    final_checks(1'b1);

    registers_after_reset(RESET_CORE);
    registers_after_reset(RESET_BOTH);
    registers_after_reset(RESET_AXIL);
  endtask

  // resets
  task automatic collect_spares();
    for (int k = 0; k < op_count; k++) begin
      if (int'(op_mem[k][3:0]) == OP_SPARE) begin
        spare_index.push_back(k);
        spare_value.push_back(op_mem[k][191:128]);
        spare_other.push_back(op_mem[k][127:64]);
      end
    end
    if (spare_index.size() == 0)
      error("no spare table entries in the cases");
  endtask

  task automatic expect_register(input string where, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
  endtask

  // a register that a reset cut an access to short holds the value before it or after it
  task automatic expect_kept(input string where, input logic [11:0] address, input logic [31:0] old_value,
                             input logic [31:0] new_value, input bit settled);
    logic [31:0] value;
    reg_read(address, value);
    if (value === new_value || !settled && value === old_value)
      return;
    if (settled)
      error($sformatf("%s: register %h reads %h, expected %h", where, address, value, new_value));
    else
      error($sformatf("%s: register %h reads %h, expected %h or %h", where, address, value, old_value, new_value));
  endtask

  // drive the resets from the current drive point: core_rst_n is sampled low by length edges from
  // the next edge on, axil_rst_n by the same count, offset as the variant gives
  task automatic hold_resets(input int variant, input int length);
    int core_from;
    int core_to;
    int axil_from;
    int axil_to;
    int span;
    core_from = 0;
    core_to = 0;
    axil_from = 0;
    axil_to = 0;
    case (variant)
      RESET_CORE: core_to = length;
      RESET_AXIL: axil_to = length;
      RESET_BOTH: begin
        core_to = length;
        axil_to = length;
      end
      RESET_CORE_FIRST: begin
        core_to = length;
        axil_from = 5;
        axil_to = length + 5;
      end
      RESET_AXIL_FIRST: begin
        axil_to = length;
        core_from = 3;
        core_to = length + 3;
      end
      default: ;
    endcase
    span = core_to > axil_to ? core_to : axil_to;
    for (int c = 0; c < span; c++) begin
      core_rst_n = !(c >= core_from && c < core_to);
      axil_rst_n = !(c >= axil_from && c < axil_to);
      cycles(1);
    end
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  // an access accepted at the first axil_clk edge of a core reset, or outstanding then, is answered SLVERR
  function automatic int access_outcome(access_t result);
    longint core_edge;
    core_edge = core_reset_first < 0 ? 64'h7FFF_FFFF_FFFF : core_reset_first;
    if (result.aborted)
      return OUTCOME_DROPPED;
    if (!result.responded)
      return OUTCOME_LOST;
    if (result.accept_edge > core_edge && result.accept_edge < both_release)
      return OUTCOME_DURING;
    if (result.accept_edge > core_edge)
      return OUTCOME_AFTER;
    if (result.response_edge <= core_edge)
      return OUTCOME_BEFORE;
    return OUTCOME_SLVERR;
  endfunction

  task automatic reset_case(input int variant, input int phase, input int access, input int delay,
                            input int length, input int traffic);
    access_t interrupted;
    access_t after;
    int spare;
    int k;
    int code;
    int index;
    int outcome;
    int waited;
    logic [63:0] written;
    logic [63:0] entry;
    logic [31:0] index_before;
    logic [31:0] index_new;
    logic [31:0] command_before;
    logic [31:0] command_new;
    logic [31:0] low_before;
    logic [31:0] high_before;
    logic [63:0] loaded;
    logic [31:0] control;
    bit core_hit;
    bit settled;
    string where;

    where = $sformatf("reset variant %0d, phase %0d, access %0d, delay %0d", variant, phase, access, delay);
    spare = spare_next % spare_index.size();
    spare_next++;
    k = spare_index[spare];
    code = int'(op_mem[k][7:4]);
    index = int'(op_mem[k][19:8]);
    written = spare_other[spare];
    index_new = 32'h100 | (spare_next & 32'hFF);
    core_hit = variant != RESET_AXIL;

    if (traffic > 0) begin
      sink_mode = traffic == 2 ? SINK_STOP_MID_FRAME : SINK_RANDOM;
      sink_b = 64;
      sink_stopped = 1'b0;
      source_stop = source_seq + 100000;
      waited = 0;
      while (traffic == 2 && !sink_stopped && waited < WAIT_LIMIT) begin
        cycles(1);
        waited++;
      end
      cycles(4);
    end

    if (access == ACCESS_TABLE_WRITE) begin
      reg_write(REG_TABLE_INDEX, index);
      reg_write(REG_TABLE_DATA_LO, written[31:0]);
      if (code < 2)
        reg_write(REG_TABLE_DATA_HI, written[63:32]);
      index_value = index;
    end else if (access == ACCESS_TABLE_READ) begin
      reg_write(REG_TABLE_INDEX, index);
      index_value = index;
    end else if (access == ACCESS_CONTROL_WRITE) begin
      reg_write(REG_CONTROL, 0);
    end
    index_before = index_value;
    reg_read(REG_TABLE_COMMAND, command_before);
    reg_read(REG_TABLE_DATA_LO, low_before);
    reg_read(REG_TABLE_DATA_HI, high_before);

    core_reset_first = -1;
    axil_reset_first = -1;
    both_release = -1;
    fork
      begin
        case (access)
          ACCESS_TABLE_WRITE: axil_write(REG_TABLE_COMMAND, code << 4 | 1, 4'hF, interrupted);
          ACCESS_TABLE_READ: axil_write(REG_TABLE_COMMAND, code << 4, 4'hF, interrupted);
          ACCESS_INDEX_WRITE: axil_write(REG_TABLE_INDEX, index_new, 4'hF, interrupted);
          ACCESS_CONTROL_WRITE: axil_write(REG_CONTROL, 1, 4'hF, interrupted);
          default: axil_read(REG_TABLE_INDEX, interrupted);
        endcase
      end
      begin
        cycles(delay);
        if (phase >= 0 && (edge_count % 2 == 0) != (phase == 0))
          cycles(1);
        hold_resets(variant, length);
        if (traffic > 0) begin
          sink_mode = SINK_RANDOM;
          source_stop = source_seq + 4;
        end else begin
          // no frame behind a CONTROL write, whose bit may be either value until it is read
          source_stop = source_seq + (access == ACCESS_CONTROL_WRITE ? 0 : 1);
        end
        // the first cycle after the resets end
        if (access == ACCESS_INDEX_READ) begin
          axil_write(REG_TABLE_DATA_HI, 32'h5A5A_0000 | spare_next, 4'hF, after);
        end else begin
          axil_read(REG_ID, after);
          if (after.data !== ID_VALUE)
            error($sformatf("%s: ID read in the first cycle after the reset gave %h", where, after.data));
        end
        if (!after.responded || after.resp !== OKAY)
          error($sformatf("%s: access in the first cycle after the reset answered %b", where, after.resp));
        if (after.accept_edge > both_release + READY_LIMIT)
          error($sformatf("%s: access in the first cycle after the reset accepted %0d cycles after it",
                          where, (after.accept_edge - both_release) / 2));
      end
    join

    // the interrupted access
    outcome = access_outcome(interrupted);
    outcomes[outcome]++;
    if (access == ACCESS_CONTROL_WRITE)
      control_outcomes[outcome]++;
    case (outcome)
      OUTCOME_LOST: error($sformatf("%s: no response", where));
      OUTCOME_DURING: error($sformatf("%s: accepted at edge %0d during the core reset", where, interrupted.accept_edge));
      OUTCOME_DROPPED: if (axil_reset_first < 0) error($sformatf("%s: aborted without an axil reset", where));
      OUTCOME_SLVERR: begin
        if (interrupted.resp !== SLVERR)
          error($sformatf("%s: outstanding at the core reset, answered %b, expected SLVERR", where,
                          interrupted.resp));
        if (access == ACCESS_INDEX_READ && interrupted.data !== 0)
          error($sformatf("%s: read answered with SLVERR returned %h", where, interrupted.data));
      end
      default: begin
        if (interrupted.resp !== OKAY)
          error($sformatf("%s: response %b, expected OKAY", where, interrupted.resp));
        if (outcome == OUTCOME_AFTER && interrupted.accept_edge > both_release + READY_LIMIT)
          error($sformatf("%s: waiting request accepted %0d cycles after the reset", where,
                          (interrupted.accept_edge - both_release) / 2));
        if (access == ACCESS_INDEX_READ && interrupted.data !== index_before)
          error($sformatf("%s: TABLE_INDEX read %h", where, interrupted.data));
      end
    endcase

    sink_mode = SINK_ALWAYS;
    wait_sent(source_stop);
    source_stop = source_seq;
    wait_drained(where);

    // Registers of the table interface: neither reset changes them. An access answered before the reset or
    // accepted after it has taken effect, and one that the reset cut short may or may not have.
    settled = outcome == OUTCOME_BEFORE || outcome == OUTCOME_AFTER;
    command_new = code << 4 | int'(access == ACCESS_TABLE_WRITE);
    loaded = spare_value[spare] & table_mask(code);
    if (access == ACCESS_INDEX_WRITE)
      expect_kept(where, REG_TABLE_INDEX, index_before, index_new, settled);
    else
      expect_register(where, REG_TABLE_INDEX, index_before);
    if (access == ACCESS_TABLE_WRITE || access == ACCESS_TABLE_READ)
      expect_kept(where, REG_TABLE_COMMAND, command_before, command_new, settled);
    else
      expect_register(where, REG_TABLE_COMMAND, command_before);
    if (access == ACCESS_TABLE_READ) begin
      expect_kept(where, REG_TABLE_DATA_LO, low_before, loaded[31:0], settled);
      expect_kept(where, REG_TABLE_DATA_HI, high_before, loaded[63:32], settled);
    end else begin
      expect_register(where, REG_TABLE_DATA_LO, low_before);
      expect_register(where, REG_TABLE_DATA_HI, access == ACCESS_INDEX_READ ? 32'h5A5A_0000 | spare_next : high_before);
    end

    // the spare entry is whole, old or new
    if (access == ACCESS_TABLE_WRITE) begin
      if (outcome == OUTCOME_AFTER) begin
        // the command after the core reset uses the index and data written before it
        table_expect(code, index, written);
        spare_other[spare] = spare_value[spare];
        spare_value[spare] = written;
      end else begin
        table_read(code, index, entry);
        if (entry !== (spare_value[spare] & table_mask(code)) && entry !== (written & table_mask(code)))
          error($sformatf("%s: table %0d entry %0d reads %h, neither %h nor %h", where, code, index, entry,
                          spare_value[spare] & table_mask(code), written & table_mask(code)));
        else if (outcome == OUTCOME_BEFORE && entry !== (written & table_mask(code)))
          error($sformatf("%s: table write answered OKAY but not carried out", where));
        if (entry === (written & table_mask(code))) begin
          spare_other[spare] = spare_value[spare];
          spare_value[spare] = written;
        end
      end
    end else if (access == ACCESS_TABLE_READ) begin
      table_expect(code, index, spare_value[spare]);
    end

    // CONTROL: a write cut short by the core reset has no effect after it, one dropped by the port reset may
    if (access == ACCESS_CONTROL_WRITE) begin
      reg_read(REG_CONTROL, control);
      if (outcome == OUTCOME_DROPPED) begin
        if (control !== 0 && control !== 1)
          error($sformatf("%s: CONTROL reads %h", where, control));
      end else if (control !== 32'(outcome == OUTCOME_AFTER || !core_hit && outcome == OUTCOME_BEFORE)) begin
        error($sformatf("%s: CONTROL reads %h after a write of 1 %s", where, control, outcome_names[outcome]));
      end
      reg_write(REG_CONTROL, 0);
    end
    reg_read(REG_TABLE_INDEX, index_value);
  endtask

  // a table access held by a stopped output
  task automatic stall_output();
    int waited;
    sink_mode = SINK_STOP_MID_FRAME;
    sink_stopped = 1'b0;
    source_stop = source_seq + 100000;
    waited = 0;
    while (!sink_stopped && waited < WAIT_LIMIT) begin
      cycles(1);
      waited++;
    end
    // enough for the frames behind the stopped beat to fill the output stage
    cycles(48);
  endtask

  task automatic drain_output(input string where);
    sink_mode = SINK_ALWAYS;
    source_stop = source_seq + 1;
    wait_sent(source_stop);
    source_stop = source_seq;
    wait_drained(where);
  endtask

  task automatic table_read_held();
    access_t command;
    logic [31:0] low;
    logic [31:0] high;
    longint released;
    int code;
    int index;
    logic [63:0] expected;
    code = int'(op_mem[spare_index[0]][7:4]);
    index = int'(op_mem[spare_index[0]][19:8]);
    expected = spare_value[0] & table_mask(code);
    stall_output();
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_DATA_LO, ~expected[31:0]);
    reg_write(REG_TABLE_DATA_HI, ~expected[63:32]);
    released = -1;
    fork
      begin
        axil_write(REG_TABLE_COMMAND, code << 4, 4'hF, command);
        reg_read(REG_TABLE_DATA_LO, low);
        reg_read(REG_TABLE_DATA_HI, high);
      end
      begin
        cycles(40);
        released = edge_count;
        sink_mode = SINK_ALWAYS;
      end
    join
    if (command.resp !== OKAY || command.response_edge <= released)
      error($sformatf("table read answered %b at edge %0d, while the output was stopped until edge %0d",
                      command.resp, command.response_edge, released));
    if ({high, low} !== expected)
      error($sformatf("table read held by the output: data registers read %h, expected %h", {high, low}, expected));
    drain_output("table read held by the output");
    index_value = index;
  endtask

  // A table write waits behind the stopped output while axil_rst_n pulses, so the register port comes back
  // with the core side still busy and queues the next two accesses. They must run in the order accepted.
  bit order_read_done;
  bit order_write_done;
  access_t order_read;
  access_t order_write;

  task automatic order_after_port_reset(input bit read_first);
    access_t command;
    int spare;
    int code;
    int index;
    int waited;
    logic [31:0] index_new;
    logic [31:0] expected;
    string where;
    where = read_first ? "read then write of TABLE_INDEX after an axil reset"
                       : "write then read of TABLE_INDEX after an axil reset";
    spare = 1 % spare_index.size();
    code = int'(op_mem[spare_index[spare]][7:4]);
    index = int'(op_mem[spare_index[spare]][19:8]);
    index_new = index ^ (read_first ? 32'h0C3 : 32'h13C);
    stall_output();
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_DATA_LO, spare_value[spare][31:0]);
    reg_write(REG_TABLE_DATA_HI, spare_value[spare][63:32]);
    fork
      axil_write(REG_TABLE_COMMAND, code << 4 | 1, 4'hF, command);
      begin
        cycles(8);
        hold_resets(RESET_AXIL, RESET_CYCLES);
      end
    join
    if (!command.accepted)
      error($sformatf("%s: the table write was not accepted before the reset", where));
    cycles(2 * READY_LIMIT);

    order_read_done = 1'b0;
    order_write_done = 1'b0;
    fork
      begin
        if (!read_first) begin
          @(posedge axil_clk);
          #(quarter);
        end
        axil_read(REG_TABLE_INDEX, order_read);
        order_read_done = 1'b1;
      end
      begin
        if (read_first) begin
          @(posedge axil_clk);
          #(quarter);
        end
        axil_write(REG_TABLE_INDEX, index_new, 4'hF, order_write);
        order_write_done = 1'b1;
      end
    join_none
    cycles(24);
    sink_mode = SINK_ALWAYS;
    waited = 0;
    while (!(order_read_done && order_write_done) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (!(order_read_done && order_write_done)) begin
      error($sformatf("%s: read answered %b, write answered %b, 400 cycles after the output moved", where,
                      order_read_done, order_write_done));
      finish_run();
      return;
    end

    if ((order_read.accept_edge < order_write.accept_edge) != read_first)
      error($sformatf("%s: read accepted at edge %0d, write at edge %0d", where, order_read.accept_edge,
                      order_write.accept_edge));
    expected = read_first ? index : index_new;
    if (order_read.resp !== OKAY || order_write.resp !== OKAY || order_read.data !== expected)
      error($sformatf("%s: read gave %h (%b), expected %h, write answered %b", where, order_read.data,
                      order_read.resp, expected, order_write.resp));
    drain_output(where);
    // the write that the reset cut rewrote the entry with its own contents, so either outcome reads the same
    table_expect(code, index, spare_value[spare]);
    index_value = index;
  endtask

  // A core reset while packet in, packet out or both are part way through a frame. The drive point is
  // a quarter period after an edge, so the reset is sampled at the next edge: a beat taken there still
  // counts at the output, and one presented there is not accepted.
  function automatic bit output_open_next();
    int remaining;
    if (!output_active || output_beat == 0)
      return 1'b0;
    remaining = beats_of(expect_length(frame_expect(output_frame.frame, 0))) - output_beat;
    return remaining >= 2;
  endfunction

  task automatic reset_mid_frame(input int cut, input int phase, input int variant);
    string where;
    int waited;
    int tries;
    int whole_before;
    bit found;
    bit parity;
    where = $sformatf("core reset with %s part way through a frame, phase %0d, variant %0d",
                      cut == CUT_INPUT ? "packet in" : cut == CUT_OUTPUT ? "packet out" : "both streams",
                      phase, variant);
    sink_mode = SINK_ALWAYS;
    found = 1'b0;
    tries = 0;
    while (!found && tries < 40) begin
      if (cut == CUT_INPUT) begin
        // one frame into an idle block, so the output is still empty while its later beats wait
        source_stop = source_seq;
        wait_drained(where);
        cycles(4);
        source_stop = source_seq + 1;
      end else begin
        source_stop = source_seq + 100000;
      end
      waited = 0;
      while (!found && waited < 64) begin
        cycles(1);
        waited++;
        parity = edge_count % 2 == 0;
        if (parity != (phase == 0))
          continue;
        case (cut)
          CUT_INPUT: found = source_beat != 0 && !output_active && m_axis_tvalid === 1'b0;
          CUT_OUTPUT: found = source_beat == 0 && output_open_next();
          default: found = source_beat != 0 && output_open_next();
        endcase
      end
      tries++;
    end
    if (!found) begin
      error($sformatf("%s: the frame state was not reached", where));
      return;
    end

    whole_before = whole_after_reset;
    core_reset_first = -1;
    axil_reset_first = -1;
    both_release = -1;
    hold_resets(variant, RESET_CYCLES);
    if (input_open_at_reset != (cut != CUT_OUTPUT) || output_open_at_reset != (cut != CUT_INPUT))
      error($sformatf("%s: at the reset packet in was %s and packet out %s", where,
                      input_open_at_reset ? "open" : "closed", output_open_at_reset ? "open" : "closed"));

    // traffic resumes at the next frame's first beat
    source_stop = source_seq + 100000;
    waited = 0;
    while (whole_after_reset == whole_before && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (whole_after_reset == whole_before)
      error($sformatf("%s: no whole frame out in the 400 cycles after the reset", where));
    cycles(16);
    source_stop = source_seq + 1;
    wait_sent(source_stop);
    source_stop = source_seq;
    wait_drained(where);
    check_counters(where);
  endtask

  task automatic report_outcomes();
    $display("accesses met by a reset: %0d answered before it, %0d answered SLVERR, %0d accepted after it, %0d dropped",
             outcomes[OUTCOME_BEFORE], outcomes[OUTCOME_SLVERR], outcomes[OUTCOME_AFTER], outcomes[OUTCOME_DROPPED]);
    if (control_outcomes.sum() > 0)
      $display("CONTROL writes among them: %0d answered before it, %0d answered SLVERR, %0d accepted after it, %0d dropped",
               control_outcomes[OUTCOME_BEFORE], control_outcomes[OUTCOME_SLVERR], control_outcomes[OUTCOME_AFTER],
               control_outcomes[OUTCOME_DROPPED]);
  endtask

  task automatic run_reset();
    int variants [4] = '{RESET_CORE, RESET_CORE, RESET_AXIL, RESET_AXIL};
    int accesses [4] = '{ACCESS_TABLE_WRITE, ACCESS_INDEX_READ, ACCESS_TABLE_WRITE, ACCESS_INDEX_READ};
    int traffic [4] = '{2, 1, 1, 1};
    int delays [4] = '{3, 0, 2, 1};
    collect_spares();
    frame_wrap = segment_field(0, 16, 16);
    source_mode = segment_field(0, 32, 4);
    source_param = segment_field(0, 80, 8);
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < 4; c++) begin
        reset_case(variants[c], phase, accesses[c], delays[c] + phase, RESET_CYCLES + 3 * c, traffic[c]);
        check_counters($sformatf("after reset case %0d, phase %0d", c, phase));
      end
    end
    if (cut_frames == 0)
      error("no core reset met a frame part way through the output");
    $display("reset cases: core resets met %0d frames part way out, %0d part way in, %0d both", cut_frames,
             cut_inputs, cut_both);
    for (int phase = 0; phase < 2; phase++)
      for (int cut = CUT_INPUT; cut <= CUT_BOTH; cut++)
        reset_mid_frame(cut, phase, cut == CUT_BOTH && phase == 1 ? RESET_BOTH : RESET_CORE);
    $display("mid-frame resets: %0d whole frames out first after a core reset", whole_after_reset);
    table_read_held();
    order_after_port_reset(1'b1);
    order_after_port_reset(1'b0);
    check_counters("after the accesses held by the output");
    report_outcomes();
    lag_resets();
    final_checks(1'b0);
  endtask

  // A core reset while the output FIFO holds lag, then traffic with the sink always ready. The rate rule
  // and the latency bound start again from the first beat accepted after the reset.
  task automatic lag_reset_segment(input int segment);
    int first;
    int count;
    int frames_before;
    int length;
    int variant;
    int whole_before;
    string label;
    first = segment_field(segment, 0, 16);
    count = segment_field(segment, 16, 16);
    frames_before = segment_field(segment, 88, 8);
    length = segment_field(segment, 96, 8);
    variant = segment_field(segment, 104, 4);

    wait_drained($sformatf("segment %0d", segment));
    frame_wrap = 0;
    source_seq = first;
    source_mode = segment_field(segment, 32, 4);
    source_param = segment_field(segment, 80, 8);
    sink_mode = segment_field(segment, 36, 4);
    sink_b = segment_field(segment, 48, 8);
    segment_first = first;
    segment_anchor = -1;
    segment_now = segment;
    label = rate_case_name(segment_field(segment, 112, 16));
    rate_case = {label, ", before the reset"};
    start_rate_tally(sink_mode == SINK_ALWAYS);

    // build lag
    source_stop = first + count;
    wait_sent(first + frames_before);
    if (sink_mode == SINK_ALWAYS && owed_beats < LAG_AT_RESET)
      error($sformatf("%s: %0d extra beats owed at the reset, expected %0d or more", case_label(), owed_beats,
                      LAG_AT_RESET));
    if (m_axis_tvalid !== 1'b1 || pending_sent < 2)
      error($sformatf("%s: %0d frames at the output at the reset", case_label(), pending_sent));
    $display("%s: core reset of %0d edges, variant %0d, with %0d extra beats owed and %0d frames at the output",
             case_label(), length, variant, owed_beats, pending_sent);
    if (rate_judged)
      report_rate_tally();

    // reset, then the rest of the frames
    whole_before = whole_after_reset;
    sink_mode = SINK_ALWAYS;
    rate_case = {label, ", after the reset"};
    start_rate_tally(1'b1);
    core_reset_first = -1;
    axil_reset_first = -1;
    both_release = -1;
    hold_resets(variant, length);
    wait_sent(first + count);
    wait_drained(case_label());
    if (whole_after_reset == whole_before)
      error($sformatf("%s: no whole frame out after the reset", case_label()));
    report_rate_tally();
    rate_judged = 1'b0;
    check_counters(case_label());
    rate_case = "";
    cycles(segment_field(segment, 64, 16));
  endtask

  task automatic lag_resets();
    int segments;
    segments = 0;
    for (int s = 1; s < segment_count; s++) begin
      if (segment_field(s, 56, 8) & (1 << SEGMENT_CORE_RESET)) begin
        lag_reset_segment(s);
        segments++;
      end
    end
    $display("lag resets: %0d segments", segments);
  endtask

  task automatic run_reset_min();
    access_t result;
    longint start;
    int span;
    int number;
    collect_spares();

    // span of a table write, from its command to its response
    reg_write(REG_TABLE_INDEX, int'(op_mem[spare_index[0]][19:8]));
    reg_write(REG_TABLE_DATA_LO, spare_value[0][31:0]);
    reg_write(REG_TABLE_DATA_HI, spare_value[0][63:32]);
    start = edge_count;
    axil_write(REG_TABLE_COMMAND, int'(op_mem[spare_index[0]][7:4]) << 4 | 1, 4'hF, result);
    span = int'(result.response_edge - start) + 3;
    $display("table write takes %0d core cycles from command to response", span - 3);

    number = 0;
    for (int access = 0; access <= ACCESS_CONTROL_WRITE; access++) begin
      for (int variant = 0; variant < 5; variant++) begin
        for (int delay = 0; delay <= span; delay++) begin
          reset_case(variant, -1, access, delay, RESET_CYCLES, 0);
          if (number % 8 == 7)
            check_counters($sformatf("after reset case %0d", number));
          number++;
        end
      end
    end
    report_outcomes();
    final_checks(1'b0);
  endtask

  // A reset ends an epoch of CONTROL as a write does. The frames behind it use the value that the reset
  // leaves, or that the access in the first cycle after it writes.
  task automatic control_reset(input int variant, input bit write_first, input logic [31:0] data,
                               input logic [31:0] expected);
    access_t after;
    string where;
    where = $sformatf("CONTROL at reset variant %0d", variant);
    wait_drained(where);
    check_counters(where);
    core_reset_first = -1;
    axil_reset_first = -1;
    both_release = -1;
    hold_resets(variant, RESET_CYCLES);
    epoch_accepts.push_back(edge_count);
    epoch_responses.push_back(edge_count);

    if (write_first)
      axil_write(REG_CONTROL, data, 4'hF, after);
    else
      axil_read(REG_CONTROL, after);
    if (!after.responded || after.resp !== OKAY)
      error($sformatf("%s: %s in the first cycle after the reset answered %b", where, write_first ? "write" : "read",
                      after.resp));
    if (after.accept_edge > both_release + READY_LIMIT)
      error($sformatf("%s: access in the first cycle after the reset accepted %0d cycles after it", where,
                      (after.accept_edge - both_release) / 2));
    if (!write_first && after.data !== expected)
      error($sformatf("%s: CONTROL read %h in the first cycle after the reset, expected %h", where, after.data,
                      expected));
    reg_expect(REG_CONTROL, expected);
  endtask

  task automatic run_control();
    reg_expect(REG_CONTROL, 0);
    epoch_bound = 0;
    epoch_free = 0;
    fork
      run_segments();
      run_ops();
    join
    final_checks(1'b0);
    $display("KEEP_IP_HEADER: %0d frames out bound to one value, %0d free between a CONTROL write and its response",
             epoch_bound, epoch_free);
  endtask

  // Table accesses held by a stopped output. A first access meets the stall at some point of its way through
  // the lookup stages, and the next access, of another table, is made while it may still stand there. The
  // sink comes back a while after the next command is presented, or at the case's limit.
  bit held_next_sent;

  function automatic table_access_t op_access(int k);
    table_access_t access;
    access.code = int'(op_mem[k][7:4]);
    access.index = int'(op_mem[k][19:8]);
    access.write = op_mem[k][36];
    access.value = op_mem[k][127:64];
    return access;
  endfunction

  task automatic prepare_access(input table_access_t access);
    reg_write(REG_TABLE_INDEX, access.index);
    if (access.write) begin
      reg_write(REG_TABLE_DATA_LO, access.value[31:0]);
      reg_write(REG_TABLE_DATA_HI, access.value[63:32]);
    end
  endtask

  task automatic check_access(input string where, input table_access_t access, input access_t command);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    if (!command.responded || command.resp !== OKAY)
      error($sformatf("%s: table %0d access (write %b) of entry %0d answered %b", where, access.code, access.write,
                      access.index, command.resp));
    if (access.write)
      return;
    expected = access.value & table_mask(access.code);
    reg_read(REG_TABLE_DATA_LO, low);
    reg_read(REG_TABLE_DATA_HI, high);
    if ({high, low} !== expected)
      error($sformatf("%s: table %0d read of entry %0d loaded %h, expected %h", where, access.code, access.index,
                      {high, low}, expected));
  endtask

  task automatic held_access_case(input int k);
    table_access_t first;
    table_access_t next;
    access_t first_command;
    access_t next_command;
    int frame;
    int count;
    int stall_start;
    int first_delay;
    int resume_delay;
    int stall_limit;
    int waited;
    longint stalled;
    string where;
    first = op_access(k);
    next = op_access(k + 1);
    frame = int'(op_mem[k][35:20]);
    count = int'(op_mem[k][47:40]);
    stall_start = int'(op_mem[k][55:48]);
    first_delay = int'(op_mem[k][63:56]);
    resume_delay = int'(op_mem[k + 1][47:40]);
    stall_limit = int'(op_mem[k + 1][63:48]);
    where = $sformatf("held access case %0d", k / 2);
    segment_now = 0;
    rate_case = where;

    sink_mode = SINK_ALWAYS;
    wait_drained(where);
    prepare_access(first);

    // frames, then the stall
    source_seq = frame;
    source_stop = frame + count;
    waited = 0;
    while (source_seq == frame && source_beat == 0 && waited < WAIT_LIMIT) begin
      cycles(1);
      waited++;
    end
    cycles(stall_start);
    sink_mode = SINK_HELD;
    stalled = edge_count;

    held_next_sent = 1'b0;
    fork
      begin
        cycles(first_delay);
        axil_write(REG_TABLE_COMMAND, first.code << 4 | int'(first.write), 4'hF, first_command);
        check_access({where, ", first access"}, first, first_command);
        prepare_access(next);
        held_next_sent = 1'b1;
        axil_write(REG_TABLE_COMMAND, next.code << 4 | int'(next.write), 4'hF, next_command);
        check_access({where, ", next access"}, next, next_command);
      end
      begin
        waited = 0;
        while (edge_count - stalled < stall_limit && !(held_next_sent && waited >= resume_delay)) begin
          cycles(1);
          if (held_next_sent)
            waited++;
        end
        sink_mode = SINK_ALWAYS;
      end
    join

    // a written entry reads back whole
    wait_sent(source_stop);
    wait_drained(where);
    if (first.write)
      table_expect(first.code, first.index, first.value);
    if (next.write)
      table_expect(next.code, next.index, next.value);
    rate_case = "";
  endtask

  task automatic run_held_access();
    int cases;
    cases = 0;
    for (int k = 0; k + 1 < op_count; k++) begin
      if (int'(op_mem[k][3:0]) == OP_HELD_FIRST && int'(op_mem[k + 1][3:0]) == OP_HELD_NEXT) begin
        held_access_case(k);
        cases++;
      end
    end
    $display("held accesses: %0d cases", cases);
    if (cases == 0)
      error("no held access cases");

    // frames that use the entries as the cases left them
    for (int s = 1; s < segment_count; s++) begin
      source_seq = segment_field(s, 0, 16);
      run_segment(s);
    end
    final_checks(1'b0);
  endtask

  // A table command after a reset uses the index and data that were written, or that a read access loaded,
  // before it. The command is presented during a core reset and held until the port takes it, or in a
  // cycle after the reset. Entry 0, which a command from cleared registers would reach, keeps its value.
  function automatic logic [63:0] loaded_entry(int code, int index);
    logic [63:0] value;
    value = 'x;
    for (int i = 0; i < load_count; i++)
      if (int'(load_mem[i][79:76]) == code && int'(load_mem[i][75:64]) == index)
        value = load_mem[i][63:0];
    return value;
  endfunction

  task automatic table_reset_case(input int k);
    access_t command;
    int code;
    int index;
    int form;
    int variant;
    int delay;
    logic [63:0] value;
    logic [63:0] old;
    logic [63:0] expected;
    logic [31:0] command_word;
    string where;
    code = int'(op_mem[k][7:4]);
    index = int'(op_mem[k][19:8]);
    form = int'(op_mem[k][39:36]);
    variant = int'(op_mem[k][43:40]);
    delay = int'(op_mem[k][51:44]);
    value = op_mem[k][127:64];
    old = op_mem[k][191:128];
    command_word = code << 4 | int'(form == ACROSS_WRITE);
    if (form == ACROSS_WRITE)
      where = "write";
    else if (form == ACROSS_READ)
      where = "read";
    else
      where = "read access, then data reads";
    where = $sformatf("table %0d %s across reset variant %0d", code, where, variant);
    if (delay == DURING_RESET)
      where = {where, ", command during the reset"};
    else
      where = {where, $sformatf(", %0d cycles after it", delay)};

    reg_write(REG_TABLE_INDEX, index);
    if (form == ACROSS_READ_FIRST) begin
      reg_write(REG_TABLE_DATA_LO, ~old[31:0]);
      reg_write(REG_TABLE_DATA_HI, ~old[63:32]);
      reg_write(REG_TABLE_COMMAND, code << 4);
    end else if (form == ACROSS_WRITE) begin
      reg_write(REG_TABLE_DATA_LO, value[31:0]);
      reg_write(REG_TABLE_DATA_HI, value[63:32]);
    end else begin
      reg_write(REG_TABLE_DATA_LO, ~old[31:0]);
      reg_write(REG_TABLE_DATA_HI, ~old[63:32]);
    end

    core_reset_first = -1;
    axil_reset_first = -1;
    both_release = -1;
    command = '{default: 0};
    fork
      hold_resets(variant, RESET_CYCLES);
      if (delay == DURING_RESET) begin
        cycles(3);
        axil_write(REG_TABLE_COMMAND, command_word, 4'hF, command);
      end
    join
    if (delay != DURING_RESET)
      cycles(delay);

    // a read access before the reset: the data registers still hold the entry, and a write puts it back
    if (form == ACROSS_READ_FIRST) begin
      expected = old & table_mask(code);
      expect_register(where, REG_TABLE_DATA_LO, expected[31:0]);
      expect_register(where, REG_TABLE_DATA_HI, expected[63:32]);
      expect_register(where, REG_TABLE_INDEX, index);
      expect_register(where, REG_TABLE_COMMAND, code << 4);
      reg_write(REG_TABLE_COMMAND, code << 4 | 1);
      table_expect(code, index, old);
      table_expect(code, 0, loaded_entry(code, 0));
      return;
    end

    if (delay != DURING_RESET)
      axil_write(REG_TABLE_COMMAND, command_word, 4'hF, command);
    if (!command.responded || command.resp !== OKAY)
      error($sformatf("%s: command answered %b", where, command.resp));
    if (delay == DURING_RESET && command.accept_edge < both_release)
      error($sformatf("%s: command accepted at edge %0d, before the reset ended at edge %0d", where,
                      command.accept_edge, both_release));
    if (command.accept_edge > both_release + READY_LIMIT && (delay == DURING_RESET || delay == 0))
      error($sformatf("%s: command accepted %0d cycles after the reset", where,
                      (command.accept_edge - both_release) / 2));
    expect_register(where, REG_TABLE_INDEX, index);
    expect_register(where, REG_TABLE_COMMAND, command_word);
    if (form == ACROSS_WRITE) begin
      expect_register(where, REG_TABLE_DATA_LO, value[31:0]);
      expect_register(where, REG_TABLE_DATA_HI, value[63:32]);
    end else begin
      expected = old & table_mask(code);
      expect_register(where, REG_TABLE_DATA_LO, expected[31:0]);
      expect_register(where, REG_TABLE_DATA_HI, expected[63:32]);
    end
    table_expect(code, index, value);
    table_expect(code, 0, loaded_entry(code, 0));
  endtask

  task automatic run_reset_table();
    int cases;
    cases = 0;
    for (int k = 0; k < op_count; k++) begin
      if (int'(op_mem[k][3:0]) == OP_TABLE_RESET) begin
        table_reset_case(k);
        cases++;
      end
    end
    $display("table accesses across a reset: %0d cases", cases);
    if (cases == 0)
      error("no table access across a reset");
    final_checks(1'b0);
  endtask

  // case sets: +test=A,B runs the cases of A, then those of B on the same block
  string set_names [$];

  function automatic void split_sets();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        set_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // The previous set has drained and its counters were read to zero, so the bookkeeping starts afresh.
  task automatic next_cases(input string name);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      expected_events[i] = 0;
      counter_sum[i] = 0;
    end
    mtu_seen = 0;
    source_seq = 0;
    source_stop = 0;
    source_mode = 0;
    sink_mode = SINK_ALWAYS;
    epoch_tracking = 1'b0;
    epoch_accepts.delete();
    epoch_responses.delete();
    accepted_queue.delete();
    load_cases(name);
    reg_expect(REG_CONFIG, push_depth);
    load_tables();
    cycles(20);
  endtask

  task automatic run_set(input string name);
    if (name == "workload") begin
      run_workload();
    end else if (name == "table" || name == "access" || name == "latency") begin
      run_with_ops();
    end else if (name == "drops") begin
      run_with_ops();
      check_high_bits();
    end else if (name == "registers") begin
      run_registers();
    end else if (name == "reset") begin
      run_reset();
    end else if (name == "reset_min") begin
      run_reset_min();
    end else if (name == "held_access") begin
      run_held_access();
    end else if (name == "reset_table") begin
      run_reset_table();
    end else if (name == "control") begin
      run_control();
    end else if (name == "mix") begin
      run_mix();
    end else if (name == "idle" || name == "backpressure" || name == "growth" || name == "pairs" || name == "shrink"
                 || name == "w4" || name == "gaps") begin
      run_segments();
      final_checks(1'b1);
    end else begin
      error($sformatf("no run named %s", name));
    end
  endtask

  // watchdog, whose limit grows with the passes of every case set loaded so far
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    wait (cases_loaded);
    while (edge_count < limit + 2 * pass_beats)
      @(posedge core_clk);
    error($sformatf("watchdog: run %s still going after %0d cycles", test_name, edge_count));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    source_random ^= seed * 32'h9E37_79B9;
    sink_random ^= seed * 32'h85EB_CA6B;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      expected_events[i] = 0;
      counter_sum[i] = 0;
      counter_last[i] = 0;
    end
    split_sets();
    load_cases(set_names[0]);
    power_up();
    check_identity();
    if (set_names[0] == "registers")
      check_reset_values();
    load_tables();
    cycles(20);
    foreach (set_names[i]) begin
      if (i > 0)
        next_cases(set_names[i]);
      epoch_tracking = variant_count > 1;
      run_set(set_names[i]);
    end
    finish_run();
  end

endmodule
