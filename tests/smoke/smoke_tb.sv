// Grebe-BTC smoke test

`timescale 1ns/1ps

module smoke_tb;

  localparam int MAXIMUM_BEATS = 256;
  localparam int FLATTEN_BEATS = 128;
  localparam int REGISTERS = 5;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam logic [31:0] ID_VALUE = 32'h4752_4542;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [19:0] scan_out;

  always #0.4545 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  grebe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  logic [128:0] beats [MAXIMUM_BEATS];
  logic [64:0] expected [FLATTEN_BEATS];
  logic [31:0] counters [2 + REGISTERS];
  string directory;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("smoke: watchdog expired at cycle %0d", cycle);
    $display("SMOKE FAIL");
    $finish;
  end

  // Collect the flattened beats, with a stall in the middle
  int received = 0;
  int first_valid_cycle = -1;

  always @(posedge clk) begin
    if (m_axis_tvalid && first_valid_cycle < 0)
      first_valid_cycle <= cycle;
    if (m_axis_tvalid && m_axis_tready) begin
      if (received >= FLATTEN_BEATS) begin
        $display("smoke: extra output beat %0h", m_axis_tdata);
        errors <= errors + 1;
      end
      else if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
        $display("smoke: beat %0d is %0d_%016h, model %0d_%016h", received,
                 m_axis_tlast, m_axis_tdata, expected[received][64], expected[received][63:0]);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  always @(negedge clk)
    m_axis_tready <= !(received >= 20 && received < 40 && cycle % 7 != 0);

  // Send one ring frame and collect the six bytes that come back
  task automatic ring_frame(input logic [1:0] op, input logic [5:0] address,
                            input logic [31:0] data, output logic [7:0] reply [6]);
    logic [7:0] frame [6];
    int index;
    frame = '{8'd0, {op, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    fork
      begin
        for (int position = 0; position < 6; position++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = frame[position];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        index = 0;
        while (index < 6) begin
          @(posedge ring_clk);
          if (ring_out_valid) begin
            reply[index] = ring_out_data;
            index++;
          end
        end
      end
    join
  endtask

  // Send three frames back to back: write CONTROL, read it, clear SPANS
  task automatic ring_burst(input logic [31:0] control);
    logic [7:0] frames [18];
    logic [7:0] reply [18];
    int index;
    frames = '{8'd0, {2'd2, 6'h01}, control[7:0], control[15:8], control[23:16], control[31:24],
               8'd0, {2'd1, 6'h01}, 8'd0, 8'd0, 8'd0, 8'd0,
               8'd0, {2'd2, 6'h03}, 8'd0, 8'd0, 8'd0, 8'd0};
    fork
      begin
        for (int position = 0; position < 18; position++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = frames[position];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        index = 0;
        while (index < 18) begin
          @(posedge ring_clk);
          if (ring_out_valid) begin
            reply[index] = ring_out_data;
            index++;
          end
        end
      end
    join
    if (reply[1] != 8'h01 || reply[7] != 8'h01 || reply[13] != 8'h03
        || {reply[11], reply[10], reply[9], reply[8]} != control) begin
      $display("smoke: back-to-back frames answered %02h %02h %02h, read %02h%02h%02h%02h",
               reply[1], reply[7], reply[13], reply[11], reply[10], reply[9], reply[8]);
      errors++;
    end
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] value, output logic [1:0] op);
    logic [7:0] reply [6];
    ring_frame(2'd1, address, 32'd0, reply);
    op = reply[1][7:6];
    value = {reply[5], reply[4], reply[3], reply[2]};
    if (reply[0] != 8'hFF) begin
      $display("smoke: hop came back as %02h", reply[0]);
      errors++;
    end
  endtask

  // Stimulus
  int beat_count;
  int flatten_index;
  int flatten_cycle = -1;
  logic [31:0] value;
  logic [1:0] op;

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = ".";
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/counters.hex"}, counters);
    beat_count = counters[0];
    flatten_index = counters[1];

    // Refuse a ring access during the core reset
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_read(6'h00, value, op);
    if (op != 2'd3) begin
      $display("smoke: read during core reset answered op %0d", op);
      errors++;
    end
    $display("smoke: ring access refused during core reset");

    rst_n = 1'b1;
    wait (s_axis_tready);
    $display("smoke: page clear done at cycle %0d", cycle);

    // Send every beat, with a gap now and then before a span beat and an
    // idle pipeline before the flatten
    for (int index = 0; index < beat_count; index++) begin
      @(negedge clk);
      if (index == flatten_index) begin
        s_axis_tvalid = 1'b0;
        repeat (40) @(negedge clk);
      end
      else if (index % 5 == 3 && !(beats[index][63] && beats[index][1:0] != 2'd0)) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = beats[index];
      @(posedge clk);
      while (!s_axis_tready) @(posedge clk);
      if (index == flatten_index)
        flatten_cycle = cycle;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    $display("smoke: %0d beats sent by cycle %0d", beat_count, cycle);

    wait (received == FLATTEN_BEATS);
    repeat (50) @(posedge clk);
    // The first beat was sampled valid one edge after the edge that raised it
    $display("smoke: flatten received, first beat valid %0d cycles after its header",
             first_valid_cycle - 1 - flatten_cycle);
    if (first_valid_cycle - 1 - flatten_cycle > 4) begin
      $display("smoke: flatten latency above 4 cycles");
      errors++;
    end

    // Read the identity and the counters over the ring
    ring_read(6'h00, value, op);
    if (op != 2'd0 || value != ID_VALUE) begin
      $display("smoke: ID read op %0d value %08h", op, value);
      errors++;
    end
    for (int index = 0; index < REGISTERS; index++) begin
      repeat (2) @(posedge ring_clk);
      ring_read(6'h03 + 6'(index), value, op);
      $display("smoke: register %0d is %0d, model %0d", 3 + index, value, counters[2 + index]);
      if (op != 2'd0 || value != counters[2 + index])
        errors++;
    end

    // Frames to this node back to back are all taken
    repeat (2) @(posedge ring_clk);
    ring_burst(32'h0000_0002);
    ring_read(6'h03, value, op);
    if (op != 2'd0 || value != 32'd0) begin
      $display("smoke: SPANS is %0d after the back-to-back clear", value);
      errors++;
    end
    $display("smoke: back-to-back ring frames taken");

    // Hold the core in reset from just before a write's request, so that
    // the ring side abandons it. The write is lost and CONTROL keeps its
    // reset value.
    begin
      logic [7:0] reply [6];
      fork
        ring_frame(2'd2, 6'h01, 32'd1, reply);
        begin
          repeat (5) @(posedge ring_clk);
          #7;
          rst_n = 1'b0;
          repeat (20) @(posedge ring_clk);
          rst_n = 1'b1;
        end
      join
      $display("smoke: write met by a core reset answered op %0d", reply[1][7:6]);
    end
    wait (s_axis_tready);
    repeat (2) @(posedge ring_clk);
    ring_read(6'h01, value, op);
    if (op != 2'd0 || value != 32'd0) begin
      $display("smoke: CONTROL is %0h with op %0d after the reset", value, op);
      errors++;
    end

    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
