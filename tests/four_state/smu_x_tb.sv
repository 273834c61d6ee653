// Four-state reset testbench
`timescale 1ns / 1ps

module smu_x_tb;

  localparam real CORE_PERIOD = 8.547;
  localparam real PIX_PERIOD = 25.641;
  localparam real TCK_PERIOD = 40.0;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_axil = 1'b0;
  logic clk_pix = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_core_n;
  logic rst_axil_n;
  logic rst_pix_n;
  logic jtag_trst_n;

  logic kp_valid;
  logic kp_ready;
  logic [287:0] kp_data;
  logic pix_left_valid;
  logic [7:0] pix_left_data;
  logic pix_left_sof;
  logic pix_left_eol;
  logic pix_right_valid;
  logic [7:0] pix_right_data;
  logic pix_right_sof;
  logic pix_right_eol;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;
  string x_input;

  // revision under test, the current release's unless +revision and +idcode_version say otherwise
  int revision = 2;
  int idcode_version = 3;

  smu u_dut (.*);

  // clocks, clk_axil at half the core rate with aligned rising edges
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_axil <= ~clk_axil;
  always #(PIX_PERIOD / 2) clk_pix = ~clk_pix;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  task automatic expect_known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("four_state: %t %s is %0h", $realtime, name, value);
      end
      errors++;
    end
  endtask

  // control outputs, at every core cycle once the resets are released
  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("kp_ready", kp_ready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_rresp", s_axil_rresp);
      expect_known("irq", irq);
      expect_known("jtag_tdo", jtag_tdo);
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata);
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", s_axil_rdata);
      end
    end
  end

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk_axil);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge clk_axil); while (s_axil_arready !== 1'b1);
    @(negedge clk_axil);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(negedge clk_axil);
    data = s_axil_rdata;
    @(posedge clk_axil);
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_axil);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    fork
      begin
        do @(posedge clk_axil); while (s_axil_awready !== 1'b1);
        @(negedge clk_axil);
        s_axil_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_axil); while (s_axil_wready !== 1'b1);
        @(negedge clk_axil);
        s_axil_wvalid = 1'b0;
      end
    join
    while (s_axil_bvalid !== 1'b1) @(negedge clk_axil);
    @(posedge clk_axil);
  endtask

  task automatic compare(string name, logic [31:0] value, logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      $display("four_state: %s read %h, expected %h", name, value, expected);
      errors++;
    end else begin
      $display("four_state: %s read %h", name, value);
    end
  endtask

  // Shift IDCODE out of the TAP, which selects it in Test-Logic-Reset.
  task automatic read_idcode(output logic [31:0] code);
    logic [3:0] path = 4'b0010;
    for (int i = 0; i < 4; i++) begin
      @(negedge jtag_tck);
      jtag_tms = path[i];
    end
    for (int i = 0; i < 32; i++) begin
      @(negedge jtag_tck);
      jtag_tms = i == 31;
      @(posedge jtag_tck);
      code[i] = jtag_tdo;
    end
    @(negedge jtag_tck);
    jtag_tms = 1'b1;
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
  endtask

  // A handshake that never completes, for example on an unknown ready, ends the run.
  initial begin
    #200us;
    $error("four_state: FAIL, timed out at %t", $realtime);
    $finish;
  end

  initial begin
    logic [31:0] data;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("x_input=%s", x_input)) begin
      x_input = "";
    end
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("idcode_version=%d", idcode_version));

    // every input known, every reset asserted
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    rst_pix_n = 1'b0;
    jtag_trst_n = 1'b0;
    kp_valid = 1'b0;
    kp_data = '0;
    pix_left_valid = 1'b0;
    pix_left_data = '0;
    pix_left_sof = 1'b0;
    pix_left_eol = 1'b0;
    pix_right_valid = 1'b0;
    pix_right_data = '0;
    pix_right_sof = 1'b0;
    pix_right_eol = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // an input left unknown, for the negative case
    case (x_input)
      "": ;
      "rst_axil_n": rst_axil_n = 1'bx;
      "kp_valid": kp_valid = 1'bx;
      "s_axil_arvalid": s_axil_arvalid = 1'bx;
      default: $fatal(1, "four_state: no input %s to leave unknown", x_input);
    endcase
    if (x_input != "") begin
      $display("four_state: %s is driven to X", x_input);
    end

    // release the resets in turn
    repeat (8) @(posedge clk_core);
    $display("four_state: releasing resets at %t", $realtime);
    @(negedge jtag_tck) jtag_trst_n = 1'b1;
    @(negedge clk_pix) rst_pix_n = 1'b1;
    // clk_axil falls on a rising core edge, so the release waits a quarter core period, clear of both
    @(negedge clk_axil) #(CORE_PERIOD / 4) if (x_input != "rst_axil_n") rst_axil_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;

    // idle until the synchronizers are through, then watch the outputs
    repeat (16) @(posedge clk_core);
    checking = 1'b1;
    $display("four_state: checking outputs from %t", $realtime);
    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("four_state: %0d cycles idle, %0d checks, %0d unknown", RUN_CYCLES, checks, errors);

    // registers and TAP
    axil_read(12'h000, data);
    compare("ID", data, {28'h534_D553, 4'(revision)});
    axil_read(12'h014, data);
    compare("STATUS", data & 32'h0000_0007, 32'h0);
    axil_write(12'h00C, 32'h0000_0055);
    axil_read(12'h00C, data);
    compare("RATIO", data, 32'h0000_0055);
    read_idcode(data);
    compare("IDCODE", data, {4'(idcode_version), 16'h534D, 11'h000, 1'b1});

    repeat (20) @(posedge clk_core);
    if (errors == 0) begin
      $display("four_state: PASS, %0d checks", checks);
    end else begin
      $error("four_state: FAIL, %0d of %0d checks unknown or wrong", errors, checks);
    end
    $finish;
  end

endmodule
