module hrw_output (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,

  input  logic         shift_valid,
  input  logic         shift_last,
  input  logic [511:0] shift_data,
  input  logic [63:0]  shift_keep,
  input  logic [31:0]  shift_user,
  input  logic         shift_hold,
  output logic         shift_ready,
  output logic         advance,

  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  input  logic         m_axis_tready,

  output logic         frame_out_event
);

  // The head register and three entries behind it make the four-entry FIFO.
  localparam int Entries = 3;
  localparam int Width = 1 + 512 + 64 + 32;

  logic [2:0]       count;
  logic             head_valid;
  logic             full;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [Width-2:0] head;
  logic             head_last;
  logic [Width-1:0] incoming;
  logic [Width-1:0] head_next;

  logic             write;
  logic             read;
  logic             head_from_input;
  logic             head_from_entry;
  logic             entry_write;
  logic [2:0]       count_next;
  logic             head_clk;

  // flow control
  // The stage-7 beat is written only while fewer than four entries are
  // held, so a write never finds the FIFO full whatever m_axis_tready does.
  assign shift_ready = ~full;
  assign advance = ~full & ~shift_hold;

  assign write = shift_valid & ~full;
  assign read = m_axis_tvalid & m_axis_tready;

  assign head_from_input = write & ((count == 3'd0) | ((count == 3'd1) & read));
  assign head_from_entry = read & (count >= 3'd2);
  assign entry_write = write & ((count >= 3'd2) | ((count == 3'd1) & ~read));
  assign count_next = count + {2'b00, write} - {2'b00, read};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      head_valid <= 1'b0;
      full <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      frame_out_event <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 3'd0;
      full <= count_next == 3'd4;
      if (head_from_entry)
        read_pointer <= (read_pointer == 2'(Entries - 1)) ? 2'd0 : read_pointer + 2'd1;
      if (entry_write)
        write_pointer <= (write_pointer == 2'(Entries - 1)) ? 2'd0 : write_pointer + 2'd1;
      frame_out_event <= read & m_axis_tlast;
    end
  end

  // storage
  assign incoming = {shift_last, shift_user, shift_keep, shift_data};

  for (genvar i = 0; i < Entries; i++) begin : g_entry
    logic entry_clk;
    logic [Width-1:0] stored;

    hrw_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write & (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= incoming;
  end

  // head register
  hrw_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_from_input | head_from_entry),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_comb begin
    head_next = incoming;
    if (count >= 3'd2) begin
      case (read_pointer)
        2'd0: head_next = g_entry[0].stored;
        2'd1: head_next = g_entry[1].stored;
        default: head_next = g_entry[2].stored;
      endcase
    end
  end

  always_ff @(posedge head_clk)
    head <= head_next[Width-2:0];

  // tlast is reset with the valid, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (reset)
      head_last <= 1'b0;
    else if (head_from_input | head_from_entry)
      head_last <= head_next[Width-1];
  end

  assign m_axis_tlast = head_last;
  assign {m_axis_tuser, m_axis_tkeep, m_axis_tdata} = head;

  // The reset register is one edge behind the port, so the valid is also
  // masked by it to fall at the first edge that samples the reset.
  assign m_axis_tvalid = head_valid & ~reset;

endmodule
