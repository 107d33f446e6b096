module hrw_label_builder #(
  parameter int PUSH_DEPTH = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          advance,
  input  logic          keep_ip_header,
  input  logic          stage4_clk,
  input  logic          stage5_clk,

  input  logic          short_3,
  input  logic          labelled_3,
  input  logic          other_3,
  input  logic [127:0]  labels_3,
  input  logic [4:0]    exists_3,
  input  logic [3:0]    label_in_frame_3,
  input  logic [3:0]    payload_in_frame_3,
  input  logic [3:0]    version4_3,
  input  logic [3:0]    version6_3,
  input  logic [7:0]    ttl_3,
  input  logic [7:0]    new_ttl_3,
  input  logic [2:0]    tc_3,
  input  logic [63:0]   checksum_3,

  input  logic          l1_valid_3,
  input  logic          l2_used_3,
  input  logic          l2_valid_3,
  input  logic [1:0]    l1_pop_3,
  input  logic [1:0]    l1_op_3,
  input  logic          l1_pipe_3,
  input  logic [19:0]   l1_label_a_3,
  input  logic [19:0]   l1_label_b_3,
  input  logic [1:0]    l2_pop_3,
  input  logic [1:0]    l2_op_3,
  input  logic          l2_pipe_3,
  input  logic [19:0]   l2_label_a_3,
  input  logic [19:0]   l2_label_b_3,
  input  logic [2:0]    pops_3,
  input  logic [2:0]    pushes_3,
  input  logic [13:0]   mtu_3,
  input  logic [4:0]    nh_mode_3,
  input  logic [23:0]   tc_map_3,
  input  logic [10:0]   pipe_map_3,

  input  logic          stage4_valid,
  input  logic          stage4_first,
  input  logic          stage4_last,
  input  logic [3:0]    stage4_keep_high,
  input  logic [2:0]    stage4_keep_low,
  input  logic [303:96] stage4_head,
  input  logic [31:9]   stage4_user,
  output logic [303:96] patched_head,

  input  logic          stage5_valid,
  input  logic          stage5_first,

  output logic          in_drop,
  output logic [2:0]    in_consume,
  output logic [2:0]    in_insert,
  output logic [127:0]  in_labels,
  output logic [31:0]   in_user,
  output logic [13:0]   in_mtu,

  output logic          debt_exact,
  output logic          lose_exact,
  output logic          drop_ahead,
  output logic          drop_3,
  output logic [6:0]    drop_event,
  output logic          pass_through_event
);

  localparam logic [1:0] OpSwap = 2'd1;
  localparam logic [1:0] OpPushOne = 2'd2;
  localparam logic [1:0] OpPushTwo = 2'd3;

  localparam logic [1:0] SourceA1 = 2'd0;
  localparam logic [1:0] SourceB1 = 2'd1;
  localparam logic [1:0] SourceA2 = 2'd2;
  localparam logic [1:0] SourceB2 = 2'd3;

  localparam int CauseL1 = 0;
  localparam int CauseL2 = 1;
  localparam int CauseLimit = 2;
  localparam int CauseTruncated = 3;
  localparam int CauseUnderflow = 4;
  localparam int CauseTtl = 5;
  localparam int CausePayload = 6;

  logic [31:0] label_in [4];
  logic [1:0]  source [4];
  logic [2:0]  count;
  logic [3:0]  consumed;
  logic [1:0]  removed;
  logic [3:0]  reads;
  logic        walk_fail;
  logic        walk_underflow;
  logic [1:0]  q;
  logic        below;
  logic        exposed;
  logic        last_pop;
  logic        forwarded;
  logic        unchanged;
  logic        labels_out;
  logic        truncated_late;
  logic        ttl_low;
  logic        bad_payload;
  logic [6:0]  cause;
  logic        uniform_last;

  logic        drop_4;
  logic [6:0]  cause_4;
  logic        pass_4;
  logic [2:0]  consume_4;
  logic [2:0]  insert_4;
  logic        exposed_4;
  logic [31:8] exposed_label_4;
  logic [19:0] value_4 [4];
  logic [3:0]  pipe_4;
  logic [3:0]  bottom_4;
  logic [2:0]  tc_uniform_4;
  logic [2:0]  tc_pipe_4;
  logic [7:0]  ttl_pipe_4;
  logic [7:0]  new_ttl_4;
  logic        type_patch_4;
  logic [15:0] type_4;
  logic        ipv4_patch_4;
  logic        ipv6_patch_4;
  logic [1:0]  q_4;
  logic [15:0] checksum_4;
  logic [13:0] mtu_4;
  logic [4:0]  nh_mode_4;

  logic [31:0] label_out [4];
  logic [2:0]  tc_top;
  logic [7:0]  head_in [12:37];
  logic [7:0]  head_out [12:37];
  logic        header_patch;

  logic [6:0]  cause_5;
  logic        pass_5;
  logic        frame_drop;
  logic [3:0]  frame_growth;
  logic        beat_drop;
  logic [3:0]  beat_growth;
  logic        needs_extra;
  logic        loses_beat;
  logic [6:0]  drop_event_q;
  logic        pass_through_q;

  always_comb begin
    for (int i = 0; i < 4; i++)
      label_in[i] = labels_3[32 * i +: 32];
  end

  // walk of the two entries
  always_comb begin
    count = 3'd0;
    consumed = {2'b00, l1_pop_3};
    removed = 2'd0;
    for (int j = 0; j < 4; j++)
      source[j] = SourceA1;

    case (l1_op_3)
      OpSwap: begin
        consumed = consumed + 4'd1;
        count = 3'd1;
      end
      OpPushOne: begin
        count = 3'd1;
      end
      OpPushTwo: begin
        source[1] = SourceB1;
        count = 3'd2;
      end
      default: ;
    endcase

    if (l2_used_3) begin
      removed = ({1'b0, l2_pop_3} < count) ? l2_pop_3 : count[1:0];
      consumed = consumed + {2'b00, l2_pop_3} - {2'b00, removed};
      if (removed == 2'd1)
        source[0] = source[1];
      count = count - {1'b0, removed};

      case (l2_op_3)
        OpSwap: begin
          if (count == 3'd0) begin
            consumed = consumed + 4'd1;
            count = 3'd1;
          end
          source[0] = SourceA2;
        end
        OpPushOne: begin
          source[3] = source[2];
          source[2] = source[1];
          source[1] = source[0];
          source[0] = SourceA2;
          count = count + 3'd1;
        end
        OpPushTwo: begin
          source[3] = source[1];
          source[2] = source[0];
          source[1] = SourceB2;
          source[0] = SourceA2;
          count = count + 3'd2;
        end
        default: ;
      endcase
    end
  end

  // incoming labels read by the walk, lowest index first
  assign reads = (labelled_3 & (consumed == 4'd0)) ? 4'd1 : consumed;

  always_comb begin
    walk_fail = 1'b0;
    walk_underflow = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if ((reads > 4'(i)) && (~exists_3[i] | ~label_in_frame_3[i])) begin
        walk_fail = 1'b1;
        walk_underflow = ~exists_3[i];
      end
    end
  end

  // what is left on top
  assign q = consumed[1:0];
  assign below = (consumed <= 4'd4) & exists_3[consumed[2:0]];
  assign exposed = labelled_3 & (count == 3'd0) & below;
  assign last_pop = labelled_3 & (count == 3'd0) & ~below;
  assign forwarded = ~labelled_3 & (count == 3'd0);
  assign unchanged = other_3 | forwarded;
  assign labels_out = (count != 3'd0) | exposed;

  assign truncated_late = (exposed & ~label_in_frame_3[q])
                        | (last_pop & ~payload_in_frame_3[q])
                        | (~labelled_3 & (count != 3'd0) & ~payload_in_frame_3[0]);
  assign ttl_low = ~forwarded & (ttl_3 <= 8'd1);
  assign bad_payload = last_pop & ~(version4_3[q] | version6_3[q]);

  // first cause in the order of the rewrite steps
  always_comb begin
    cause = 7'd0;
    if (short_3)
      cause[CauseTruncated] = 1'b1;
    else if (other_3)
      cause = 7'd0;
    else if (~l1_valid_3)
      cause[CauseL1] = 1'b1;
    else if (l2_used_3 & ~l2_valid_3)
      cause[CauseL2] = 1'b1;
    else if ((pops_3 > 3'd3) | (pushes_3 > 3'(PUSH_DEPTH)))
      cause[CauseLimit] = 1'b1;
    else if (walk_fail)
      cause[walk_underflow ? CauseUnderflow : CauseTruncated] = 1'b1;
    else if (truncated_late)
      cause[CauseTruncated] = 1'b1;
    else if (ttl_low)
      cause[CauseTtl] = 1'b1;
    else if (bad_payload)
      cause[CausePayload] = 1'b1;
  end

  // KEEP_IP_HEADER is taken with the frame's first beat into stage 4, the
  // only beat whose header update is used, so a frame sees one value of it.
  assign uniform_last = ~(l2_used_3 ? l2_pipe_3 : l1_pipe_3) & ~keep_ip_header;

  assign drop_3 = |cause;

  // stage 4
  always_ff @(posedge stage4_clk) begin
    drop_4 <= drop_3;
    cause_4 <= cause;
    pass_4 <= other_3 & ~short_3;
    consume_4 <= unchanged ? 3'd0 : consumed[2:0] + {2'b00, exposed};
    insert_4 <= unchanged ? 3'd0 : count + {2'b00, exposed};
    exposed_4 <= exposed;
    exposed_label_4 <= label_in[q][31:8];
    for (int j = 0; j < 4; j++) begin
      case (source[j])
        SourceA1: value_4[j] <= l1_label_a_3;
        SourceB1: value_4[j] <= l1_label_b_3;
        SourceA2: value_4[j] <= l2_label_a_3;
        default: value_4[j] <= l2_label_b_3;
      endcase
      pipe_4[j] <= source[j][1] ? l2_pipe_3 : l1_pipe_3;
      bottom_4[j] <= (count == 3'(j + 1)) & ~below;
    end
    tc_uniform_4 <= tc_map_3[3 * tc_3 +: 3];
    tc_pipe_4 <= pipe_map_3[10:8];
    ttl_pipe_4 <= pipe_map_3[7:0];
    new_ttl_4 <= new_ttl_3;
    type_patch_4 <= ~unchanged;
    type_4 <= labels_out ? 16'h8847 : (version4_3[q] ? 16'h0800 : 16'h86dd);
    ipv4_patch_4 <= ~unchanged & last_pop & version4_3[q] & uniform_last;
    ipv6_patch_4 <= ~unchanged & last_pop & version6_3[q] & uniform_last;
    q_4 <= q;
    checksum_4 <= checksum_3[16 * q +: 16];
    mtu_4 <= mtu_3;
    nh_mode_4 <= nh_mode_3;
  end

  // new labels
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (pipe_4[j])
        label_out[j] = {value_4[j], tc_pipe_4, bottom_4[j], ttl_pipe_4};
      else
        label_out[j] = {value_4[j], tc_uniform_4, bottom_4[j], new_ttl_4};
    end
    if (exposed_4)
      label_out[0] = {exposed_label_4[31:8], new_ttl_4};
  end

  assign tc_top = (insert_4 == 3'd0) ? 3'd0 : label_out[0][11:9];

  // header bytes of the first beat
  assign header_patch = stage4_valid & stage4_first;

  always_comb begin
    for (int k = 12; k <= 37; k++)
      head_in[k] = stage4_head[8 * k +: 8];
    head_out = head_in;
    if (header_patch & type_patch_4) begin
      head_out[12] = type_4[15:8];
      head_out[13] = type_4[7:0];
    end
    for (int p = 0; p < 4; p++) begin
      if (header_patch & ipv4_patch_4 & (q_4 == 2'(p))) begin
        head_out[22 + 4 * p] = new_ttl_4;
        head_out[24 + 4 * p] = checksum_4[15:8];
        head_out[25 + 4 * p] = checksum_4[7:0];
      end
      if (header_patch & ipv6_patch_4 & (q_4 == 2'(p)))
        head_out[21 + 4 * p] = new_ttl_4;
    end
    for (int k = 12; k <= 37; k++)
      patched_head[8 * k +: 8] = head_out[k];
  end

  // stage 5 descriptor
  always_ff @(posedge stage5_clk) begin
    in_drop <= drop_4;
    in_consume <= consume_4;
    in_insert <= insert_4;
    for (int j = 0; j < 4; j++)
      in_labels[32 * j +: 32] <= {label_out[j][7:0], label_out[j][15:8], label_out[j][23:16], label_out[j][31:24]};
    in_user <= {stage4_user[31:24], nh_mode_4, 1'b0, tc_top, stage4_user[23:18], stage4_user[17:9]};
    in_mtu <= mtu_4;
    cause_5 <= cause_4;
    pass_5 <= pass_4;
  end

  // extra beat of a last beat, exact once the frame's rewrite is known
  always_ff @(posedge stage5_clk) begin
    if (stage4_valid & stage4_first) begin
      frame_drop <= drop_4;
      frame_growth <= {1'b0, insert_4} - {1'b0, consume_4};
    end
  end

  assign beat_drop = stage4_first ? drop_4 : frame_drop;
  assign beat_growth = stage4_first ? {1'b0, insert_4} - {1'b0, consume_4} : frame_growth;

  // drop of the frame whose first beat is the youngest at stage 4 or beyond
  assign drop_ahead = (stage4_valid & stage4_first) ? drop_4 : frame_drop;

  always_comb begin
    case (beat_growth)
      4'd1: needs_extra = stage4_keep_high[0];
      4'd2: needs_extra = stage4_keep_high[1];
      4'd3: needs_extra = stage4_keep_high[2];
      4'd4: needs_extra = stage4_keep_high[3];
      default: needs_extra = 1'b0;
    endcase
  end

  assign debt_exact = stage4_valid & stage4_last & ~beat_drop & needs_extra;

  // last beat of a shrinking frame whose bytes all move into the beat before
  always_comb begin
    case (beat_growth)
      4'hf: loses_beat = ~stage4_keep_low[0];
      4'he: loses_beat = ~stage4_keep_low[1];
      4'hd: loses_beat = ~stage4_keep_low[2];
      default: loses_beat = 1'b0;
    endcase
  end

  assign lose_exact = stage4_valid & stage4_last & ~stage4_first & ~beat_drop & loses_beat;

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event_q <= 7'd0;
      pass_through_q <= 1'b0;
    end else begin
      drop_event_q <= (advance & stage5_valid & stage5_first) ? cause_5 : 7'd0;
      pass_through_q <= advance & stage5_valid & stage5_first & pass_5;
    end
  end

  assign drop_event = drop_event_q;
  assign pass_through_event = pass_through_q;

endmodule
