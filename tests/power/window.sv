// Power activity window

`timescale 1ns / 1ps

module power_window;

  real   from_ns;
  real   to_ns;
  string saif;

  initial begin
    if (!$value$plusargs("power_saif=%s", saif)) saif = "activity.saif";
    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 0.0;

    // open the trace at the window's start
    #(from_ns);
    $display("power: activity from %0.1f ns into %s", $realtime, saif);
    $dumpfile(saif);
    $dumpvars(0, griffin_ec_tb.dut);

    // The bench is cut short at the window's end, so a windowed run never reaches BENCH PASS.
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("power: activity to %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind griffin_ec_tb power_window u_power_window();
