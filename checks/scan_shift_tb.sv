`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int DEPTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         core_rst_n;
  logic         axil_rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [31:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mannar_hrw dut (.*);

  // both clocks at the scan shift rate, rising edges aligned
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) axil_clk = ~axil_clk;

  logic [DEPTH-1:0] history [CHAINS];
  int shifted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // functional inputs toggle at random so that nothing but the chain can reach scan_out
  task automatic drive_inputs();
    core_rst_n = 1'($urandom);
    axil_rst_n = 1'($urandom);
    s_axis_tdata = {16{$urandom}};
    s_axis_tkeep = {$urandom, $urandom};
    s_axis_tlast = 1'($urandom);
    s_axis_tuser = $urandom;
    s_axis_tvalid = 1'($urandom);
    m_axis_tready = 1'($urandom);
    s_axil_awaddr = 12'($urandom);
    s_axil_awvalid = 1'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
    s_axil_wvalid = 1'($urandom);
    s_axil_bready = 1'($urandom);
    s_axil_araddr = 12'($urandom);
    s_axil_arvalid = 1'($urandom);
    s_axil_rready = 1'($urandom);
    scan_in = 16'($urandom);
  endtask

  task automatic shift(input int chain);
    history[chain] = {history[chain][DEPTH-2:0], scan_in[chain]};
    shifted[chain]++;
  endtask

  // the bit shifted in LENGTH edges ago, inverted once by every flop
  task automatic compare(input int chain);
    logic expected;
    if (shifted[chain] < LENGTH[chain])
      return;
    expected = history[chain][LENGTH[chain]-1] ^ LENGTH[chain][0];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (mismatches[chain] < 3)
        $display("SCAN chain %0d edge %0d: scan_out %b, expected %b", chain, shifted[chain], scan_out[chain], expected);
      mismatches[chain]++;
    end
  endtask

  always @(posedge core_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!ON_AXIL[chain])
        shift(chain);

  always @(posedge axil_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (ON_AXIL[chain])
        shift(chain);

  initial begin
    int longest;
    int seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      history[chain] = '0;
      shifted[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    scan_en = 1'b1;
    drive_inputs();

    // every chain is filled once and then emptied through scan_out
    repeat (2 * longest + 16) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        compare(chain);
      drive_inputs();
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d clock %s shifted %0d checked %0d mismatches %0d", chain, LENGTH[chain],
               ON_AXIL[chain] ? "axil_clk" : "core_clk", shifted[chain], checked[chain], mismatches[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
