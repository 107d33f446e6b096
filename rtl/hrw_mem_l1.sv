module hrw_mem_l1 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  index,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_0;
  logic        enable_1;
  logic        gated_clk_0;
  logic        gated_clk_1;
  logic [63:0] rdata_0;
  logic [63:0] rdata_1;
  logic        bank_q;

  assign enable_0 = access & ~index[8];
  assign enable_1 = access & index[8];

  hrw_clock_gate u_gate_0 (
    .clk       (clk),
    .enable    (enable_0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_0)
  );

  hrw_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (enable_1),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_1)
  );

  fakeram_256x64 u_macro_0 (
    .clk     (gated_clk_0),
    .ce_in   (enable_0),
    .we_in   (write),
    .addr_in (index[7:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_0)
  );

  fakeram_256x64 u_macro_1 (
    .clk     (gated_clk_1),
    .ce_in   (enable_1),
    .we_in   (write),
    .addr_in (index[7:0]),
    .wd_in   (wdata),
    .rd_out  (rdata_1)
  );

  // the unselected macro keeps its own last read, so the bank of the last access picks the word
  always_ff @(posedge clk) begin
    if (access)
      bank_q <= index[8];
  end

  assign rdata = bank_q ? rdata_1 : rdata_0;

endmodule
