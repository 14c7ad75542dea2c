`timescale 1ns / 1ps

module activity_tb;

  csi_engine_tb bench ();

  real from_ns;
  real to_ns;
  string activity_file;

  // The activity covers only the window, so the run ends with it and prints no bench verdict.
  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      $fatal(1, "activity run needs +from_ns and +to_ns");
    end
    if (!$value$plusargs("activity=%s", activity_file)) begin
      $fatal(1, "activity run needs +activity");
    end
    #(from_ns);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("activity window %0.3f %0.3f ns, %0d cycles", from_ns, to_ns, bench.cycle);
    $finish;
  end

endmodule
