// Partition scan shift testbench
`timescale 1ns / 1ps

module smu_partition_scan_tb;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  smu_scan_shifter #(.CHAINS(2)) u_shifter (
    .shift_clk(clk),
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Functional inputs are held low, and the reset is held off because it clears the chain flops.
  smu_partition u_dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .kw_valid(1'b0),
    .kw_first(1'b0),
    .kw_side(1'b0),
    .kw_slot(1'b0),
    .kw_entry(6'd0),
    .kw_x(11'd0),
    .kw_row(2'd0),
    .kw_data(64'd0),
    .kw_credit(),
    .lbc_start(1'b0),
    .lbc_slot(1'b0),
    .lbc_group(6'd0),
    .lbc_count(4'd0),
    .lbc_valid(1'b0),
    .lbc_pair(2'd0),
    .lbc_word(2'd0),
    .lbc_data(128'd0),
    .lbc_x(22'd0),
    .lbc_scan(1'b0),
    .lrd_valid(1'b0),
    .lrd_slot(1'b0),
    .lrd_entry(6'd0),
    .lrd_word(2'd0),
    .lrd_data_valid(),
    .lrd_data(),
    .lrd_x(),
    .res_valid(),
    .res_data(),
    .res_busy(),
    .ent_rd_valid(1'b0),
    .ent_rd_slot(1'b0),
    .ent_rd_side(1'b0),
    .ent_rd_entry(6'd0),
    .ent_rd_data_valid(),
    .ent_rd_data(),
    .ent_wr_valid(1'b0),
    .ent_wr_slot(1'b0),
    .ent_wr_entry(6'd0),
    .ent_wr_data(32'd0),
    .cfg_disp_min(11'd0),
    .cfg_disp_max(11'd0),
    .cfg_nright(7'd0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail()
  );

endmodule
