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

  // find a write to the entry that port A reads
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

// The sign-off's bench may not reach inside the design, so the rule is bound here,
// for the project's own entry-rule check. It watches the pins of the entry SRAM's port
// logic, and the pending entry words inside the keypoint record buffers.
bind smu_partition smu_tb_entry_rule #(.CREDITS(smu_pkg::KW_CREDITS)) u_entry_rule (
  .clk(u_entry.clk),
  .rst_n(u_entry.rst_n),
  .hold(u_entry.hold),
  .read_enable(u_entry.read_enable),
  .read_addr(u_entry.read_addr),
  .best_valid(u_entry.best_valid),
  .best_slot(u_entry.best_slot),
  .best_entry(u_entry.best_entry),
  .result_push(u_entry.result_push),
  .result_slot(u_entry.result_slot),
  .result_entry(u_entry.result_entry),
  .keypoint_pending(u_write.pending),
  .keypoint_pending_addr(u_write.pending_addr),
  .write_enable(u_entry.write_enable),
  .wmask(u_entry.wmask)
);
