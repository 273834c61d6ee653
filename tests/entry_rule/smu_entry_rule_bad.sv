// Entry read against a pending write
module smu_entry_rule_bad;

  bit done = 1'b0;

  // Send partition 0 an entry read of the left entry that the merge writes in the same
  // cycle, as a match pass that started before the last result writes would. The read
  // reaches the entry SRAM together with the result write, which is the schedule that
  // the testbench's entry rule forbids. The paths are those of the RTL.
  always @(negedge smu_tb.clk_core) begin
    if (!done && smu_tb.dut.ent_wr_valid[0]) begin
      done = 1'b1;
      $display("smu_entry_rule_bad: %0.3f ns entry read of slot %0d left entry %0d beside its result write",
               $realtime / 1ns, smu_tb.dut.ent_wr_slot[0], smu_tb.dut.ent_wr_entry[0]);
      force smu_tb.dut.ent_rd_valid = 4'b0001;
      force smu_tb.dut.ent_rd_slot = {4{smu_tb.dut.ent_wr_slot[0]}};
      force smu_tb.dut.ent_rd_side = 4'b0000;
      force smu_tb.dut.ent_rd_entry = {4{smu_tb.dut.ent_wr_entry[0]}};
      @(negedge smu_tb.clk_core);
      release smu_tb.dut.ent_rd_valid;
      release smu_tb.dut.ent_rd_slot;
      release smu_tb.dut.ent_rd_side;
      release smu_tb.dut.ent_rd_entry;
    end
  end

endmodule

bind smu_tb smu_entry_rule_bad u_entry_rule_bad ();
