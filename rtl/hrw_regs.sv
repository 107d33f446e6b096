module hrw_regs #(
  parameter int PUSH_DEPTH = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic        reg_busy,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        reg_decode_error,

  output logic        table_req,
  output logic        table_write,
  output logic [2:0]  table_select,
  output logic [8:0]  table_index,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata,

  input  logic        frame_in_event,
  input  logic [6:0]  drop_event,
  input  logic        pass_through_event,
  input  logic        frame_out_event,
  input  logic        mtu_event,

  output logic        keep_ip_header
);

  localparam int COUNTERS = 11;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h002;
  localparam logic [9:0] ADDRESS_TABLE_INDEX = 10'h004;
  localparam logic [9:0] ADDRESS_TABLE_DATA_LO = 10'h005;
  localparam logic [9:0] ADDRESS_TABLE_DATA_HI = 10'h006;
  localparam logic [9:0] ADDRESS_TABLE_COMMAND = 10'h007;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h040;

  localparam logic [31:0] BLOCK_ID = 32'h4D48_5257;
  localparam logic [2:0] TABLE_CODES = 3'd5;

  // request handshake
  logic busy_q;
  logic done_q;
  logic error_q;
  logic decode_error_q;
  logic table_req_q;
  logic take;
  logic write_take;
  logic read_take;
  logic release_request;

  assign take = reg_request & ~busy_q;
  assign write_take = take & reg_write;
  assign read_take = take & ~reg_write;
  assign release_request = done_q & ~reg_request;

  // address decode
  logic                hit_id;
  logic                hit_config;
  logic                hit_control;
  logic                hit_index;
  logic                hit_data_lo;
  logic                hit_data_hi;
  logic                hit_command;
  logic [COUNTERS-1:0] hit_count;
  logic                mapped;

  assign hit_id = reg_address == ADDRESS_ID;
  assign hit_config = reg_address == ADDRESS_CONFIG;
  assign hit_control = reg_address == ADDRESS_CONTROL;
  assign hit_index = reg_address == ADDRESS_TABLE_INDEX;
  assign hit_data_lo = reg_address == ADDRESS_TABLE_DATA_LO;
  assign hit_data_hi = reg_address == ADDRESS_TABLE_DATA_HI;
  assign hit_command = reg_address == ADDRESS_TABLE_COMMAND;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_hit
    assign hit_count[i] = reg_address == ADDRESS_COUNTERS + 10'(i);
  end

  assign mapped = hit_id | hit_config | hit_control | hit_index | hit_data_lo | hit_data_hi | hit_command | (|hit_count);

  // table command
  logic command_strobe;
  logic table_start;
  logic table_refused;
  logic table_finish;
  logic table_read_finish;

  assign command_strobe = write_take & hit_command & reg_wstrb[0];
  assign table_start = command_strobe & (reg_wdata[6:4] < TABLE_CODES);
  assign table_refused = command_strobe & (reg_wdata[6:4] >= TABLE_CODES);
  assign table_finish = table_req_q & table_done;
  assign table_read_finish = table_finish & ~table_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
    end else if (release_request) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
    end else if ((take & ~table_start) | table_finish) begin
      done_q <= 1'b1;
    end else if (release_request) begin
      done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_q <= 1'b0;
      decode_error_q <= 1'b0;
    end else if (take) begin
      error_q <= ~mapped | table_refused;
      decode_error_q <= ~mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_req_q <= 1'b0;
    end else if (table_start) begin
      table_req_q <= 1'b1;
    end else if (table_done) begin
      table_req_q <= 1'b0;
    end
  end

  assign reg_busy = busy_q;
  assign reg_done = done_q;
  assign reg_error = error_q;
  assign reg_decode_error = decode_error_q;

  // control register
  // It stays on the ungated clock, where release 2.4 placed it on a spare
  // flop of the core_clk tree.
  logic control_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= 1'b0;
    end else if (write_take & hit_control & reg_wstrb[0]) begin
      control_q <= reg_wdata[0];
    end
  end

  assign keep_ip_header = control_q;

  // table index
  // The index, command and data registers carry no reset, so a command or a
  // data read after a core reset still uses what software last wrote or read.
  logic       index_enable;
  logic       index_clk;
  logic [8:0] index_q;

  assign index_enable = write_take & hit_index & (reg_wstrb[0] | reg_wstrb[1]);

  hrw_clock_gate u_gate_index (
    .clk       (clk),
    .enable    (index_enable),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (reg_wstrb[0]) begin
      index_q[7:0] <= reg_wdata[7:0];
    end
    if (reg_wstrb[1]) begin
      index_q[8] <= reg_wdata[8];
    end
  end

  // table command register
  logic       command_enable;
  logic       command_clk;
  logic [3:0] command_q;

  assign command_enable = command_strobe;

  hrw_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (command_enable),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_q <= {reg_wdata[6:4], reg_wdata[0]};
  end

  // read data masked to the bits each table holds
  logic [31:0] read_mask_lo;
  logic [31:0] read_mask_hi;

  always_comb begin
    case (command_q[3:1])
      3'd0, 3'd1: begin
        read_mask_lo = 32'hFFFF_FFFF;
        read_mask_hi = 32'hFFFF_FFFF;
      end
      3'd2: begin
        read_mask_lo = 32'hFFFF_FFFF;
        read_mask_hi = 32'h0000_0000;
      end
      default: begin
        read_mask_lo = 32'h0FFF_FFFF;
        read_mask_hi = 32'h0000_0000;
      end
    endcase
  end

  // table data
  logic        data_lo_enable;
  logic        data_hi_enable;
  logic        data_lo_clk;
  logic        data_hi_clk;
  logic [31:0] data_lo_q;
  logic [31:0] data_hi_q;

  assign data_lo_enable = table_read_finish | (write_take & hit_data_lo & (|reg_wstrb));
  assign data_hi_enable = table_read_finish | (write_take & hit_data_hi & (|reg_wstrb));

  hrw_clock_gate u_gate_data_lo (
    .clk       (clk),
    .enable    (data_lo_enable),
    .scan_en   (scan_en),
    .gated_clk (data_lo_clk)
  );

  hrw_clock_gate u_gate_data_hi (
    .clk       (clk),
    .enable    (data_hi_enable),
    .scan_en   (scan_en),
    .gated_clk (data_hi_clk)
  );

  always_ff @(posedge data_lo_clk) begin
    if (table_read_finish) begin
      data_lo_q <= table_rdata[31:0] & read_mask_lo;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (reg_wstrb[b]) begin
          data_lo_q[8*b +: 8] <= reg_wdata[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge data_hi_clk) begin
    if (table_read_finish) begin
      data_hi_q <= table_rdata[63:32] & read_mask_hi;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (reg_wstrb[b]) begin
          data_hi_q[8*b +: 8] <= reg_wdata[8*b +: 8];
        end
      end
    end
  end

  assign table_req = table_req_q;
  assign table_write = command_q[0];
  assign table_select = command_q[3:1];
  assign table_index = index_q;
  assign table_wdata = {data_hi_q, data_lo_q};

  // counter events
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_q;

  assign events = {pass_through_event, mtu_event, drop_event, frame_out_event, frame_in_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  // counters, cleared by a read
  // An event registered at the clearing edge restarts the counter at 1, so
  // it is counted once, after the value that the read returns.
  logic [31:0] count_value [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic        clear;
    logic        enable;
    logic        count_clk;
    logic [31:0] count_q;

    assign clear = read_take & hit_count[i];
    assign enable = reset | clear | event_q[i];

    hrw_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= {31'd0, event_q[i]};
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count_value[i] = count_q;
  end

  // read data
  logic [31:0] read_value;
  logic        read_data_clk;
  logic [31:0] read_data_q;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_config) begin
      read_value = 32'(PUSH_DEPTH);
    end
    if (hit_control) begin
      read_value = {31'd0, control_q};
    end
    if (hit_index) begin
      read_value = {23'd0, index_q};
    end
    if (hit_data_lo) begin
      read_value = data_lo_q;
    end
    if (hit_data_hi) begin
      read_value = data_hi_q;
    end
    if (hit_command) begin
      read_value = {25'd0, command_q[3:1], 3'd0, command_q[0]};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (hit_count[i]) begin
        read_value = count_value[i];
      end
    end
  end

  hrw_clock_gate u_gate_read_data (
    .clk       (clk),
    .enable    (read_take),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= read_value;
  end

  assign reg_rdata = read_data_q;

endmodule
