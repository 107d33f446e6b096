module hrw_delay_line (
  input  logic         reset,
  input  logic         stage1_clk,
  input  logic         stage2_clk,
  input  logic         stage3_clk,
  input  logic         stage4_clk,
  input  logic         stage5_clk,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_debt,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_keep,
  input  logic [31:9]  beat_user,

  input  logic [303:96] patched_head,
  input  logic [3:0]   growth_limit_1,
  input  logic         passed_1,
  input  logic [3:0]   growth_2,
  input  logic         passed_2,
  input  logic         debt_exact,
  input  logic         lose_exact,
  input  logic         drop_ahead,
  input  logic         drop_3,

  output logic [63:0]  stage1_keep,
  output logic [111:96] stage1_type,
  output logic [303:112] stage2_head,
  output logic [5:1]   stage_valid,
  output logic [5:1]   stage_debt,
  output logic [5:3]   stage_none,
  output logic         stage4_first,
  output logic         stage4_last,
  output logic [3:0]   stage4_keep_high,
  output logic [2:0]   stage4_keep_low,
  output logic [303:96] stage4_head,
  output logic [31:9]  stage4_user,
  output logic         stage5_first,
  output logic         stage5_last,
  output logic [511:0] stage5_data,
  output logic [63:0]  stage5_keep
);

  logic         valid_1;
  logic         first_1;
  logic         last_1;
  logic         debt_1;
  logic [511:0] data_1;
  logic [63:0]  keep_1;
  logic [31:9]  user_1;

  logic         valid_2;
  logic         first_2;
  logic         last_2;
  logic         debt_2;
  logic [511:0] data_2;
  logic [63:0]  keep_2;
  logic [31:9]  user_2;

  logic         valid_3;
  logic         first_3;
  logic         last_3;
  logic         debt_3;
  logic [511:0] data_3;
  logic [63:0]  keep_3;
  logic [31:9]  user_3;

  logic         valid_4;
  logic         first_4;
  logic         last_4;
  logic         debt_4;
  logic [511:0] data_4;
  logic [63:0]  keep_4;
  logic [31:9]  user_4;

  logic [3:0]   frame_limit_2;
  logic [3:0]   limit;
  logic         may_need_extra;
  logic [3:0]   frame_growth_3;
  logic [3:0]   growth;
  logic         needs_extra;

  logic         valid_5;
  logic         first_5;
  logic         last_5;
  logic         debt_5;
  logic         drop_5;
  logic         lose_5;
  logic [511:0] data_5;
  logic [63:0]  keep_5;

  // stage 1
  always_ff @(posedge stage1_clk) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= beat_valid;
  end

  always_ff @(posedge stage1_clk) begin
    debt_1 <= beat_debt;
    first_1 <= beat_first;
    last_1 <= beat_last;
    data_1 <= beat_data;
    keep_1 <= beat_keep;
    user_1 <= beat_user;
  end

  // stage 2, extra beat bounded by the level-1 entry
  assign limit = first_1 ? (passed_1 ? 4'd0 : growth_limit_1) : frame_limit_2;

  always_comb begin
    case (limit)
      4'd1: may_need_extra = keep_1[60];
      4'd2: may_need_extra = keep_1[56];
      4'd3: may_need_extra = keep_1[52];
      4'd4: may_need_extra = keep_1[48];
      default: may_need_extra = 1'b0;
    endcase
  end

  always_ff @(posedge stage2_clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge stage2_clk) begin
    debt_2 <= debt_1 & may_need_extra;
    if (valid_1 & first_1)
      frame_limit_2 <= limit;
    first_2 <= first_1;
    last_2 <= last_1;
    data_2 <= data_1;
    keep_2 <= keep_1;
    user_2 <= user_1;
  end

  // stage 3, extra beat of a last beat once both entries are read
  assign growth = first_2 ? (passed_2 ? 4'd0 : growth_2) : frame_growth_3;

  always_comb begin
    case (growth)
      4'd1: needs_extra = keep_2[60];
      4'd2: needs_extra = keep_2[56];
      4'd3: needs_extra = keep_2[52];
      4'd4: needs_extra = keep_2[48];
      default: needs_extra = 1'b0;
    endcase
  end

  always_ff @(posedge stage3_clk) begin
    if (reset)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge stage3_clk) begin
    debt_3 <= debt_2 & needs_extra;
    if (valid_2 & first_2)
      frame_growth_3 <= growth;
    first_3 <= first_2;
    last_3 <= last_2;
    data_3 <= data_2;
    keep_3 <= keep_2;
    user_3 <= user_2;
  end

  // stage 4
  always_ff @(posedge stage4_clk) begin
    if (reset)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge stage4_clk) begin
    debt_4 <= debt_3;
    first_4 <= first_3;
    last_4 <= last_3;
    data_4 <= data_3;
    keep_4 <= keep_3;
    user_4 <= user_3;
  end

  // stage 5, with the rewritten header bytes of a first beat
  always_ff @(posedge stage5_clk) begin
    if (reset)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  always_ff @(posedge stage5_clk) begin
    debt_5 <= debt_exact;
    drop_5 <= drop_ahead;
    lose_5 <= lose_exact;
    first_5 <= first_4;
    last_5 <= last_4;
    data_5 <= {data_4[511:304], patched_head, data_4[95:0]};
    keep_5 <= keep_4;
  end

  assign stage1_keep = keep_1;
  assign stage1_type = data_1[111:96];
  assign stage2_head = data_2[303:112];
  assign stage_valid = {valid_5, valid_4, valid_3, valid_2, valid_1};
  // A dropped frame owes no extra beat. From stage 3 on, where the drop is
  // decided, admission lets stage_none win over the debt, and a later beat
  // takes the drop of its first beat ahead.
  assign stage_debt = {debt_5 & valid_5, debt_4 & valid_4, debt_3 & valid_3, debt_2 & valid_2, debt_1 & valid_1};
  // beats that make no output beat
  assign stage_none = {drop_5 | lose_5, drop_ahead | lose_exact, first_3 ? drop_3 : drop_ahead};
  assign stage4_first = first_4;
  assign stage4_last = last_4;
  assign stage4_keep_high = {keep_4[48], keep_4[52], keep_4[56], keep_4[60]};
  assign stage4_keep_low = {keep_4[12], keep_4[8], keep_4[4]};
  assign stage4_head = data_4[303:96];
  assign stage4_user = user_4;
  assign stage5_first = first_5;
  assign stage5_last = last_5;
  assign stage5_data = data_5;
  assign stage5_keep = keep_5;

endmodule
