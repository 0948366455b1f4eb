// Activity window beside the top-level testbench
`timescale 1ns / 1ps

// This module is a second top, not a wrapper, because the simulator fails to build the testbench as a submodule
module power_window;

  real start_ns;
  real end_ns;
  string activity_file;

  // Record the chip's switching between the two times, then stop; without +activity the testbench runs alone
  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)
          || end_ns <= start_ns) begin
        $display("POWER WINDOW FAIL: give +window_start_ns and +window_end_ns with +activity");
        $finish;
      end
      #(start_ns);
      $dumpfile(activity_file);
      $dumpvars(0, pipit_tb.dut);
      $display("power window: recording from %0.1f ns", $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power window: recorded until %0.1f ns", $realtime);
      $display("POWER WINDOW DONE");
      $finish;
    end
  end

endmodule
