// Testbench clocks
module smu_tb_clocks (
  input  logic tck_enable,
  output logic clk_core,
  output logic clk_axil,
  output logic clk_pix,
  output logic jtag_tck
);

  real period_ns = 8.547;
  int core_high_ps = 4273;
  int core_low_ps = 4274;

  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    clk_pix = 1'b0;
    jtag_tck = 1'b0;
  end

  // Take the core period from the command line and split it into whole picoseconds.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high_ps = int'(period_ns * 500.0);
      core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    end
    $display("smu_tb: clk_core period %.3f ns, clk_axil %.3f ns", period_ns, 2.0 * period_ns);
  end

  // Make clk_axil from clk_core in one process so that rising edges coincide.
  initial begin
    #2.000ns;
    forever begin
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      #(core_low_ps * 1ps);
    end
  end

  // Start the pixel clock at an unrelated phase.
  initial begin
    #10.621ns;
    forever begin
      clk_pix = 1'b1;
      #12.820ns;
      clk_pix = 1'b0;
      #12.821ns;
    end
  end

  // Run the test clock only while the TAP is used, and rest it low.
  initial begin
    #7.071ns;
    forever begin
      wait (tck_enable);
      #20ns;
      jtag_tck = 1'b1;
      #20ns;
      jtag_tck = 1'b0;
    end
  end

endmodule
