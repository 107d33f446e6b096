module hrw_axil (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_busy,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        reg_decode_error
);

  // reset samples
  logic axil_rst_n_q;
  logic core_rst_n_q;
  logic reset;
  logic core_reset;
  logic port_open;

  always_ff @(posedge axil_clk) begin
    axil_rst_n_q <= axil_rst_n;
    core_rst_n_q <= core_rst_n;
  end

  assign reset = ~axil_rst_n_q;
  assign core_reset = ~core_rst_n_q;
  assign port_open = axil_rst_n_q & core_rst_n_q;

  // readies
  logic write_ready_q;
  logic read_ready_q;
  logic write_outstanding_q;
  logic read_outstanding_q;
  logic write_accept;
  logic read_accept;

  assign s_axil_awready = write_ready_q & port_open;
  assign s_axil_wready = write_ready_q & port_open;
  assign s_axil_arready = read_ready_q & port_open;

  assign write_accept = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept = s_axil_arready & s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= port_open & s_axil_awvalid & s_axil_wvalid & ~write_outstanding_q & ~write_accept;
      read_ready_q <= port_open & s_axil_arvalid & ~read_outstanding_q & ~read_accept;
    end
  end

  // accepted requests
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [9:0]  read_address_q;

  always_ff @(posedge axil_clk) begin
    if (write_accept) begin
      write_address_q <= s_axil_awaddr[11:2];
      write_data_q <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_accept) begin
      read_address_q <= s_axil_araddr[11:2];
    end
  end

  // request to the core side
  logic request_q;
  logic request_write_q;
  logic write_pending_q;
  logic read_pending_q;
  logic read_older_q;
  logic channel_free;
  logic issue_write;
  logic issue_read;
  logic complete;

  // The core side can still be finishing a table access after a reset of
  // this side, so nothing is issued until it reports idle.
  assign channel_free = ~request_q & ~reg_busy & ~core_reset;
  assign issue_write = channel_free & write_pending_q & ~(read_pending_q & read_older_q);
  assign issue_read = channel_free & read_pending_q & ~(write_pending_q & ~read_older_q);
  assign complete = request_q & reg_done & ~core_reset;

  always_ff @(posedge axil_clk) begin
    if (reset | core_reset) begin
      request_q <= 1'b0;
    end else if (issue_write | issue_read) begin
      request_q <= 1'b1;
    end else if (complete) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      request_write_q <= 1'b0;
    end else if (issue_write | issue_read) begin
      request_write_q <= issue_write;
    end
  end

  // a write and a read accepted together go write first
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      read_older_q <= 1'b0;
    end else if (write_accept) begin
      read_older_q <= read_pending_q & ~issue_read;
    end else if (read_accept) begin
      read_older_q <= 1'b0;
    end
  end

  assign reg_request = request_q;
  assign reg_write = request_write_q;
  assign reg_address = request_write_q ? write_address_q : read_address_q;
  assign reg_wdata = write_data_q;
  assign reg_wstrb = write_strobe_q;

  // write response
  logic bvalid_q;
  logic bresp_error_q;
  logic bresp_decode_q;
  logic bresp_fresh_q;
  logic write_cancel;
  logic write_response;

  // A response loaded at the edge that first samples the core reset belongs
  // to an access still outstanding at that edge, so it is shown as SLVERR.
  assign s_axil_bvalid = bvalid_q & axil_rst_n_q;
  assign write_cancel = bresp_fresh_q & core_reset;
  assign s_axil_bresp = {bresp_error_q | write_cancel, bresp_decode_q & ~write_cancel};
  assign write_response = s_axil_bvalid & s_axil_bready;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      write_outstanding_q <= 1'b0;
      write_pending_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
      bresp_decode_q <= 1'b0;
      bresp_fresh_q <= 1'b0;
    end else begin
      bresp_fresh_q <= 1'b0;

      if (write_accept) begin
        write_outstanding_q <= 1'b1;
        write_pending_q <= 1'b1;
      end

      if (issue_write) begin
        write_pending_q <= 1'b0;
      end

      if (write_response) begin
        write_outstanding_q <= 1'b0;
        bvalid_q <= 1'b0;
      end

      if (core_reset) begin
        write_pending_q <= 1'b0;
        if (write_outstanding_q & ~bvalid_q) begin
          bvalid_q <= 1'b1;
          bresp_error_q <= 1'b1;
          bresp_decode_q <= 1'b0;
        end
        if (bresp_fresh_q) begin
          bresp_error_q <= 1'b1;
          bresp_decode_q <= 1'b0;
        end
      end else if (complete & request_write_q) begin
        bvalid_q <= 1'b1;
        bresp_error_q <= reg_error;
        bresp_decode_q <= reg_decode_error;
        bresp_fresh_q <= 1'b1;
      end
    end
  end

  // read response
  logic        rvalid_q;
  logic        rresp_error_q;
  logic        rresp_decode_q;
  logic        rresp_fresh_q;
  logic [31:0] rdata_q;
  logic        read_cancel;
  logic        read_response;

  assign read_cancel = rresp_fresh_q & core_reset;
  assign s_axil_rvalid = rvalid_q & axil_rst_n_q;
  assign s_axil_rresp = {rresp_error_q | read_cancel, rresp_decode_q & ~read_cancel};
  assign s_axil_rdata = read_cancel ? 32'd0 : rdata_q;
  assign read_response = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      read_outstanding_q <= 1'b0;
      read_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
      rresp_decode_q <= 1'b0;
      rresp_fresh_q <= 1'b0;
    end else begin
      rresp_fresh_q <= 1'b0;

      if (read_accept) begin
        read_outstanding_q <= 1'b1;
        read_pending_q <= 1'b1;
      end

      if (issue_read) begin
        read_pending_q <= 1'b0;
      end

      if (read_response) begin
        read_outstanding_q <= 1'b0;
        rvalid_q <= 1'b0;
      end

      if (core_reset) begin
        read_pending_q <= 1'b0;
        if (read_outstanding_q & ~rvalid_q) begin
          rvalid_q <= 1'b1;
          rresp_error_q <= 1'b1;
          rresp_decode_q <= 1'b0;
        end
        if (rresp_fresh_q) begin
          rresp_error_q <= 1'b1;
          rresp_decode_q <= 1'b0;
        end
      end else if (complete & ~request_write_q) begin
        rvalid_q <= 1'b1;
        rresp_error_q <= reg_error;
        rresp_decode_q <= reg_decode_error;
        rresp_fresh_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (core_reset & ((read_outstanding_q & ~rvalid_q) | rresp_fresh_q)) begin
      rdata_q <= 32'd0;
    end else if (complete & ~request_write_q) begin
      rdata_q <= reg_rdata;
    end
  end

endmodule
