// Grebe four-state reset harness

`timescale 1ns/1ps

module grebe_fourstate_tb;

  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int RING_SETTLE_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 72;
  localparam int RING_RESET_CYCLES = 6;
  localparam int SPAN_PIXELS = 8;
  localparam int FLATTEN_BEATS = 128;
  localparam int RING_DELAY = 8;
  localparam logic [31:0] ID_VALUE = 32'h4752_4542;
  localparam int TIMEOUT_CYCLES = 4000;

  // Clocks and resets start together from X
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 0.909;
  longint cycle = 0;
  longint ring_cycle = 0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [19:0] scan_out;

  grebe dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Keep the ring clock off the core clock's edges, since the two are asynchronous
  initial begin : ring_clock
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Sample the control outputs once reset has acted
  longint samples = 0;
  longint unknown_samples = 0;
  int reported = 0;

  task automatic sample(input string name, input logic value, input longint at_cycle);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reported < 20) begin
        $display("FOURSTATE UNKNOWN %s at %0.3f ns, cycle %0d", name, $realtime, at_cycle);
        reported++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CORE_SETTLE_CYCLES) begin
      sample("s_axis_tready", s_axis_tready, cycle);
      sample("m_axis_tvalid", m_axis_tvalid, cycle);
      sample("m_axis_tlast", m_axis_tlast, cycle);
    end
  end

  always @(negedge ring_clk)
    if (ring_cycle >= RING_SETTLE_CYCLES) sample("ring_out_valid", ring_out_valid, ring_cycle);

  // Take output beats, holding ready low one cycle in three
  int beats = 0;
  int last_beats = 0;
  always @(negedge clk) m_axis_tready <= (cycle % 3 != 0);
  always @(posedge clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats <= beats + 1;
      if (m_axis_tlast === 1'b1) last_beats <= last_beats + 1;
    end

  // Send one beat and wait until it is taken. The ready seen before an edge
  // decides whether that edge takes the beat.
  task automatic send(input logic [127:0] data, input logic last);
    int waited;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("FOURSTATE ERROR s_axis_tready stayed low for %0d cycles", waited);
        $finish;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Send one ring frame and collect the six bytes that come back
  logic [7:0] ring_received [6];
  task automatic ring_frame(input logic [7:0] bytes [6]);
    int count;
    int waited;
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          @(negedge ring_clk);
          ring_in_data = bytes[index];
          ring_in_valid = 1'b1;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      begin
        count = 0;
        waited = 0;
        while (count < 6 && waited < 6 + 4 * RING_DELAY) begin
          @(posedge ring_clk);
          waited++;
          if (ring_out_valid === 1'b1) begin
            ring_received[count] = ring_out_data;
            count++;
          end
        end
      end
    join
  endtask

  initial begin : sequencer
    logic [7:0] frame [6];
    logic [31:0] read_value;
    longint started;

    $display("FOURSTATE START core settle %0d cycles, ring settle %0d cycles", CORE_SETTLE_CYCLES,
             RING_SETTLE_CYCLES);

    // Release both resets
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (cycle < CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("FOURSTATE RESET released at cycle %0d, ring cycle %0d", cycle, ring_cycle);

    // Offer a short Normal span from the first cycle after reset, then flatten the page
    started = cycle;
    send({64'd0, 1'b1, 15'd0, 8'd255, 4'd0, 4'd0, 7'd0, 9'(SPAN_PIXELS), 8'd0, 6'd0, 2'd0}, 1'b0);
    for (int pair = 0; pair < SPAN_PIXELS / 2; pair++)
      send({1'b0, 15'd0, 8'd255, 8'd255, 8'(pair), 8'd40, 8'd30, 8'd20,
            1'b0, 15'd0, 8'd255, 8'd255, 8'(pair), 8'd10, 8'd20, 8'd30}, pair == SPAN_PIXELS / 2 - 1);
    send({64'd0, 1'b1, 63'd3}, 1'b1);
    $display("FOURSTATE SENT a span of %0d pixels and a flatten by cycle %0d after reset", SPAN_PIXELS,
             cycle - started);
    started = cycle;
    while (last_beats == 0 && cycle - started < TIMEOUT_CYCLES) @(negedge clk);
    $display("FOURSTATE FLATTEN %0d beats, %0d marked last", beats, last_beats);

    // Read ID over the ring
    frame = '{8'd0, {2'd1, 6'h00}, 8'd0, 8'd0, 8'd0, 8'd0};
    ring_frame(frame);
    read_value = {ring_received[5], ring_received[4], ring_received[3], ring_received[2]};
    $display("FOURSTATE RING op %0d value %h", ring_received[1][7:6], read_value);

    repeat (200) @(negedge clk);
    $display("FOURSTATE END samples %0d unknown %0d beats %0d last %0d id %h", samples, unknown_samples, beats,
             last_beats, read_value);
    $finish;
  end

  initial begin : watchdog
    #100000;
    $display("FOURSTATE ERROR watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
