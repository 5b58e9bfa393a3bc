// ----------------------------------------------------------------------------
// power_window.sv  End of the activity window for power runs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The run stops at the window's end, so that the activity covers only the
// window. The testbench itself is left as it is.
module power_window;

  longint stop_ps;

  initial begin
    if ($value$plusargs("power_to_ps=%d", stop_ps)) begin
      #(stop_ps * 1ps);
      $display("POWER window ends at %0t", $realtime);
      $finish;
    end
  end

endmodule

bind alkalurops_cal_tb power_window u_power_window ();
