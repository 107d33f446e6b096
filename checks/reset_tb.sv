`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 64;
  localparam int READ_LIMIT = 64;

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

  // the register map with reset values, from the interface specification; the registers of the
  // table interface have none and are judged on their response alone
  localparam int REGISTERS = 18;
  localparam string REGISTER_NAMES [REGISTERS] = '{
    "ID", "CONFIG", "CONTROL", "TABLE_INDEX", "TABLE_DATA_LO", "TABLE_DATA_HI", "TABLE_COMMAND", "FRAMES_IN", "FRAMES_OUT",
    "DROP_L1_INVALID", "DROP_L2_INVALID", "DROP_LIMIT", "DROP_TRUNCATED", "DROP_UNDERFLOW", "DROP_TTL",
    "DROP_PAYLOAD", "MTU_EXCEEDED", "PASS_THROUGH"};
  localparam logic [11:0] REGISTER_ADDRESSES [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114,
    12'h118, 12'h11C, 12'h120, 12'h124, 12'h128};
  localparam logic [31:0] REGISTER_RESETS [REGISTERS] = '{
    32'h4D48_5257, 32'd4, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0};
  localparam bit REGISTER_HAS_RESET [REGISTERS] = '{
    1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};

  // Inputs move at the falling edge of core_clk. A handshake seen there with axil_clk low is taken at
  // the next rising edge of axil_clk.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                               output bit answered);
    int waited;
    answered = 1'b0;
    data = 'x;
    resp = 'x;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(axil_clk === 1'b0 && s_axil_arready === 1'b1) && waited < READ_LIMIT);
    if (waited >= READ_LIMIT) begin
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 'x;
      return;
    end
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    waited = 0;
    while (!(axil_clk === 1'b0 && s_axil_rvalid === 1'b1) && waited < READ_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= READ_LIMIT)
      return;
    data = s_axil_rdata;
    resp = s_axil_rresp;
    answered = 1'b1;
    @(negedge core_clk);
  endtask

  initial begin
    int total;
    int wrong;
    string names;
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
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

    // every register over the register port, each bit known and at its reset value where it has one
    wrong = 0;
    foreach (REGISTER_NAMES[index]) begin
      read_register(REGISTER_ADDRESSES[index], data, resp, answered);
      if (!answered) begin
        $display("RESET register %s at %h not answered in %0d cycles", REGISTER_NAMES[index],
                 REGISTER_ADDRESSES[index], READ_LIMIT);
        wrong++;
      end else if ((REGISTER_HAS_RESET[index] && data !== REGISTER_RESETS[index]) || resp !== 2'b00) begin
        $display("RESET register %s at %h read %h with response %b, expected %h", REGISTER_NAMES[index],
                 REGISTER_ADDRESSES[index], data, resp, REGISTER_RESETS[index]);
        wrong++;
      end
    end
    $display("RESET REGISTERS wrong %0d of %0d", wrong, REGISTERS);
    $finish;
  end

endmodule
