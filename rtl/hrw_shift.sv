module hrw_shift #(
  parameter int PUSH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         advance,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_drop,
  input  logic [2:0]   in_consume,
  input  logic [2:0]   in_insert,
  input  logic [127:0] in_labels,
  // bit 18 arrives as 0 and its place is taken by the MTU flag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  in_user,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [13:0]  in_mtu,

  output logic         stage6_wait,
  output logic         stage6_none,
  output logic         stage6_two,

  output logic         main_valid,
  output logic         main_last,
  output logic [511:0] main_data,
  output logic [63:0]  main_keep,
  output logic [31:0]  main_user,
  output logic         extra_valid,
  output logic [127:0] extra_data,
  output logic [15:0]  extra_keep,
  output logic         extra_over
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
  localparam int ConfigShrink = 2 * Grow + 1;
  localparam int Configs = 2 * Grow + Shrink + 1;

  localparam int SourceResidue = 0;
  localparam int SourceHead = 1;
  localparam int SourceStage6 = 2;

  localparam int Groups = 8;
  localparam int HeadLanes = 30;
  localparam int HeadBytes = 4 * Grow;
  localparam int ResidueBase = 64 - HeadBytes;

  function automatic int config_offset(input int c);
    if (c == 0)
      return 64;
    if (c < ConfigGrowHead)
      return 64 - 4 * (c - ConfigGrow + 1);
    if (c < ConfigShrink)
      return 64 - 4 * (c - ConfigGrowHead + 1);
    return 4 * (c - ConfigShrink + 1);
  endfunction

  function automatic int config_low(input int c);
    if (c >= ConfigGrowHead && c < ConfigShrink)
      return SourceHead;
    if (c >= ConfigShrink)
      return SourceStage6;
    return SourceResidue;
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
  // beat with it set spills into an extra beat; for shrinkage, a last beat
  // with it set still makes an output beat of its own
  function automatic logic tail_of(input logic [Classes-1:0] shift_class, input logic [63:0] keep);
    tail_of = 1'b0;
    for (int k = 1; k <= Grow; k++)
      tail_of = tail_of | (shift_class[k] & keep[64 - 4 * k]);
    for (int k = 1; k <= Shrink; k++)
      tail_of = tail_of | (shift_class[Grow + k] & keep[4 * k]);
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
  logic                main_clk;
  logic                extra_clk;

  logic                stage6_load;
  logic                load_beat;
  logic                load_frame;
  logic                residue_load;
  logic                main_load;
  logic                extra_load;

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
  logic                stage6_live;
  logic                stage6_grow;
  logic                stage6_shrink;
  logic                stage6_over;

  logic [8*HeadBytes-1:0] residue_data;
  logic [HeadBytes-1:0] residue_keep;

  logic [Configs-1:0]  select [Groups];
  logic                high_keep_enable;
  logic [Classes-1:0]  class_next;
  logic [Configs-1:0]  select_next;

  logic                ahead_tail;
  logic                ahead_over;
  logic                emit_main;
  logic                emit_extra;
  logic                out_last;
  logic                out_over;
  logic [511:0]        out_data;
  logic [63:0]         out_keep;
  logic [127:0]        spill_data;
  logic [15:0]         spill_keep;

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
  // head bytes, which stand in for the residue.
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
  // A beat of a shrinking frame that is not its last waits here until the
  // frame's next beat stands in stage 5, whose low bytes complete its output.
  assign stage6_live = stage6_valid & ~stage6_drop;
  assign stage6_grow = |stage6_class[Grow:1];
  assign stage6_shrink = |stage6_class[Classes-1:Grow+1];
  assign stage6_wait = stage6_live & stage6_shrink & ~stage6_last & ~in_valid;

  assign stage6_load = advance & ~stage6_wait;
  assign load_beat = stage6_load & in_valid;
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

  assign class_next = in_first ? in_class : stage6_class;

  always_ff @(posedge stage6_clk) begin
    stage6_first <= in_first;
    stage6_last <= in_last;
    stage6_data <= in_first ? head_data : in_data;
    stage6_keep <= in_first ? head_keep : in_keep;
    stage6_tail <= tail_of(class_next, in_keep);
    stage6_remain <= in_first ? in_remain : stage6_remain - 16'sd64;
  end

  always_ff @(posedge frame_clk) begin
    stage6_head <= head_bytes;
    stage6_user <= {in_user[31:19], in_user[17:0]};
    stage6_class <= in_class;
    stage6_drop <= in_drop;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage6_valid <= 1'b0;
    else if (stage6_load)
      stage6_valid <= in_valid;
  end

  assign stage6_over = over_of(stage6_remain, stage6_keep);

  // output beats of the stage 6 beat, for admission
  assign stage6_none = ~stage6_live | (stage6_shrink & stage6_last & ~stage6_first & ~stage6_tail);
  assign stage6_two = stage6_live & stage6_grow & stage6_last & stage6_tail;

  // residue, the top bytes of the last beat of a growing frame
  assign residue_load = advance & stage6_live & stage6_grow;

  hrw_clock_gate u_gate_residue (
    .clk       (clk),
    .enable    (residue_load),
    .scan_en   (scan_en),
    .gated_clk (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_data <= stage6_data[511:8*ResidueBase];
    residue_keep <= stage6_keep[63:ResidueBase];
  end

  // beat decision
  // The beat after stage 6 is looked at only for a shrinking frame, whose
  // output beat needs bytes of the next input beat.
  assign ahead_tail = tail_of(stage6_class, in_keep);
  assign ahead_over = (stage6_remain < 64) | ((stage6_remain < 128) & in_keep[stage6_remain[5:0]]);

  always_comb begin
    emit_main = 1'b0;
    emit_extra = 1'b0;
    out_last = 1'b0;
    out_over = stage6_over;
    if (stage6_live) begin
      if (~stage6_shrink) begin
        emit_main = 1'b1;
        emit_extra = stage6_grow & stage6_last & stage6_tail;
        out_last = stage6_last & ~emit_extra;
      end else if (stage6_last) begin
        emit_main = stage6_first | stage6_tail;
        out_last = 1'b1;
      end else begin
        emit_main = in_valid;
        out_last = in_last & ~ahead_tail;
        out_over = ahead_over;
      end
    end
  end

  // selects for the beat that stage 6 takes next
  always_comb begin
    select_next = '0;
    select_next[0] = class_next[0];
    for (int k = 1; k <= Grow; k++) begin
      select_next[ConfigGrow + k - 1] = class_next[k] & ~in_first;
      select_next[ConfigGrowHead + k - 1] = class_next[k] & in_first;
    end
    for (int k = 1; k <= Shrink; k++)
      select_next[ConfigShrink + k - 1] = class_next[Grow + k];
  end

  hrw_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (load_beat),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // one copy of the selects for each 64-bit lane group
  always_ff @(posedge select_clk) begin
    for (int g = 0; g < Groups; g++)
      select[g] <= select_next;
    high_keep_enable <= ~in_last;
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
          assign source = {1'b1, stage6_head[8*(Position - ResidueBase) +: 8]};
        end else if (config_low(c) == SourceStage6) begin : g_stage6
          assign source = {stage6_keep[Position], stage6_data[8*Position +: 8]};
        end else begin : g_residue
          assign source = {residue_keep[Position - ResidueBase], residue_data[8*(Position - ResidueBase) +: 8]};
        end
      end else if (c >= ConfigShrink) begin : g_stage5
        assign source = {in_keep[Position - 64] & high_keep_enable, in_data[8*(Position - 64) +: 8]};
      end else begin : g_high
        assign source = {stage6_keep[Position - 64], stage6_data[8*(Position - 64) +: 8]};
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

  // extra beat, the top 4k bytes of a growing last beat moved to the bottom
  always_comb begin
    spill_data = '0;
    spill_keep = '0;
    for (int k = 1; k <= Grow; k++) begin
      if (stage6_class[k]) begin
        for (int j = 0; j < 4 * k; j++) begin
          spill_data[8*j +: 8] = stage6_data[8*(64 - 4*k + j) +: 8];
          spill_keep[j] = stage6_keep[64 - 4*k + j];
        end
      end
    end
  end

  // stage 7, the main beat and the extra beat beside it
  assign main_load = advance & emit_main;
  assign extra_load = advance & emit_extra;

  hrw_clock_gate u_gate_main (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  hrw_clock_gate u_gate_extra (
    .clk       (clk),
    .enable    (extra_load),
    .scan_en   (scan_en),
    .gated_clk (extra_clk)
  );

  always_ff @(posedge main_clk) begin
    main_last <= out_last;
    main_data <= out_data;
    main_keep <= out_keep;
    main_user <= {stage6_user[30:18], out_last & out_over, stage6_user[17:0]};
  end

  always_ff @(posedge extra_clk) begin
    extra_data <= spill_data;
    extra_keep <= spill_keep;
    extra_over <= stage6_over;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= emit_main;
      extra_valid <= emit_extra;
    end
  end

endmodule
