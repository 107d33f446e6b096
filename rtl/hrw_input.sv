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
  input  logic [5:1]   stage_valid,
  input  logic [5:1]   stage_debt,
  input  logic         extra_beat,
  input  logic         debt_absorbed,
  input  logic         lag_debt,
  input  logic         tail_pop,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_debt,
  output logic         beat_tight,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_keep,
  output logic [31:0]  beat_user,

  output logic         tail_known,
  output logic [3:1]   tail_keep,

  output logic         frame_in_event
);

  // a last beat without this keep bit is short enough that the frame can never grow past it
  localparam int ShortKeep = 64 - 4 * PUSH_DEPTH;

  // nominal latency 9 plus at most 5 holds stays within 14 cycles
  localparam logic [3:0] HoldLimit = 4'd5;
  localparam logic [3:0] HoldLimitTable = 4'd4;

  logic         tvalid_q;
  logic         tready_q;
  logic         margin_q;
  logic         tight_q;
  logic         tight_next;
  logic         head_tight;
  logic         skid_tight;
  logic         expect_first_q;
  logic         head_valid;
  logic         skid_valid;
  logic [3:0]   shift_debt_q;
  logic [2:0]   shift_count_q;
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
  logic [5:1]   follower_valid;
  logic [5:1]   stage_hard;
  logic         debt_push;
  logic         debt_pop;
  logic [3:0]   shift_debt_next;
  logic [2:0]   shift_count_next;
  logic [3:0]   holds_ahead;
  logic [3:0]   hold_limit;
  logic         room_without;
  logic         room_with;
  logic         admit;
  logic         tready_next;
  logic         tail_push;
  logic [3:0]   tail_count;
  logic [2:0]   tail_write_pointer;
  logic [2:0]   tail_read_pointer;
  logic [3:1]   tail_entry [8];
  logic         tail_clk;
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
  // Each last beat of a growing frame that is followed directly by another
  // beat costs one hold of stages 1 to 7 when its extra beat is sent. A first
  // beat is admitted only while the holds that can still fall after it keep
  // it within the latency bound. A debt followed by an empty slot is paid in
  // that slot and is not counted, except in stage 3, where the stage loads
  // do not keep the slot.
  assign follower_valid = {stage_valid[4:1], head_valid};
  assign stage_hard = stage_debt & stage_valid & {follower_valid[5:4], 1'b1, follower_valid[2:1]};

  always_comb begin
    holds_ahead = {3'b000, head_valid & head_debt} + {3'b000, skid_valid & skid_debt} + {3'b000, lag_debt};
    for (int k = 1; k <= 5; k++)
      holds_ahead = holds_ahead + {3'b000, stage_hard[k]};
    holds_ahead = holds_ahead + {3'b000, shift_debt_q[0] & ~debt_absorbed};
    for (int k = 1; k < 4; k++)
      holds_ahead = holds_ahead + {3'b000, shift_debt_q[k]};
  end

  assign hold_limit = table_waiting ? HoldLimitTable : HoldLimit;
  assign room_without = holds_ahead <= hold_limit;
  assign room_with = holds_ahead < hold_limit;

  always_comb begin
    if (~expect_first_next)
      admit = 1'b1;
    else if (accept & input_debt)
      admit = room_with;
    else
      admit = room_without;
  end

  // a first beat admitted with no spare hold must not start late at stage 6
  assign tight_next = (accept & input_debt) ? (holds_ahead + 4'd1 >= hold_limit) : (holds_ahead >= hold_limit);

  // Inside a frame the input stays ready through a gap in the source, since
  // waking up again would hold the next beat for two cycles.
  assign tready_next = ~reset_port & ~full_next & admit & (tvalid_q | s_axis_tvalid | ~expect_first_next);

  // debts that left stage 5, oldest first, set where a beat follows
  // The shift network reports each extra beat once it is sent, so the entries
  // leave in frame order.
  // A lag debt is raised only while the lagging frame's last beat has not
  // been taken, so no debt leaves stage 5 in the same cycle.
  assign debt_push = (advance & stage_valid[5] & stage_debt[5]) | lag_debt;
  assign debt_pop = extra_beat & (shift_count_q != 3'd0);

  always_comb begin
    shift_debt_next = shift_debt_q;
    shift_count_next = shift_count_q;
    if (debt_pop) begin
      shift_debt_next = {1'b0, shift_debt_q[3:1]};
      shift_count_next = shift_count_q - 3'd1;
    end
    if (debt_push & (shift_count_next != 3'd4)) begin
      shift_debt_next[shift_count_next[1:0]] = stage_valid[4] | lag_debt;
      shift_count_next = shift_count_next + 3'd1;
    end
  end

  // free-running state
  always_ff @(posedge clk) begin
    if (reset) begin
      tvalid_q <= 1'b0;
      shift_debt_q <= 4'd0;
      shift_count_q <= 3'd0;
      frame_in_q <= 1'b0;
    end else begin
      tvalid_q <= s_axis_tvalid;
      shift_debt_q <= shift_debt_next;
      shift_count_q <= shift_count_next;
      frame_in_q <= accept & expect_first_q;
    end
  end

  // last-beat keep bits of the frames between the port and the end of stage 6
  // At most eight beats lie between them, so eight entries never overflow.
  assign tail_push = accept & s_axis_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_count <= 4'd0;
      tail_write_pointer <= 3'd0;
      tail_read_pointer <= 3'd0;
    end else begin
      tail_count <= tail_count + {3'b000, tail_push} - {3'b000, tail_pop};
      if (tail_push)
        tail_write_pointer <= tail_write_pointer + 3'd1;
      if (tail_pop)
        tail_read_pointer <= tail_read_pointer + 3'd1;
    end
  end

  hrw_clock_gate u_gate_tail (
    .clk       (clk),
    .enable    (tail_push),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk)
    tail_entry[tail_write_pointer] <= {s_axis_tkeep[12], s_axis_tkeep[8], s_axis_tkeep[4]};

  assign tail_known = tail_count != 4'd0;
  assign tail_keep = tail_entry[tail_read_pointer];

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
      tight_q <= 1'b0;
      expect_first_q <= 1'b1;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q <= tready_next;
      margin_q <= table_waiting;
      tight_q <= tight_next;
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
      head_tight <= skid_tight;
    end else begin
      head_data <= s_axis_tdata;
      head_keep <= s_axis_tkeep;
      head_last <= s_axis_tlast;
      head_user <= s_axis_tuser;
      head_first <= expect_first_q;
      head_holdable <= margin_q;
      head_debt <= input_debt;
      head_tight <= tight_q;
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
    skid_tight <= tight_q;
  end

  assign s_axis_tready = tready_q;
  assign beat_first = head_first;
  assign beat_last = head_last;
  assign beat_debt = head_debt;
  assign beat_tight = head_tight;
  assign beat_data = head_data;
  assign beat_keep = head_keep;
  assign beat_user = head_user;
  assign frame_in_event = frame_in_q;

endmodule
