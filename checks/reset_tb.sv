`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 64;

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

  // axil_clk is core_clk divided by two, rising edges aligned
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) axil_clk = ~axil_clk;

  // every output but the data buses, which carry no reset, and scan_out, which carries
  // the chains' data alone and has no function outside scan mode
  localparam int JUDGED = 10;
  localparam string NAMES [JUDGED] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                                       "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
                                       "s_axil_rresp", "s_axil_rvalid"};
  logic [15:0] judged [JUDGED];
  int unknown [JUDGED];
  int first [JUDGED];

  always_comb begin
    judged[0] = 16'(s_axis_tready);
    judged[1] = 16'(m_axis_tvalid);
    judged[2] = 16'(m_axis_tlast);
    judged[3] = 16'(s_axil_awready);
    judged[4] = 16'(s_axil_wready);
    judged[5] = 16'(s_axil_bresp);
    judged[6] = 16'(s_axil_bvalid);
    judged[7] = 16'(s_axil_arready);
    judged[8] = 16'(s_axil_rresp);
    judged[9] = 16'(s_axil_rvalid);
  end

  initial begin
    int total;
    string names;
    total = 0;
    foreach (NAMES[index]) begin
      unknown[index] = 0;
      first[index] = -1;
      names = {names, index ? " " : "", NAMES[index]};
    end
    $display("RESET judged %s", names);

    // idle handshakes, data inputs unknown
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 'x;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;

    // both resets for exactly the minimum length, then released between edges
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      foreach (judged[index])
        if ($isunknown(judged[index])) begin
          if (first[index] < 0)
            first[index] = cycle;
          unknown[index]++;
        end
      @(negedge core_clk);
    end

    foreach (NAMES[index])
      if (unknown[index]) begin
        $display("RESET unknown %s in %0d cycles, first at cycle %0d after release", NAMES[index], unknown[index],
                 first[index]);
        total++;
      end
    $display("RESET DONE unknown %0d in %0d cycles after %0d reset cycles", total, CHECKED_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
