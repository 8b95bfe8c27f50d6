// Grebe scan shift harness

`timescale 1ns/1ps

module grebe_scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 8192;

  // Both clocks come from one tester source, in phase
  logic test_clock = 1'b0;
  always #5.0 test_clock = ~test_clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  grebe dut (
    .clk(test_clock),
    .rst_n(1'b1),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .ring_clk(test_clock),
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift the pattern in, one word a cycle, and print what leaves the chains
  initial begin : shift
    string path;
    int cycles;
    if (!$value$plusargs("pattern=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR +pattern= and +cycles= are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles is more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(path, pattern, 0, cycles - 1);
    $display("SCAN START %0d cycles of %0d chains from %s", cycles, CHAINS, path);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clock);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = cycle + 1 < cycles ? pattern[cycle + 1] : '0;
    end
    $display("SCAN END");
    $finish;
  end

endmodule
