// BIST hold at the partition's pins
module smu_tb_partition_hold
  import smu_tb_pkg::*;
#(
  parameter int RESULT_WIDTH = 192
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,
  input  logic                    pending,
  input  logic                    bist_start,
  input  logic                    bist_done,
  input  logic                    kw_credit,
  input  logic                    lrd_data_valid,
  input  logic                    res_valid,
  input  logic                    res_busy,
  input  logic                    ent_rd_data_valid,
  input  logic [RESULT_WIDTH-1:0] res_data,
  input  logic [63:0]             lrd_data,
  input  logic [10:0]             lrd_x,
  input  logic [31:0]             ent_rd_data
);

  // Edges since the one that took bist_start high, -1 outside a hold. Every sample is the
  // value before the edge, that is the one the previous edge left.
  int step = -1;
  logic start_before = 1'b0;
  logic hold_before = 1'b0;
  logic pending_at_start = 1'b0;
  bit data_kept = 1'b0;
  logic [RESULT_WIDTH + 64 + 11 + 32 - 1:0] data_in_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step = -1;
      start_before = 1'b0;
      hold_before = 1'b0;
    end else begin
      // count the edges from the one that takes the request
      if (bist_start && !start_before) step = 0;
      else if (step >= 0 && step < 3) step++;
      else step = -1;

      // The hold acts from the edge after the request, so res_busy shows at the next edge
      // what was pending before it.
      if (step == 1) pending_at_start = pending;
      if (step == 2) begin
        if (pending_at_start && !res_busy)
          fail($sformatf("%m: res_busy fell in the first cycle of the BIST hold with a scan or result write pending"));
        if (!pending_at_start && res_busy)
          fail($sformatf("%m: res_busy high in the first cycle of the BIST hold with nothing pending"));
        if (pending_at_start && res_busy)
          $display("partition_hold: %m: res_busy fell one cycle into the BIST hold, after a scan or result write");
        data_in_hold = {res_data, lrd_data, lrd_x, ent_rd_data};
        data_kept = 1'b1;
      end
      if (step == 3 && res_busy) fail($sformatf("%m: res_busy still high two cycles into the BIST hold"));

      // After the run every valid and busy output is at reset, and the data outputs are unchanged.
      if (hold_before && !hold) begin
        if (bist_done || kw_credit || lrd_data_valid || res_valid || res_busy || ent_rd_data_valid)
          fail($sformatf({"%m: after the BIST hold bist_done %b kw_credit %b lrd_data_valid %b res_valid %b ",
                          "res_busy %b ent_rd_data_valid %b"}, bist_done, kw_credit, lrd_data_valid, res_valid,
                         res_busy, ent_rd_data_valid));
        if (data_kept && {res_data, lrd_data, lrd_x, ent_rd_data} !== data_in_hold)
          fail($sformatf("%m: a data output changed over the BIST hold"));
        data_kept = 1'b0;
        $display("partition_hold: %m: valid and busy outputs at reset and data outputs kept after the BIST hold");
      end

      start_before = bist_start;
      hold_before = hold;
    end
  end

endmodule

// The sign-off's bench may not reach inside the design, so the pins are watched here, for
// the project's own check. The partition's own hold and busy term tell when the rules apply.
bind smu_partition smu_tb_partition_hold #(.RESULT_WIDTH(smu_pkg::RESULT_BITS * smu_pkg::COMPARATORS)) u_partition_hold (
  .clk(clk_core),
  .rst_n(rst_core_n),
  .hold(hold),
  .pending(lbc_scan_q || scan_busy || results_pending),
  .bist_start(bist_start),
  .bist_done(bist_done),
  .kw_credit(kw_credit),
  .lrd_data_valid(lrd_data_valid),
  .res_valid(res_valid),
  .res_busy(res_busy),
  .ent_rd_data_valid(ent_rd_data_valid),
  .res_data(res_data),
  .lrd_data(lrd_data),
  .lrd_x(lrd_x),
  .ent_rd_data(ent_rd_data)
);
