module hrw_shift #(
  parameter int PUSH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         advance,
  input  logic         shift_ready,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_drop,
  input  logic         in_tight,
  input  logic [2:0]   in_consume,
  input  logic [2:0]   in_insert,
  input  logic [127:0] in_labels,
  // bit 18 arrives as 0 and its place is taken by the MTU flag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  in_user,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [13:0]  in_mtu,

  input  logic         tail_known,
  input  logic [3:1]   tail_keep,

  output logic         shift_valid,
  output logic         shift_last,
  output logic [511:0] shift_data,
  output logic [63:0]  shift_keep,
  output logic [31:0]  shift_user,
  output logic         shift_hold,
  output logic         extra_beat,
  output logic         debt_absorbed,
  output logic         lag_debt,
  output logic         tail_pop,
  output logic         mtu_event
);

  // Shift classes, one-hot: bit 0 no change, bits 1..PUSH_DEPTH growth by
  // 4*k bytes, the last three bits shrinkage by 4*k bytes.
  localparam int Grow = PUSH_DEPTH;
  localparam int Shrink = 3;
  localparam int Classes = Grow + Shrink + 1;

  // Select configurations of the byte network. Output byte b takes byte
  // b + offset of a 128-byte window whose low half is the low source and
  // whose high half is the high source.
  localparam int ConfigGrow = 1;
  localparam int ConfigGrowHead = Grow + 1;
  localparam int ConfigAhead = 2 * Grow + 1;
  localparam int ConfigLag = 2 * Grow + Shrink + 1;
  localparam int ConfigLagAhead = 2 * Grow + 2 * Shrink + 1;
  localparam int Configs = 2 * Grow + 3 * Shrink + 1;

  localparam int SourceResidue = 0;
  localparam int SourceHead = 1;
  localparam int SourceStage6 = 2;
  localparam int SourceStage5 = 3;

  localparam int Groups = 8;
  localparam int HeadLanes = 30;
  localparam int HeadBytes = 4 * Grow;

  function automatic int config_offset(input int c);
    if (c == 0)
      return 64;
    if (c < ConfigGrowHead)
      return 64 - 4 * (c - ConfigGrow + 1);
    if (c < ConfigAhead)
      return 64 - 4 * (c - ConfigGrowHead + 1);
    if (c < ConfigLag)
      return 4 * (c - ConfigAhead + 1);
    if (c < ConfigLagAhead)
      return 4 * (c - ConfigLag + 1);
    return 4 * (c - ConfigLagAhead + 1);
  endfunction

  function automatic int config_low(input int c);
    if (c >= ConfigGrowHead && c < ConfigAhead)
      return SourceHead;
    if (c >= ConfigAhead && c < ConfigLag)
      return SourceStage6;
    return SourceResidue;
  endfunction

  function automatic int config_high(input int c);
    if ((c >= ConfigAhead && c < ConfigLag) || c >= ConfigLagAhead)
      return SourceStage5;
    return SourceStage6;
  endfunction

  function automatic logic [Classes-1:0] class_of(input logic [2:0] consume, input logic [2:0] insert);
    logic signed [4:0] step;
    step = $signed({2'b00, insert}) - $signed({2'b00, consume});
    class_of = '0;
    class_of[0] = (step == 5'sd0);
    for (int k = 1; k <= Grow; k++)
      class_of[k] = (step == 5'(k));
    for (int k = 1; k <= Shrink; k++)
      class_of[Grow + k] = (step == -5'(k));
  endfunction

  // keep bit just past the bytes that stay in the beat: for growth, a last
  // beat with it set needs an extra beat; for shrinkage, a last beat with
  // it set still makes an output beat of its own
  function automatic logic tail_of(input logic [Classes-1:0] shift_class, input logic [63:0] keep);
    tail_of = 1'b0;
    for (int k = 1; k <= Grow; k++)
      tail_of = tail_of | (shift_class[k] & keep[64 - 4 * k]);
    for (int k = 1; k <= Shrink; k++)
      tail_of = tail_of | (shift_class[Grow + k] & keep[4 * k]);
  endfunction

  function automatic logic shrink_tail_of(input logic [Classes-1:0] shift_class, input logic [3:1] keep);
    shrink_tail_of = 1'b0;
    for (int k = 1; k <= Shrink; k++)
      shrink_tail_of = shrink_tail_of | (shift_class[Grow + k] & keep[k]);
  endfunction

  function automatic logic signed [15:0] delta_of(input logic [Classes-1:0] shift_class);
    delta_of = '0;
    for (int k = 1; k <= Grow; k++)
      if (shift_class[k])
        delta_of = 16'(4 * k);
    for (int k = 1; k <= Shrink; k++)
      if (shift_class[Grow + k])
        delta_of = -16'(4 * k);
  endfunction

  // MTU test of a last beat: the frame is too long when the beat holds more
  // bytes than remain, that is when keep[remain] is set
  function automatic logic over_of(input logic signed [15:0] remain, input logic [63:0] keep);
    over_of = (remain < 0) | ((remain < 64) & keep[remain[5:0]]);
  endfunction

  logic [Classes-1:0]  in_class;
  logic [4:0]          consume_hot;
  logic [7:0]          step_hot [-Shrink:Grow];
  logic [511:0]        head_data;
  logic [63:0]         head_keep;
  logic [8*HeadBytes-1:0] head_bytes;
  logic signed [15:0]  in_remain;

  logic                stage6_clk;
  logic                frame_clk;
  logic                residue_clk;
  logic                select_clk;
  logic                output_clk;

  logic                load_beat;
  logic                load_frame;
  logic                residue_load;
  logic                select_enable;
  logic                output_load;

  logic                stage6_valid;
  logic                stage6_first;
  logic                stage6_last;
  logic                stage6_tail;
  logic [511:0]        stage6_data;
  logic [63:0]         stage6_keep;
  logic signed [15:0]  stage6_remain;
  logic [8*HeadBytes-1:0] stage6_head;
  logic [30:0]         stage6_user;
  logic [Classes-1:0]  stage6_class;
  logic                stage6_drop;
  logic                stage6_tight;
  logic                stage6_live;
  logic                stage6_shrink;
  logic                stage6_over;

  logic                residue_last;
  logic                residue_over;
  logic [511:32]       residue_data;
  logic [63:4]         residue_keep;
  logic [30:0]         residue_user;
  logic [Classes-1:0]  residue_class;

  logic                owe;
  logic                debt;
  logic                emitted;
  logic [Configs-1:0]  select [Groups];
  logic                high_keep_enable;

  logic                ahead_tail;
  logic                ahead_over;
  logic                lag_start;
  logic                lag_unknown;
  logic [Classes-1:0]  carry_class;
  logic                emit;
  logic                out_last;
  logic                out_over;
  logic                owe_next;
  logic                debt_next;
  logic [30:0]         out_user;
  logic [511:0]        out_data;
  logic [63:0]         out_keep;

  logic                owe_after;
  logic                stage6_valid_after;
  logic                stage6_first_after;
  logic                stage6_last_after;
  logic                stage6_drop_after;
  logic [Classes-1:0]  stage6_class_after;
  logic                residue_last_after;
  logic [Classes-1:0]  residue_class_after;
  logic                hold_next;
  logic [Configs-1:0]  select_next;
  logic                high_keep_enable_next;

  // descriptor decode
  assign in_class = class_of(in_consume, in_insert);
  assign in_remain = $signed({2'b00, in_mtu}) - delta_of(in_class);

  always_comb begin
    for (int c = 0; c <= 4; c++)
      consume_hot[c] = (in_consume == 3'(c));
  end

  always_comb begin
    for (int s = -Shrink; s <= Grow; s++)
      step_hot[s] = {8{$signed({2'b00, in_insert}) - $signed({2'b00, in_consume}) == 5'(s)}};
  end

  // head merge
  // A first beat is rebuilt so that the plain shift of its class yields the
  // new head: lane q below 14 + 4*consume holds output byte q + delta, and
  // the output bytes that fall below lane 0 of a growing frame go to the
  // head bytes, which stand in for the top lanes of the residue.
  for (genvar q = 0; q < 64; q++) begin : g_head_lane
    if (q < HeadLanes) begin : g_edit
      logic keep_input;
      logic [7:0] merged;

      always_comb begin
        keep_input = 1'b0;
        for (int c = 0; c <= 4; c++)
          if (q >= 14 + 4 * c)
            keep_input = keep_input | consume_hot[c];
      end

      always_comb begin
        merged = {8{keep_input}} & in_data[8*q +: 8];
        for (int s = -Shrink; s <= Grow; s++) begin
          if (q + 4 * s >= 0 && q + 4 * s < 14)
            merged = merged | (step_hot[s] & {8{~keep_input}} & in_data[8*(q + 4*s) +: 8]);
          else if (q + 4 * s >= 14 && q + 4 * s < HeadLanes)
            merged = merged | (step_hot[s] & {8{~keep_input}} & in_labels[8*(q + 4*s - 14) +: 8]);
        end
      end

      assign head_data[8*q +: 8] = merged;
      assign head_keep[q] = ~keep_input | in_keep[q];
    end else begin : g_pass
      assign head_data[8*q +: 8] = in_data[8*q +: 8];
      assign head_keep[q] = in_keep[q];
    end
  end

  for (genvar y = 0; y < HeadBytes; y++) begin : g_head_byte
    localparam int Lane = 64 - HeadBytes + y;
    logic [7:0] merged;

    always_comb begin
      merged = '0;
      for (int s = 1; s <= Grow; s++) begin
        if (Lane + 4 * s - 64 >= 0 && Lane + 4 * s - 64 < 14)
          merged = merged | (step_hot[s] & in_data[8*(Lane + 4*s - 64) +: 8]);
        else if (Lane + 4 * s - 64 >= 14)
          merged = merged | (step_hot[s] & in_labels[8*(Lane + 4*s - 78) +: 8]);
      end
    end

    assign head_bytes[8*y +: 8] = merged;
  end

  // stage 6
  assign load_beat = advance & in_valid;
  assign load_frame = load_beat & in_first;

  hrw_clock_gate u_gate_stage6 (
    .clk       (clk),
    .enable    (load_beat),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  hrw_clock_gate u_gate_frame (
    .clk       (clk),
    .enable    (load_frame),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_first <= in_first;
    stage6_last <= in_last;
    stage6_data <= in_first ? head_data : in_data;
    stage6_keep <= in_first ? head_keep : in_keep;
    stage6_tail <= tail_of(in_first ? in_class : stage6_class, in_keep);
    stage6_remain <= in_first ? in_remain : stage6_remain - 16'sd64;
  end

  always_ff @(posedge frame_clk) begin
    stage6_head <= head_bytes;
    stage6_user <= {in_user[31:19], in_user[17:0]};
    stage6_class <= in_class;
    stage6_drop <= in_drop;
    stage6_tight <= in_tight;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage6_valid <= 1'b0;
    else if (advance)
      stage6_valid <= in_valid;
  end

  assign stage6_live = stage6_valid & ~stage6_drop;
  assign tail_pop = advance & stage6_valid & stage6_last;
  assign stage6_shrink = |stage6_class[Classes-1:Grow+1];
  assign stage6_over = over_of(stage6_remain, stage6_keep);

  // residue
  assign residue_load = advance & stage6_live;

  hrw_clock_gate u_gate_residue (
    .clk       (clk),
    .enable    (residue_load),
    .scan_en   (scan_en),
    .gated_clk (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_last <= stage6_last;
    residue_over <= stage6_over;
    residue_data <= stage6_data[511:32];
    residue_keep <= stage6_keep[63:4];
    residue_user <= stage6_user;
    residue_class <= stage6_class;
  end

  // beat decision
  // The beat after stage 6 is looked at only for a shrinking frame, whose
  // output beat needs bytes of the next input beat.
  assign ahead_tail = tail_of(stage6_class, in_keep);
  assign ahead_over = (stage6_remain < 64) | ((stage6_remain < 128) & in_keep[stage6_remain[5:0]]);

  // A shrinking frame starts one beat late when the output is idle, so the
  // beat that it loses falls ahead of it and a growing frame after it
  // follows with no gap. The input stage keeps the keep bits of every last
  // beat it has taken, so a frame that is known to keep its beat count never
  // lags. A frame whose last beat has not arrived yet lags and owes one hold,
  // which the input stage counts from this cycle on, before any later frame
  // can be taken. Starting late also costs the frame itself a cycle, so a
  // frame that was admitted with no hold to spare never lags.
  assign lag_start = stage6_first & ~emitted & ~stage6_tight & in_valid & ~(tail_known & shrink_tail_of(stage6_class, tail_keep));
  assign lag_unknown = lag_start & ~tail_known;

  always_comb begin
    emit = 1'b0;
    out_last = 1'b0;
    out_over = 1'b0;
    owe_next = owe;
    if (owe) begin
      if (residue_last) begin
        emit = 1'b1;
        out_last = 1'b1;
        out_over = residue_over;
        owe_next = ~shift_hold & stage6_live & stage6_shrink & ~stage6_last;
      end else if (stage6_valid) begin
        emit = 1'b1;
        out_last = stage6_last & ~stage6_tail;
        out_over = stage6_over;
        owe_next = ~stage6_last | stage6_tail;
      end else begin
        // an empty stage 6 lets a lagging frame catch up from stage 5
        emit = in_valid;
        out_last = in_last & ~ahead_tail;
        out_over = ahead_over;
        owe_next = ~in_valid;
      end
    end else if (stage6_live) begin
      if (~stage6_shrink) begin
        emit = 1'b1;
        out_last = stage6_last & ~stage6_tail;
        out_over = stage6_over;
        owe_next = stage6_last & stage6_tail;
      end else if (stage6_last) begin
        emit = stage6_first | stage6_tail;
        out_last = 1'b1;
        out_over = stage6_over;
        owe_next = 1'b0;
      end else begin
        emit = in_valid & ~lag_start;
        out_last = in_last & ~ahead_tail;
        out_over = ahead_over;
        owe_next = ~emit;
      end
    end
  end

  // A debt is one cycle owed by a growing frame. It is paid by a hold, or
  // absorbed when a lagging frame frees a cycle, and extra_beat tells the
  // input stage when either happens.
  assign debt_next = owe ? debt & owe_next : owe_next & (~stage6_shrink | lag_unknown);
  assign extra_beat = shift_ready & owe & debt & ~owe_next;
  assign lag_debt = shift_ready & ~owe & stage6_live & stage6_shrink & ~stage6_last & lag_unknown;

  // A debt carried into a shrinking frame, from the extra beat before it or
  // from its own late start, ends without a hold when that frame is known to
  // lose a beat, so admission stops counting it then.
  assign carry_class = residue_last ? stage6_class : residue_class;
  assign debt_absorbed = owe & debt & (~residue_last | owe_next) & tail_known & ~shrink_tail_of(carry_class, tail_keep);

  always_ff @(posedge clk) begin
    if (reset) begin
      owe <= 1'b0;
      debt <= 1'b0;
      emitted <= 1'b0;
    end else if (shift_ready) begin
      owe <= owe_next;
      debt <= debt_next;
      emitted <= emit;
    end
  end

  // hold flag and selects for the next cycle
  assign owe_after = shift_ready ? owe_next : owe;
  assign stage6_valid_after = advance ? in_valid : stage6_valid;
  assign stage6_first_after = load_beat ? in_first : stage6_first;
  assign stage6_last_after = load_beat ? in_last : stage6_last;
  assign stage6_drop_after = load_frame ? in_drop : stage6_drop;
  assign stage6_class_after = load_frame ? in_class : stage6_class;
  assign residue_last_after = residue_load ? stage6_last : residue_last;
  assign residue_class_after = residue_load ? stage6_class : residue_class;

  assign hold_next = owe_after & residue_last_after & stage6_valid_after & ~stage6_drop_after
                   & ~(|stage6_class_after[Classes-1:Grow+1] & ~stage6_last_after);

  always_ff @(posedge clk) begin
    if (reset)
      shift_hold <= 1'b0;
    else
      shift_hold <= hold_next;
  end

  always_comb begin
    select_next = '0;
    if (owe_after) begin
      select_next[0] = residue_class_after[0];
      for (int k = 1; k <= Grow; k++)
        select_next[ConfigGrow + k - 1] = residue_class_after[k];
      for (int k = 1; k <= Shrink; k++) begin
        select_next[ConfigLag + k - 1] = residue_class_after[Grow + k] & stage6_valid_after;
        select_next[ConfigLagAhead + k - 1] = residue_class_after[Grow + k] & ~stage6_valid_after;
      end
    end else begin
      select_next[0] = stage6_class_after[0];
      for (int k = 1; k <= Grow; k++) begin
        select_next[ConfigGrow + k - 1] = stage6_class_after[k] & ~stage6_first_after;
        select_next[ConfigGrowHead + k - 1] = stage6_class_after[k] & stage6_first_after;
      end
      for (int k = 1; k <= Shrink; k++)
        select_next[ConfigAhead + k - 1] = stage6_class_after[Grow + k];
    end
  end

  assign high_keep_enable_next = owe_after ? ~residue_last_after
                                           : ~(|stage6_class_after[Classes-1:Grow+1] & stage6_last_after);

  assign select_enable = shift_ready & (in_valid | stage6_valid | owe);

  hrw_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (select_enable),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // one copy of the selects for each 64-bit lane group
  always_ff @(posedge select_clk) begin
    for (int g = 0; g < Groups; g++)
      select[g] <= select_next;
    high_keep_enable <= high_keep_enable_next;
  end

  // byte network
  for (genvar b = 0; b < 64; b++) begin : g_lane
    localparam int G = b / 8;
    logic [8:0] term [Configs];
    logic [8:0] merged;

    for (genvar c = 0; c < Configs; c++) begin : g_config
      localparam int Position = b + config_offset(c);
      logic [8:0] source;

      if (Position < 64) begin : g_low
        if (config_low(c) == SourceHead) begin : g_head
          assign source = {1'b1, stage6_head[8*(Position - 64 + HeadBytes) +: 8]};
        end else if (config_low(c) == SourceStage6) begin : g_stage6
          assign source = {stage6_keep[Position], stage6_data[8*Position +: 8]};
        end else begin : g_residue
          assign source = {residue_keep[Position], residue_data[8*Position +: 8]};
        end
      end else begin : g_high
        if (config_high(c) == SourceStage5) begin : g_stage5
          assign source = {in_keep[Position - 64] & high_keep_enable, in_data[8*(Position - 64) +: 8]};
        end else begin : g_stage6
          assign source = {stage6_keep[Position - 64] & high_keep_enable, stage6_data[8*(Position - 64) +: 8]};
        end
      end

      assign term[c] = {9{select[G][c]}} & source;
    end

    always_comb begin
      merged = '0;
      for (int c = 0; c < Configs; c++)
        merged = merged | term[c];
    end

    assign out_data[8*b +: 8] = merged[7:0];
    assign out_keep[b] = merged[8];
  end

  // stage 7
  assign out_user = owe ? residue_user : stage6_user;
  assign output_load = shift_ready & emit;

  hrw_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    shift_last <= out_last;
    shift_data <= out_data;
    shift_keep <= out_keep;
    shift_user <= {out_user[30:18], out_last & out_over, out_user[17:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
      mtu_event <= 1'b0;
    end else begin
      if (shift_ready)
        shift_valid <= emit;
      mtu_event <= output_load & out_last & out_over;
    end
  end

endmodule
