// Unexpected BIST fault
module smu_bist_stuck;

  // Turn on the two-port model's port A fault in the first partition's entry SRAM for every
  // session, while the testbench is told of none. The path is that of the final netlists.
  initial force smu_tb.dut.u_partition_0.\u_entry_sram.u_macro .a_faulty = 1'b1;

endmodule
