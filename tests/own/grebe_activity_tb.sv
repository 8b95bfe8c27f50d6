// Grebe workload activity dump

`timescale 1ns/1ps

module grebe_activity_tb;

  grebe_tb bench ();

  // Dump the block down to the cell pins, where power analysis reads activity
  initial begin : dump
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      $display("ACTIVITY ERROR no +vcd= file given");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY dumping bench.dut to %s", path);
  end

endmodule
