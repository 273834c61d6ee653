// Partition hold rule, bad input
module smu_partition_hold_bad;

  // Give partition 2's res_busy back the hold term that it had before release 2.0.
  logic busy_held;
  always @(posedge smu_tb.dut.u_partition_2.core_clk or negedge smu_tb.dut.u_partition_2.rst_core_n) begin
    if (!smu_tb.dut.u_partition_2.rst_core_n) busy_held <= 1'b0;
    else busy_held <= (smu_tb.dut.u_partition_2.lbc_scan_q || smu_tb.dut.u_partition_2.scan_busy ||
                       smu_tb.dut.u_partition_2.results_pending) && !smu_tb.dut.u_partition_2.hold;
  end

  initial force smu_tb.dut.u_partition_2.res_busy = busy_held;

endmodule

bind smu_tb smu_partition_hold_bad u_partition_hold_bad ();
