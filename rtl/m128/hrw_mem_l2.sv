module hrw_mem_l2 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  index,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [3:0]  enable;
  logic [3:0]  gated_clk;
  logic [63:0] rdata_bank [4];
  logic [1:0]  bank_q;

  // index bits 8:7 pick the macro and bits 6:0 the word
  assign enable[0] = access & (index[8:7] == 2'd0);
  assign enable[1] = access & (index[8:7] == 2'd1);
  assign enable[2] = access & (index[8:7] == 2'd2);
  assign enable[3] = access & (index[8:7] == 2'd3);

  hrw_clock_gate u_gate_0 (
    .clk       (clk),
    .enable    (enable[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[0])
  );

  hrw_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (enable[1]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[1])
  );

  hrw_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (enable[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[2])
  );

  hrw_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (enable[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[3])
  );

  fakeram7_128x64 u_macro_0 (
    .clk     (gated_clk[0]),
    .ce_in   (enable[0]),
    .we_in   (write),
    .addr_in (index[6:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_bank[0])
  );

  fakeram7_128x64 u_macro_1 (
    .clk     (gated_clk[1]),
    .ce_in   (enable[1]),
    .we_in   (write),
    .addr_in (index[6:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_bank[1])
  );

  fakeram7_128x64 u_macro_2 (
    .clk     (gated_clk[2]),
    .ce_in   (enable[2]),
    .we_in   (write),
    .addr_in (index[6:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_bank[2])
  );

  fakeram7_128x64 u_macro_3 (
    .clk     (gated_clk[3]),
    .ce_in   (enable[3]),
    .we_in   (write),
    .addr_in (index[6:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_bank[3])
  );

  // the gated macros keep their last reads across stalls, so the bank of the last access picks the word
  always_ff @(posedge clk) begin
    if (access)
      bank_q <= index[8:7];
  end

  assign rdata = rdata_bank[bank_q];

endmodule
