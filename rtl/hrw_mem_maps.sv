module hrw_mem_maps (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        tc_access,
  input  logic        pipe_access,
  input  logic        write,
  input  logic [5:0]  index,
  input  logic [27:0] wdata,
  output logic [27:0] tc_rdata,
  output logic [27:0] pipe_rdata
);

  logic gated_clk_tc;
  logic gated_clk_pipe;

  hrw_clock_gate u_gate_tc (
    .clk       (clk),
    .enable    (tc_access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_tc)
  );

  hrw_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (pipe_access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_pipe)
  );

  fakeram7_64x28 u_macro_tc (
    .clk     (gated_clk_tc),
    .ce_in   (tc_access),
    .we_in   (write),
    .addr_in (index),
    .wd_in   (wdata),
    .rd_out  (tc_rdata)
  );

  fakeram7_64x28 u_macro_pipe (
    .clk     (gated_clk_pipe),
    .ce_in   (pipe_access),
    .we_in   (write),
    .addr_in (index),
    .wd_in   (wdata),
    .rd_out  (pipe_rdata)
  );

endmodule
