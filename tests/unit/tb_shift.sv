// Shift mode test of the whole block

`ifndef GREBE_LEVELS
`define GREBE_LEVELS 4
`endif

module tb_shift;

  localparam int SHIFT_CYCLES = 600;
  localparam logic [31:0] ID = 32'h47524542;
  localparam logic [31:0] STACK_LEVELS = `GREBE_LEVELS == 6 ? 32'd6 : 32'd0;
  localparam logic [63:0] PIXEL = 64'h0000_ffff_4433_2211;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  grebe u_dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the core at 1.2 GHz and the ring at 100 MHz, each on its own, while
  // the tester does not drive both
  bit tester_clocks = 1'b0;

  always begin
    #0.417;
    if (!tester_clocks)
      clk = ~clk;
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      if (!tester_clocks)
        ring_clk = ~ring_clk;
    end
  end

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "tb_shift: timed out");
  end

  int failed = 0;

  task automatic fail(input string message);
    failed++;
    $display("tb_shift: %s", message);
  endtask

  // Hold both resets for eight ring cycles, then wait out the page clear
  task automatic reset_block();
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int cycle = 0; s_axis_tready !== 1'b1; cycle++) begin
      if (cycle == 1000) begin
        fail("s_axis_tready stayed low 1000 cycles after the resets");
        return;
      end
      @(posedge clk);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  // Read one register at hop 0 and check the returned frame
  task automatic ring_read(input logic [5:0] address, input logic [31:0] expected);
    logic [7:0] sent [6];
    logic [7:0] frame [6];
    int seen = 0;

    sent = '{8'h00, {2'b01, address}, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = sent[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      begin
        repeat (24) begin
          @(posedge ring_clk);
          if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
            fail("ring_out_valid is unknown");
          else if (ring_out_valid && seen < 6) begin
            frame[seen] = ring_out_data;
            seen++;
          end
        end
      end
    join

    if (seen != 6)
      fail($sformatf("read of 0x%02h: %0d bytes came back", address, seen));
    else if (frame[1] !== {2'b00, address} || {frame[5], frame[4], frame[3], frame[2]} !== expected)
      fail($sformatf("read of 0x%02h: got op and address %h data %h%h%h%h, expected %h data %h", address,
                     frame[1], frame[5], frame[4], frame[3], frame[2], {2'b00, address}, expected));
    else
      $display("tb_shift: read of 0x%02h returned %h", address, expected);
  endtask

  // Offer one west beat until it is accepted
  task automatic send_beat(input logic [63:0] low, input logic [63:0] high, input logic last);
    @(negedge clk);
    s_axis_tdata = {high, low};
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    @(posedge clk);
    for (int cycle = 0; s_axis_tready !== 1'b1; cycle++) begin
      if (cycle == 1000) begin
        fail("a west beat waited 1000 cycles");
        return;
      end
      @(posedge clk);
    end
  endtask

  // Paint four opaque pixels at x = 0 and flatten the page
  task automatic paint_and_flatten();
    int beats = 0;
    int wrong = 0;
    logic [63:0] expected;

    send_beat(64'h8000_ff00_0004_0000, '0, 1'b0);
    send_beat(PIXEL, PIXEL, 1'b0);
    send_beat(PIXEL, PIXEL, 1'b1);
    send_beat(64'h8000_ff00_0000_0003, '0, 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    for (int cycle = 0; beats < 128 && cycle < 2000; cycle++) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1) begin
        expected = beats < 2 ? {PIXEL[31:0], PIXEL[31:0]} : 64'd0;
        if (m_axis_tdata !== expected || m_axis_tlast !== (beats == 127)) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("flattened beat %0d: got %h last %b, expected %h", beats, m_axis_tdata, m_axis_tlast,
                           expected));
        end
        beats++;
      end
    end
    if (beats != 128)
      fail($sformatf("the flatten gave %0d of 128 beats", beats));
    else if (wrong == 0)
      $display("tb_shift: span and flatten gave the expected 128 beats");
  endtask

  // Read ID and STACK_LEVELS, then paint and flatten
  task automatic check_block();
    ring_read(6'h00, ID);
    ring_read(6'h0B, STACK_LEVELS);
    paint_and_flatten();
  endtask

  task automatic tester_cycle();
    #5.0;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5.0;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Shift with both clocks from one 100 MHz source and every input random
  task automatic shift();
    @(negedge ring_clk);
    @(negedge clk);
    tester_clocks = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      s_axis_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      s_axis_tvalid = 1'($urandom());
      s_axis_tlast = 1'($urandom());
      m_axis_tready = 1'($urandom());
      ring_in_data = 8'($urandom());
      ring_in_valid = 1'($urandom());
      scan_in = 20'($urandom());
      tester_cycle();
    end
    $display("tb_shift: shifted %0d cycles", SHIFT_CYCLES);

    // Assert both resets before scan_en falls. The synchronised resets rise
    // two edges after their pins fall, and until then the assertions would
    // see the random state that shifting left.
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      tester_cycle();
    scan_en = 1'b0;
    tester_clocks = 1'b0;
  endtask

  // Run, shift, reset and run again
  initial begin
    $display("tb_shift: %0d levels", `GREBE_LEVELS);
    reset_block();
    check_block();

    shift();
    reset_block();
    check_block();

    if (failed != 0)
      $fatal(1, "tb_shift: FAIL, %0d errors", failed);
    $display("tb_shift: the block worked before and after the shift");
    $finish;
  end

endmodule
