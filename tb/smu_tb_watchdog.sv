// Simulation watchdog
module smu_tb_watchdog
  import smu_tb_pkg::*;
();

  real limit_us = 3000.0;
  string phase = "start";

  initial begin
    #1us;
    while ($realtime < limit_us * 1us) #1us;
    fail($sformatf("watchdog: no result after %.0f us, stuck in %s", limit_us, phase));
    $finish;
  end

endmodule
