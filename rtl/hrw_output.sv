module hrw_output (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,

  input  logic         main_valid,
  input  logic         main_last,
  input  logic [511:0] main_data,
  input  logic [63:0]  main_keep,
  input  logic [31:0]  main_user,
  input  logic         extra_valid,
  input  logic [127:0] extra_data,
  input  logic [15:0]  extra_keep,
  input  logic         extra_over,
  output logic         advance,
  output logic [3:0]   fifo_count,

  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  input  logic         m_axis_tready,

  output logic         frame_out_event,
  output logic         mtu_event
);

  // The head register and seven entries behind it make the eight-beat FIFO.
  localparam int Entries = 7;
  localparam int Width = 1 + 32 + 64 + 512;
  localparam int ExtraBytes = 16;

  logic [3:0]       count;
  logic             head_valid;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [2:0]       extra_pointer;
  logic [Width-2:0] head;
  logic             head_last;
  logic [Width-1:0] head_next;
  logic [Width-1:0] entries [Entries];

  logic [1:0]       beats;
  logic             read;
  logic             stored;
  logic             head_load;
  logic [3:0]       count_next;
  logic             head_clk;

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return (entry == 3'(Entries - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  // flow control
  // Stage 7 is written whole, main beat first, only where the FIFO can take
  // both beats without the read of the same edge, so no write or advance
  // depends on m_axis_tready.
  assign beats = {1'b0, main_valid} + {1'b0, extra_valid};
  assign advance = {1'b0, count} + {3'b000, beats} <= 5'd8;

  assign read = m_axis_tvalid & m_axis_tready;
  assign stored = count >= 4'd2;
  assign head_load = (~head_valid | read) & (stored | main_valid);
  assign count_next = count + (advance ? {2'b00, beats} : 4'd0) - {3'b000, read};
  assign extra_pointer = next_entry(write_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
      head_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      frame_out_event <= 1'b0;
      mtu_event <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 4'd0;
      if (head_load)
        read_pointer <= next_entry(read_pointer);
      if (advance & extra_valid)
        write_pointer <= next_entry(extra_pointer);
      else if (advance & main_valid)
        write_pointer <= extra_pointer;
      frame_out_event <= read & m_axis_tlast;
      mtu_event <= read & m_axis_tlast & m_axis_tuser[18];
    end
  end

  // entries
  // Every beat of stage 7 is written into an entry, also a main beat that
  // the head takes straight from stage 7, which the read pointer then skips.
  for (genvar i = 0; i < Entries; i++) begin : g_entry
    logic entry_clk;
    logic take_extra;
    logic [Width-1:0] entry;

    assign take_extra = extra_valid & (extra_pointer == 3'(i));

    hrw_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & ((main_valid & (write_pointer == 3'(i))) | take_extra)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_extra) begin
        entry[Width-1] <= 1'b1;
        entry[Width-2:576] <= {main_user[31:19], extra_over, main_user[17:0]};
        entry[575:512] <= {48'd0, extra_keep};
        entry[8*ExtraBytes-1:0] <= extra_data;
      end else begin
        entry[Width-1] <= main_last;
        entry[Width-2:576] <= main_user;
        entry[575:512] <= main_keep;
        entry[8*ExtraBytes-1:0] <= main_data[8*ExtraBytes-1:0];
      end
      // bytes past the extra beat's keep are not masked
      entry[511:8*ExtraBytes] <= main_data[511:8*ExtraBytes];
    end

    assign entries[i] = entry;
  end

  // head register
  hrw_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_comb begin
    head_next = {main_last, main_user, main_keep, main_data};
    if (stored) begin
      for (int i = 0; i < Entries; i++)
        if (read_pointer == 3'(i))
          head_next = entries[i];
    end
  end

  always_ff @(posedge head_clk)
    head <= head_next[Width-2:0];

  // tlast is reset with the valid, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (reset)
      head_last <= 1'b0;
    else if (head_load)
      head_last <= head_next[Width-1];
  end

  assign m_axis_tlast = head_last;
  assign {m_axis_tuser, m_axis_tkeep, m_axis_tdata} = head;
  assign fifo_count = count;

  // The reset register is one edge behind the port, so the valid is also
  // masked by it to fall at the first edge that samples the reset.
  assign m_axis_tvalid = head_valid & ~reset;

endmodule
