// Grebe flatten stage

module grebe_flatten (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // flatten header in E0
  input  logic             start,
  input  logic             keep_page,
  input  logic             quiet,

  // level 0 of both lanes
  input  logic [1:0][63:0] page_data,
  output logic             read,
  output logic [6:0]       address,
  output logic             clear,
  output logic             busy,

  // east stream
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,

  output logic             count_out_stall
);

  logic active;
  logic finishing;
  logic keep;
  logic pending;
  logic pending_last;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] occupancy;
  logic credit;

  // Read only while the output side has room for every beat in flight
  assign occupancy = write_pointer - read_pointer;
  assign credit = 3'(m_axis_tvalid) + 3'(pending) + 3'(occupancy) <= 3'd2;
  assign read = active & quiet & credit;
  assign clear = read & ~keep;
  assign busy = active | finishing;

  // Read sequence
  logic sequence_clock;

  grebe_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (start | busy | pending | rst),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (rst) begin
      active <= 1'b0;
      finishing <= 1'b0;
      keep <= 1'b0;
      address <= '0;
      pending <= 1'b0;
      pending_last <= 1'b0;
    end
    else begin
      pending <= read;
      pending_last <= address == 7'd127;
      finishing <= read & (address == 7'd127);
      if (start) begin
        active <= 1'b1;
        keep <= keep_page;
        address <= '0;
      end
      else if (read) begin
        address <= address + 7'd1;
        if (address == 7'd127)
          active <= 1'b0;
      end
    end
  end

  // Two-entry skid buffer behind the output register
  logic [1:0][64:0] entry;
  logic [64:0] arriving;
  logic pointer_clock;

  assign arriving = {pending_last, page_data[1][31:0], page_data[0][31:0]};

  grebe_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pending | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (rst)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer + 2'd1;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic entry_clock;
    logic [64:0] held;

    grebe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending & (write_pointer[0] == slot[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      held <= arriving;

    assign entry[slot] = held;
  end

  // Output register, clocked while it holds a beat or a read is on its way.
  // The skid buffer fills only behind a held beat, so it needs no term of
  // its own. The halftoner's ready only decides whether the held beat
  // stays, so the east input reaches data inputs and no clock-gate enable.
  logic out_clock;

  grebe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (m_axis_tvalid | pending | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      read_pointer <= '0;
    end
    else if (m_axis_tready | ~m_axis_tvalid) begin
      if (occupancy != 2'd0) begin
        m_axis_tvalid <= 1'b1;
        {m_axis_tlast, m_axis_tdata} <= entry[read_pointer[0]];
        read_pointer <= read_pointer + 2'd1;
      end
      else if (pending) begin
        m_axis_tvalid <= 1'b1;
        {m_axis_tlast, m_axis_tdata} <= arriving;
        read_pointer <= read_pointer + 2'd1;
      end
      else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // Count cycles in which a beat waits for the halftoner
  logic stall_clock;
  logic offered;
  logic taken;

  grebe_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (m_axis_tvalid | offered | rst),
    .test_enable (scan_en),
    .gated_clk   (stall_clock)
  );

  always_ff @(posedge stall_clock) begin
    if (rst)
      offered <= 1'b0;
    else
      offered <= m_axis_tvalid;
    taken <= m_axis_tready;
  end

  assign count_out_stall = offered & ~taken;

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
    pending && m_axis_tvalid && !m_axis_tready |-> occupancy <= 2'd1);

  // The output register's clock gate leaves out the skid buffer's occupancy
  a_skid_behind_beat: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
    occupancy != 2'd0 |-> m_axis_tvalid);

endmodule
