// Top scan shift testbench
`timescale 1ns / 1ps

module smu_scan_tb;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] observed;
  bit at_partition_pins;

  // Chains 0 to 7 can also be read at the partitions' own scan_out pins, past the top's wiring.
  initial at_partition_pins = $test$plusargs("scan_at_partition_pins");
  assign observed = at_partition_pins
                  ? {scan_out[15:8], u_dut.u_partition_3.scan_out, u_dut.u_partition_2.scan_out,
                     u_dut.u_partition_1.scan_out, u_dut.u_partition_0.scan_out}
                  : scan_out;

  smu_scan_shifter #(.CHAINS(16)) u_shifter (
    .shift_clk(clk),
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out(observed)
  );

  // Every scanned clock takes the shift clock. The resets are held off because they
  // clear the chain flops, and the TAP is held in reset because its flops are on no chain.
  smu u_dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_axil(clk),
    .rst_axil_n(1'b1),
    .clk_pix(clk),
    .rst_pix_n(1'b1),
    .kp_valid(1'b0),
    .kp_ready(),
    .kp_data(288'd0),
    .pix_left_valid(1'b0),
    .pix_left_data(8'd0),
    .pix_left_sof(1'b0),
    .pix_left_eol(1'b0),
    .pix_right_valid(1'b0),
    .pix_right_data(8'd0),
    .pix_right_sof(1'b0),
    .pix_right_eol(1'b0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata(),
    .m_axis_tlast(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr(12'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr(12'd0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .irq(),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(),
    .jtag_trst_n(1'b0),
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

endmodule
