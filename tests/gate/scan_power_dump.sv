`timescale 1ns/1ps

// Value change dump of the netlist's own nets during the shift testbench, for the scan power estimate
module scan_power_dump;

  string path;
  real from_ns;

  // Dumping stays off until the chains are full, to keep the file to the steady window.
  initial begin
    if (!$value$plusargs("vcd=%s", path) || !$value$plusargs("dump_from_ns=%f", from_ns)) begin
      $display("SCAN POWER DUMP FAIL: needs +vcd=FILE and +dump_from_ns=TIME");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(1, scan_shift_tb.dut);
    $dumpoff;
    #(from_ns);
    $dumpon;
  end

endmodule
