// Testbench wrapper that records the switching activity of the netlist as SAIF.
module dmr_power_top;

  timeunit 1ns;
  timeprecision 1ps;

  dmr_tb bench ();

  // The dump is opened here because the bench must not write files.
  initial begin
    string path;
    if (!$value$plusargs("saif=%s", path)) begin
      $fatal(1, "no +saif=FILE given");
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
