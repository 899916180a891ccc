// ============================================================================
// stage_power_window.sv      SAIF trace of the device in a time window
// ============================================================================

`timescale 1ns/1ps

module stage_power_window;

  real   from_ns;
  real   to_ns;
  string file;

  // The run ends at the window's end, because Verilator's SAIF writer counts
  // on to the end of the simulation and ignores $dumpoff.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns) &&
        $value$plusargs("window_saif=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, cdfe_tb.dut);
      #(to_ns - from_ns);
      $display("WINDOW END %0.0f ns", $realtime);
      $finish;
    end
  end

endmodule

bind cdfe_tb stage_power_window u_stage_power_window ();
