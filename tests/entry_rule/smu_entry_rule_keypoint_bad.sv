// Entry read against a pending keypoint word
module smu_entry_rule_keypoint_bad;

  bit done = 1'b0;
  logic [7:0] address;

  // Send partition 0 a read of the entry whose keypoint word waits in its second
  // record buffer. That word goes to port B only after the first record has drained,
  // so it is still pending when the read reaches the entry SRAM. The paths are those
  // of the RTL.
  always @(negedge smu_tb.clk_core) begin
    if (!done && smu_tb.dut.u_partition_0.u_write.pending[1]) begin
      done = 1'b1;
      address = smu_tb.dut.u_partition_0.u_write.pending_addr[1];
      $display("smu_entry_rule_keypoint_bad: %0.3f ns entry read of slot %0d %s entry %0d beside its keypoint word",
               $realtime / 1ns, address[7], address[6] ? "right" : "left", address[5:0]);
      force smu_tb.dut.ent_rd_valid = 4'b0001;
      force smu_tb.dut.ent_rd_slot = {4{address[7]}};
      force smu_tb.dut.ent_rd_side = {4{address[6]}};
      force smu_tb.dut.ent_rd_entry = {4{address[5:0]}};
      @(negedge smu_tb.clk_core);
      release smu_tb.dut.ent_rd_valid;
      release smu_tb.dut.ent_rd_slot;
      release smu_tb.dut.ent_rd_side;
      release smu_tb.dut.ent_rd_entry;
    end
  end

endmodule

bind smu_tb smu_entry_rule_keypoint_bad u_entry_rule_keypoint_bad ();
