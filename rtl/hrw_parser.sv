module hrw_parser (
  input  logic          stage2_clk,
  input  logic          stage3_clk,

  input  logic [63:0]   stage1_keep,
  input  logic [111:96] stage1_type,
  input  logic [303:112] stage2_head,

  output logic          passed_1,
  output logic          passed_2,
  output logic          short_3,
  output logic          labelled_3,
  output logic          other_3,
  output logic [127:0]  labels_3,
  output logic [4:0]    exists_3,
  output logic [3:0]    label_in_frame_3,
  output logic [3:0]    payload_in_frame_3,
  output logic [3:0]    version4_3,
  output logic [3:0]    version6_3,
  output logic [7:0]    ttl_3,
  output logic [7:0]    new_ttl_3,
  output logic [2:0]    tc_3,
  output logic [63:0]   checksum_3
);

  logic [7:0]  head [14:37];

  logic [6:0]  bytes_1;
  logic        labelled_1;
  logic        ipv4_1;
  logic        ipv6_1;

  logic [6:0]  bytes_2;
  logic        labelled_2;
  logic        ipv4_2;
  logic        ipv6_2;
  logic [7:0]  ttl_2;
  logic [2:0]  tc_2;
  logic [7:0]  label_ttl_2;
  logic [31:0] label_2 [4];
  logic [4:0]  exists_2;
  logic [3:0]  label_in_frame_2;
  logic [3:0]  payload_in_frame_2;
  logic [3:0]  version4_2;
  logic [3:0]  version6_2;
  logic [15:0] checksum_2 [4];
  logic        short_2;
  logic        other_2;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // stage 1, frame kind and length
  // Every beat but the last is full, so the count of kept bytes is the
  // frame length wherever the rewrite looks.
  always_comb begin
    bytes_1 = 7'd0;
    for (int k = 0; k < 64; k++)
      bytes_1 = bytes_1 + {6'd0, stage1_keep[k]};
  end

  assign labelled_1 = {stage1_type[103:96], stage1_type[111:104]} == 16'h8847;
  assign ipv4_1 = {stage1_type[103:96], stage1_type[111:104]} == 16'h0800;
  assign ipv6_1 = {stage1_type[103:96], stage1_type[111:104]} == 16'h86dd;

  assign passed_1 = (bytes_1 < 7'd14) | ~(labelled_1 | ipv4_1 | ipv6_1);

  always_ff @(posedge stage2_clk) begin
    bytes_2 <= bytes_1;
    labelled_2 <= labelled_1;
    ipv4_2 <= ipv4_1;
    ipv6_2 <= ipv6_1;
  end

  // stage 2, labels, incoming ttl, bounds and checksum candidates
  always_comb begin
    for (int k = 14; k <= 37; k++)
      head[k] = stage2_head[8 * k +: 8];
  end

  always_comb begin
    if (labelled_2) begin
      ttl_2 = head[17];
      tc_2 = head[16][3:1];
    end else if (ipv4_2) begin
      ttl_2 = head[22];
      tc_2 = head[15][7:5];
    end else begin
      ttl_2 = head[21];
      tc_2 = head[14][3:1];
    end
  end

  assign label_ttl_2 = head[17] - 8'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      label_2[i] = {head[14 + 4 * i], head[15 + 4 * i], head[16 + 4 * i], head[17 + 4 * i]};
      label_in_frame_2[i] = bytes_2 >= 7'(18 + 4 * i);
      payload_in_frame_2[i] = bytes_2 >= 7'(34 + 4 * i);
      version4_2[i] = head[14 + 4 * i][7:4] == 4'd4;
      version6_2[i] = head[14 + 4 * i][7:4] == 4'd6;
    end
  end

  assign exists_2[0] = labelled_2;
  assign exists_2[1] = exists_2[0] & ~label_2[0][8];
  assign exists_2[2] = exists_2[1] & ~label_2[1][8];
  assign exists_2[3] = exists_2[2] & ~label_2[2][8];
  assign exists_2[4] = exists_2[3] & ~label_2[3][8];

  // incremental update, HC' = ~(~HC + ~m + m'), for an IPv4 header behind q labels
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      checksum_2[q] = ~ones_add(ones_add(~{head[24 + 4 * q], head[25 + 4 * q]},
                                         ~{head[22 + 4 * q], head[23 + 4 * q]}),
                                {label_ttl_2, head[23 + 4 * q]});
    end
  end

  assign short_2 = bytes_2 < 7'd14;
  assign other_2 = ~(labelled_2 | ipv4_2 | ipv6_2);
  assign passed_2 = short_2 | other_2;

  always_ff @(posedge stage3_clk) begin
    short_3 <= short_2;
    labelled_3 <= labelled_2;
    other_3 <= other_2;
    labels_3 <= {label_2[3], label_2[2], label_2[1], label_2[0]};
    exists_3 <= exists_2;
    label_in_frame_3 <= label_in_frame_2;
    payload_in_frame_3 <= payload_in_frame_2;
    version4_3 <= version4_2;
    version6_3 <= version6_2;
    ttl_3 <= ttl_2;
    new_ttl_3 <= ttl_2 - 8'd1;
    tc_3 <= tc_2;
    checksum_3 <= {checksum_2[3], checksum_2[2], checksum_2[1], checksum_2[0]};
  end

endmodule
