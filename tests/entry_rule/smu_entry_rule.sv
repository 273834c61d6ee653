// Entry SRAM read rule
module smu_tb_entry_rule
  import smu_tb_pkg::*;
#(
  parameter int CREDITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,
  input  logic                    read_enable,
  input  logic [7:0]              read_addr,
  input  logic                    best_valid,
  input  logic                    best_slot,
  input  logic [5:0]              best_entry,
  input  logic                    result_push,
  input  logic                    result_slot,
  input  logic [5:0]              result_entry,
  input  logic [CREDITS-1:0]      keypoint_pending,
  input  logic [CREDITS-1:0][7:0] keypoint_pending_addr,
  input  logic                    write_enable,
  input  logic [31:0]             wmask
);

  localparam logic [31:0] RESULT_MASK = 32'h7FFF_E000;

  // result writes that wait in the partition, oldest first
  logic [7:0] queued[$];
  string kind;
  string side;

  // Find a write to the entry that port A reads. Only the port pins are used, so
  // that the rule holds the same on any netlist that keeps this module.
  function automatic string pending_write();
    for (int r = 0; r < CREDITS; r++)
      if (keypoint_pending[r] && keypoint_pending_addr[r] == read_addr) return "keypoint entry write";
    foreach (queued[i]) if (queued[i] == read_addr) return "queued result write";
    if (result_push && {result_slot, 1'b0, result_entry} == read_addr) return "result write";
    if (best_valid && {best_slot, 1'b1, best_entry} == read_addr) return "running-best write";
    return "";
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued.delete();
    end else begin
      // no read of an entry whose write is still pending
      if (read_enable) begin
        kind = pending_write();
        side = read_addr[6] ? "right" : "left";
        assert (kind == "")
        else fail($sformatf("%m: slot %0d %s entry %0d read with a %s pending", read_addr[7], side,
                            read_addr[5:0], kind));
      end

      // follow the result queue
      if (hold) begin
        queued.delete();
      end else begin
        if (write_enable && wmask == RESULT_MASK && queued.size() != 0) void'(queued.pop_front());
        if (result_push) queued.push_back({result_slot, 1'b0, result_entry});
      end
    end
  end

endmodule

// The sign-off's bench may not reach inside the design, so the rule is
// bound here, for the project's own entry-rule check.
bind smu_partition_entry smu_tb_entry_rule #(.CREDITS($bits(keypoint_pending))) u_entry_rule (
  .clk, .rst_n, .hold, .read_enable, .read_addr, .best_valid, .best_slot, .best_entry, .result_push,
  .result_slot, .result_entry, .keypoint_pending, .keypoint_pending_addr, .write_enable, .wmask
);
