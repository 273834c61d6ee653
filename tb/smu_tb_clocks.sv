// Testbench clocks
module smu_tb_clocks (
  input  logic tck_enable,
  output logic clk_core,
  output logic clk_axil,
  output logic clk_pix,
  output logic jtag_tck
);

  // The test clock keeps its own constraint, whatever the core period.
  localparam int TCK_PERIOD_PS = 40000;

  real period_ns = 8.547;
  int core_period_ps = 8547;
  int axil_period_ps = 17094;
  int pix_period_ps = 25641;
  int core_high_ps = 4274;
  int pix_high_ps = 12820;

  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    clk_pix = 1'b0;
    jtag_tck = 1'b0;
  end

  // Take the core period from the command line in whole picoseconds, and derive the
  // register and pixel periods from it, two and three core periods.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = int'(period_ns * 1000.0);
      core_high_ps = (core_period_ps + 1) / 2;
      axil_period_ps = 2 * core_period_ps;
      pix_period_ps = 3 * core_period_ps;
      pix_high_ps = pix_period_ps / 2;
    end
    $display("smu_tb: clk_core period %.3f ns, clk_axil %.3f ns, clk_pix %.3f ns, jtag_tck %.3f ns",
             core_period_ps / 1000.0, axil_period_ps / 1000.0, pix_period_ps / 1000.0, TCK_PERIOD_PS / 1000.0);
  end

  // Make clk_axil from clk_core in one process so that rising edges coincide.
  initial begin
    #2.000ns;
    forever begin
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      #((core_period_ps - core_high_ps) * 1ps);
    end
  end

  // Start the pixel clock at a fixed time that no period relates to the core edges.
  initial begin
    #10.621ns;
    forever begin
      clk_pix = 1'b1;
      #(pix_high_ps * 1ps);
      clk_pix = 1'b0;
      #((pix_period_ps - pix_high_ps) * 1ps);
    end
  end

  // Run the test clock only while the TAP is used, and rest it low.
  initial begin
    #7.071ns;
    forever begin
      wait (tck_enable);
      #(TCK_PERIOD_PS / 2 * 1ps);
      jtag_tck = 1'b1;
      #(TCK_PERIOD_PS / 2 * 1ps);
      jtag_tck = 1'b0;
    end
  end

  // Wait for a rising edge of a clock and then a fraction of its period.
  task automatic after_core_edge(real fraction);
    @(posedge clk_core);
    #(fraction * core_period_ps * 1ps);
  endtask

  task automatic after_axil_edge(real fraction);
    @(posedge clk_axil);
    #(fraction * axil_period_ps * 1ps);
  endtask

  task automatic after_pix_edge(real fraction);
    @(posedge clk_pix);
    #(fraction * pix_period_ps * 1ps);
  endtask

endmodule
