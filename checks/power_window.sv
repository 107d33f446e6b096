`timescale 1ns/1ps

module power_window;

  mannar_hrw_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  // the block's own nets over the window of a bench run, which ends with the window
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)
        || !$value$plusargs("window_vcd=%s", file))
      $fatal(1, "power window: +window_start_ns, +window_end_ns and +window_vcd are needed");
    #(start_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    #(end_ns - start_ns);
    $display("WINDOW %0.3f to %0.3f ns written to %s", start_ns, end_ns, file);
    $finish;
  end

endmodule
