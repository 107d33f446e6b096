module hrw_input #(
  parameter int PUSH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         reset_port,
  input  logic         advance,
  input  logic         stage1_load,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [31:0]  s_axis_tuser,

  input  logic         table_waiting,
  input  logic [3:0]   fifo_count,
  input  logic         main_valid,
  input  logic         extra_valid,
  input  logic         stage6_none,
  input  logic         stage6_two,
  input  logic [5:1]   stage_valid,
  input  logic [5:3]   stage_none,
  input  logic [5:1]   stage_debt,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_debt,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_keep,
  output logic [31:0]  beat_user,

  output logic         frame_in_event
);

  // a last beat without this keep bit is short enough that the frame can never grow past it
  localparam int ShortKeep = 64 - 4 * PUSH_DEPTH;

  // nominal latency 9 plus at most 5 beats ahead in the output FIFO stays within 14 cycles
  localparam int Limit = 5;

  // slots from the input end: skid, head, stages 1 to 7, then the FIFO
  localparam int Slots = 10;
  localparam int Levels = 4;
  localparam int StageThree = 4;

  logic         tvalid_q;
  logic         tready_q;
  logic         margin_q;
  logic         expect_first_q;
  logic         head_valid;
  logic         skid_valid;
  logic         frame_in_q;

  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic         head_last;
  logic [31:0]  head_user;
  logic         head_first;
  logic         head_holdable;
  logic         head_debt;

  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic [31:0]  skid_user;
  logic         skid_first;
  logic         skid_holdable;
  logic         skid_debt;

  logic         accept;
  logic         input_debt;
  logic         hold;
  logic         leave;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         full_next;
  logic         expect_first_next;
  logic [Slots-1:0] slot_none;
  logic [Slots-1:0] slot_two;
  logic signed [5:0] sum [2][Levels+1][Slots];
  logic [Slots-1:0] within_hold [2];
  logic [Slots-1:0] within_beat [2];
  logic [Slots-1:0] within_debt [2];
  logic [1:0]   room_hold;
  logic [1:0]   room_beat;
  logic [1:0]   room_debt;
  logic         stage3_drop;
  logic         admit;
  logic         tready_next;
  logic         control_enable;
  logic         control_clk;
  logic         head_clk;
  logic         skid_clk;

  // handshake and skid buffer
  assign accept = s_axis_tvalid & tready_q;
  assign input_debt = s_axis_tlast & s_axis_tkeep[ShortKeep];

  assign hold = head_first & head_holdable & table_waiting;
  assign beat_valid = head_valid & ~hold;
  assign leave = stage1_load & beat_valid;

  assign head_load = (leave & skid_valid) | (accept & (~head_valid | leave));
  assign skid_load = accept & head_valid & ~leave;
  assign head_valid_next = head_load | (head_valid & ~leave);
  assign skid_valid_next = skid_load | (skid_valid & ~leave);
  assign full_next = head_valid & ~leave & (skid_valid | accept);
  assign expect_first_next = accept ? s_axis_tlast : expect_first_q;

  // admission
  // Each slot adds its output beats less one, so an empty slot lets the FIFO
  // shrink by a beat and a debt grows it by one. A first beat is admitted
  // while no sum from a slot, or from the FIFO, to the input end passes the
  // limit, which is the clamped count taken from the FIFO towards the input.
  // An empty skid buffer is no slot, because the beat behind it moves up to
  // the head without a gap.
  assign slot_none = {1'b0, ~main_valid, stage6_none,
                      ~stage_valid[5] | stage_none[5], ~stage_valid[4] | stage_none[4],
                      ~stage_valid[3], ~stage_valid[2], ~stage_valid[1],
                      ~head_valid, 1'b0};
  assign slot_two = {1'b0, extra_valid, stage6_two,
                     stage_debt[5], stage_debt[4], stage_debt[3], stage_debt[2], stage_debt[1],
                     head_debt, skid_valid & skid_debt};

  // The drop of a stage 3 beat comes late from the walk, so the prefix is
  // built for both outcomes and the drop picks one at the end.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < Slots - 1; i++)
        sum[d][0][i] = slot_none[i] ? -6'sd1 : (slot_two[i] ? 6'sd1 : 6'sd0);
      if (d == 1)
        sum[d][0][StageThree] = -6'sd1;
      sum[d][0][Slots-1] = $signed({2'b00, fifo_count}) - 6'sd1;
      for (int l = 0; l < Levels; l++)
        for (int i = 0; i < Slots; i++)
          sum[d][l+1][i] = (i >= (1 << l)) ? sum[d][l][i] + sum[d][l][i - (1 << l)] : sum[d][l][i];
    end
  end

  // limits for a cycle with no beat accepted, a beat, and a beat that may owe an extra beat
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < Slots; i++) begin
        within_hold[d][i] = sum[d][Levels][i] <= $signed(6'(Limit + 1));
        within_beat[d][i] = sum[d][Levels][i] <= $signed(6'(Limit));
        within_debt[d][i] = sum[d][Levels][i] <= $signed(6'(Limit - 1));
      end
      room_hold[d] = &within_hold[d];
      room_beat[d] = &within_beat[d];
      room_debt[d] = &within_debt[d];
    end
  end

  assign stage3_drop = stage_valid[3] & stage_none[3];

  // A cycle with no beat accepted leaves an empty slot ahead of the next
  // first beat, unless the skid buffer holds a beat, which then moves up
  // behind the head as an accepted beat would.
  always_comb begin
    if (~expect_first_next)
      admit = 1'b1;
    else if (~accept & ~skid_valid)
      admit = room_hold[stage3_drop];
    else if (accept & input_debt)
      admit = room_debt[stage3_drop];
    else
      admit = room_beat[stage3_drop];
  end

  // Inside a frame the input stays ready through a gap in the source, since
  // waking up again would hold the next beat for two cycles.
  assign tready_next = ~reset_port & ~full_next & admit & (tvalid_q | s_axis_tvalid | ~expect_first_next);

  // free-running state
  always_ff @(posedge clk) begin
    if (reset) begin
      tvalid_q <= 1'b0;
      frame_in_q <= 1'b0;
    end else begin
      tvalid_q <= s_axis_tvalid;
      frame_in_q <= accept & expect_first_q;
    end
  end

  // sleep and wake
  // The input stage is clocked while it holds a beat or may take one. Idle,
  // it sleeps with s_axis_tready low until the registered s_axis_tvalid
  // wakes it, and s_axis_tready rises one cycle later.
  assign control_enable = reset | head_valid | skid_valid | tready_q | tvalid_q;

  hrw_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      tready_q <= 1'b0;
      margin_q <= 1'b0;
      expect_first_q <= 1'b1;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q <= tready_next;
      margin_q <= table_waiting;
      expect_first_q <= expect_first_next;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // beat registers
  hrw_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  hrw_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_keep <= skid_keep;
      head_last <= skid_last;
      head_user <= skid_user;
      head_first <= skid_first;
      head_holdable <= skid_holdable;
      head_debt <= skid_debt;
    end else begin
      head_data <= s_axis_tdata;
      head_keep <= s_axis_tkeep;
      head_last <= s_axis_tlast;
      head_user <= s_axis_tuser;
      head_first <= expect_first_q;
      head_holdable <= margin_q;
      head_debt <= input_debt;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_last <= s_axis_tlast;
    skid_user <= s_axis_tuser;
    skid_first <= expect_first_q;
    skid_holdable <= margin_q;
    skid_debt <= input_debt;
  end

  assign s_axis_tready = tready_q;
  assign beat_first = head_first;
  assign beat_last = head_last;
  assign beat_debt = head_debt;
  assign beat_data = head_data;
  assign beat_keep = head_keep;
  assign beat_user = head_user;
  assign frame_in_event = frame_in_q;

endmodule
