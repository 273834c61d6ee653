// Cornerstone-SMU top level
module smu
  import smu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_axil,
  input  logic         rst_axil_n,
  input  logic         clk_pix,
  input  logic         rst_pix_n,

  input  logic         kp_valid,
  output logic         kp_ready,
  input  logic [287:0] kp_data,

  input  logic         pix_left_valid,
  input  logic [7:0]   pix_left_data,
  input  logic         pix_left_sof,
  input  logic         pix_left_eol,
  input  logic         pix_right_valid,
  input  logic [7:0]   pix_right_data,
  input  logic         pix_right_sof,
  input  logic         pix_right_eol,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  // chains 0 to 7 pass through the partitions, the top's own are stitched later
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // synchronized resets
  logic rst_core_sync_n;
  logic rst_axil_sync_n;

  // configuration
  logic [10:0] cfg_disp_min;
  logic [10:0] cfg_disp_max;
  logic [7:0] cfg_ratio;
  logic [6:0] cfg_frame_height;

  // frame status
  logic frame_in_sync;
  logic frame_tag;
  logic frame_start;
  logic frame_end;
  logic frame_cut;
  logic [10:0] frame_rows_begun;
  logic [10:0] frame_rows_done;
  logic [10:0] frame_height;
  logic [10:0] prev_frame_height;

  // partition lanes
  logic [3:0] kw_valid;
  logic [3:0] kw_first;
  logic [3:0] kw_side;
  logic [3:0] kw_slot;
  logic [3:0][5:0] kw_entry;
  logic [3:0][10:0] kw_x;
  logic [3:0][1:0] kw_row;
  logic [3:0][63:0] kw_data;
  logic [3:0] kw_credit;
  logic lbc_start;
  logic lbc_slot;
  logic [5:0] lbc_group;
  logic [3:0] lbc_count;
  logic lbc_valid;
  logic [1:0] lbc_pair;
  logic [1:0] lbc_word;
  logic [127:0] lbc_data;
  logic [21:0] lbc_x;
  logic lbc_scan;
  logic [3:0] lrd_valid;
  logic [3:0] lrd_slot;
  logic [3:0][5:0] lrd_entry;
  logic [3:0][1:0] lrd_word;
  logic [3:0] lrd_data_valid;
  logic [3:0][63:0] lrd_data;
  logic [3:0][10:0] lrd_x;
  logic [3:0] res_valid;
  logic [3:0][24*COMPARATORS-1:0] res_data;
  logic [3:0] res_busy;
  logic [3:0] ent_rd_valid;
  logic [3:0] ent_rd_slot;
  logic [3:0] ent_rd_side;
  logic [3:0][5:0] ent_rd_entry;
  logic [3:0] ent_rd_data_valid;
  logic [3:0][31:0] ent_rd_data;
  logic [3:0] ent_wr_valid;
  logic [3:0] ent_wr_slot;
  logic [3:0][5:0] ent_wr_entry;
  logic [3:0][31:0] ent_wr_data;
  logic [10:0] cfg_part_disp_min;
  logic [10:0] cfg_part_disp_max;
  logic [3:0][6:0] cfg_nright;
  logic [3:0] bist_start;
  logic [3:0] bist_done;
  logic [3:0][2:0] bist_fail;
  logic [3:0][1:0] partition_scan_out;

  // candidates
  logic cand_valid;
  logic cand_ready;
  logic [10:0] cand_x_left;
  logic [9:0] cand_y;
  logic [10:0] cand_x_right;
  logic [8:0] cand_d1;
  logic [8:0] cand_d2;
  logic [7:0] cand_band;
  logic cand_frame_tag;
  logic cand_flush;
  logic cand_last;

  // events
  logic ev_kp_accepted;
  logic ev_drop_range;
  logic ev_drop_late;
  logic ev_drop_full;
  logic band_cycles_valid;
  logic [15:0] band_cycles;
  logic matching_busy;
  logic ev_match_sent;
  logic ev_overrun_sent;
  logic ev_line_discarded_left;
  logic ev_line_discarded_right;
  logic sad_busy;

  // counters and status
  logic [2:0] status_sticky;
  logic [2:0] status_state;
  logic [15:0] band_cycles_last;
  logic [15:0] band_cycles_max;
  logic [31:0] count_matches;
  logic [31:0] count_kp_accepted;
  logic [31:0] count_kp_dropped_range;
  logic [31:0] count_kp_dropped_late;
  logic [31:0] count_kp_dropped_full;
  logic [31:0] count_lines_discarded;
  logic [31:0] count_overruns;
  logic [31:0] count_frames;
  logic [8:0] clear_counter;
  logic [2:0] clear_status;

  // test
  logic test_hold;
  logic bist_request;
  logic bist_status_valid;
  logic [2*MACROS:0] bist_status;
  logic strip_bist_en;
  logic [7:0] strip_bist_men;
  logic [7:0] strip_bist_wen;
  logic [7:0] strip_bist_ren;
  logic [7:0][8:0] strip_bist_addr;
  logic [7:0][63:0] strip_bist_din;
  logic [7:0][63:0] strip_rdata;

  // reset synchronizers
  smu_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode,
    .rst_out_n(rst_core_sync_n)
  );

  smu_reset_sync u_axil_reset_sync (
    .clk(clk_axil),
    .rst_in_n(rst_axil_n),
    .test_mode,
    .rst_out_n(rst_axil_sync_n)
  );

  // matcher
  smu_matcher u_matcher (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en,
    .test_hold,
    .kp_valid,
    .kp_ready,
    .kp_data,
    .cfg_disp_min,
    .cfg_disp_max,
    .cfg_ratio,
    .frame_in_sync,
    .frame_tag,
    .frame_start,
    .frame_end,
    .frame_cut,
    .frame_rows_begun,
    .frame_rows_done,
    .frame_height,
    .prev_frame_height,
    .kw_valid,
    .kw_first,
    .kw_side,
    .kw_slot,
    .kw_entry,
    .kw_x,
    .kw_row,
    .kw_data,
    .kw_credit,
    .lbc_start,
    .lbc_slot,
    .lbc_group,
    .lbc_count,
    .lbc_valid,
    .lbc_pair,
    .lbc_word,
    .lbc_data,
    .lbc_x,
    .lbc_scan,
    .lrd_valid,
    .lrd_slot,
    .lrd_entry,
    .lrd_word,
    .lrd_data_valid,
    .lrd_data,
    .lrd_x,
    .res_valid,
    .res_data,
    .res_busy,
    .ent_rd_valid,
    .ent_rd_slot,
    .ent_rd_side,
    .ent_rd_entry,
    .ent_rd_data_valid,
    .ent_rd_data,
    .ent_wr_valid,
    .ent_wr_slot,
    .ent_wr_entry,
    .ent_wr_data,
    .cfg_part_disp_min,
    .cfg_part_disp_max,
    .cfg_nright,
    .cand_valid,
    .cand_ready,
    .cand_x_left,
    .cand_y,
    .cand_x_right,
    .cand_d1,
    .cand_d2,
    .cand_band,
    .cand_frame_tag,
    .cand_flush,
    .cand_last,
    .ev_kp_accepted,
    .ev_drop_range,
    .ev_drop_late,
    .ev_drop_full,
    .band_cycles_valid,
    .band_cycles,
    .matching_busy
  );

  // matching partitions
  smu_partition u_partition_0 (
    .clk_core,
    .rst_core_n(rst_core_sync_n),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[1:0]),
    .scan_out(partition_scan_out[0]),
    .kw_valid(kw_valid[0]),
    .kw_first(kw_first[0]),
    .kw_side(kw_side[0]),
    .kw_slot(kw_slot[0]),
    .kw_entry(kw_entry[0]),
    .kw_x(kw_x[0]),
    .kw_row(kw_row[0]),
    .kw_data(kw_data[0]),
    .kw_credit(kw_credit[0]),
    .lbc_start,
    .lbc_slot,
    .lbc_group,
    .lbc_count,
    .lbc_valid,
    .lbc_pair,
    .lbc_word,
    .lbc_data,
    .lbc_x,
    .lbc_scan,
    .lrd_valid(lrd_valid[0]),
    .lrd_slot(lrd_slot[0]),
    .lrd_entry(lrd_entry[0]),
    .lrd_word(lrd_word[0]),
    .lrd_data_valid(lrd_data_valid[0]),
    .lrd_data(lrd_data[0]),
    .lrd_x(lrd_x[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .res_busy(res_busy[0]),
    .ent_rd_valid(ent_rd_valid[0]),
    .ent_rd_slot(ent_rd_slot[0]),
    .ent_rd_side(ent_rd_side[0]),
    .ent_rd_entry(ent_rd_entry[0]),
    .ent_rd_data_valid(ent_rd_data_valid[0]),
    .ent_rd_data(ent_rd_data[0]),
    .ent_wr_valid(ent_wr_valid[0]),
    .ent_wr_slot(ent_wr_slot[0]),
    .ent_wr_entry(ent_wr_entry[0]),
    .ent_wr_data(ent_wr_data[0]),
    .cfg_disp_min(cfg_part_disp_min),
    .cfg_disp_max(cfg_part_disp_max),
    .cfg_nright(cfg_nright[0]),
    .bist_start(bist_start[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0])
  );

  smu_partition u_partition_1 (
    .clk_core,
    .rst_core_n(rst_core_sync_n),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[3:2]),
    .scan_out(partition_scan_out[1]),
    .kw_valid(kw_valid[1]),
    .kw_first(kw_first[1]),
    .kw_side(kw_side[1]),
    .kw_slot(kw_slot[1]),
    .kw_entry(kw_entry[1]),
    .kw_x(kw_x[1]),
    .kw_row(kw_row[1]),
    .kw_data(kw_data[1]),
    .kw_credit(kw_credit[1]),
    .lbc_start,
    .lbc_slot,
    .lbc_group,
    .lbc_count,
    .lbc_valid,
    .lbc_pair,
    .lbc_word,
    .lbc_data,
    .lbc_x,
    .lbc_scan,
    .lrd_valid(lrd_valid[1]),
    .lrd_slot(lrd_slot[1]),
    .lrd_entry(lrd_entry[1]),
    .lrd_word(lrd_word[1]),
    .lrd_data_valid(lrd_data_valid[1]),
    .lrd_data(lrd_data[1]),
    .lrd_x(lrd_x[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .res_busy(res_busy[1]),
    .ent_rd_valid(ent_rd_valid[1]),
    .ent_rd_slot(ent_rd_slot[1]),
    .ent_rd_side(ent_rd_side[1]),
    .ent_rd_entry(ent_rd_entry[1]),
    .ent_rd_data_valid(ent_rd_data_valid[1]),
    .ent_rd_data(ent_rd_data[1]),
    .ent_wr_valid(ent_wr_valid[1]),
    .ent_wr_slot(ent_wr_slot[1]),
    .ent_wr_entry(ent_wr_entry[1]),
    .ent_wr_data(ent_wr_data[1]),
    .cfg_disp_min(cfg_part_disp_min),
    .cfg_disp_max(cfg_part_disp_max),
    .cfg_nright(cfg_nright[1]),
    .bist_start(bist_start[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1])
  );

  smu_partition u_partition_2 (
    .clk_core,
    .rst_core_n(rst_core_sync_n),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[5:4]),
    .scan_out(partition_scan_out[2]),
    .kw_valid(kw_valid[2]),
    .kw_first(kw_first[2]),
    .kw_side(kw_side[2]),
    .kw_slot(kw_slot[2]),
    .kw_entry(kw_entry[2]),
    .kw_x(kw_x[2]),
    .kw_row(kw_row[2]),
    .kw_data(kw_data[2]),
    .kw_credit(kw_credit[2]),
    .lbc_start,
    .lbc_slot,
    .lbc_group,
    .lbc_count,
    .lbc_valid,
    .lbc_pair,
    .lbc_word,
    .lbc_data,
    .lbc_x,
    .lbc_scan,
    .lrd_valid(lrd_valid[2]),
    .lrd_slot(lrd_slot[2]),
    .lrd_entry(lrd_entry[2]),
    .lrd_word(lrd_word[2]),
    .lrd_data_valid(lrd_data_valid[2]),
    .lrd_data(lrd_data[2]),
    .lrd_x(lrd_x[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .res_busy(res_busy[2]),
    .ent_rd_valid(ent_rd_valid[2]),
    .ent_rd_slot(ent_rd_slot[2]),
    .ent_rd_side(ent_rd_side[2]),
    .ent_rd_entry(ent_rd_entry[2]),
    .ent_rd_data_valid(ent_rd_data_valid[2]),
    .ent_rd_data(ent_rd_data[2]),
    .ent_wr_valid(ent_wr_valid[2]),
    .ent_wr_slot(ent_wr_slot[2]),
    .ent_wr_entry(ent_wr_entry[2]),
    .ent_wr_data(ent_wr_data[2]),
    .cfg_disp_min(cfg_part_disp_min),
    .cfg_disp_max(cfg_part_disp_max),
    .cfg_nright(cfg_nright[2]),
    .bist_start(bist_start[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2])
  );

  smu_partition u_partition_3 (
    .clk_core,
    .rst_core_n(rst_core_sync_n),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[7:6]),
    .scan_out(partition_scan_out[3]),
    .kw_valid(kw_valid[3]),
    .kw_first(kw_first[3]),
    .kw_side(kw_side[3]),
    .kw_slot(kw_slot[3]),
    .kw_entry(kw_entry[3]),
    .kw_x(kw_x[3]),
    .kw_row(kw_row[3]),
    .kw_data(kw_data[3]),
    .kw_credit(kw_credit[3]),
    .lbc_start,
    .lbc_slot,
    .lbc_group,
    .lbc_count,
    .lbc_valid,
    .lbc_pair,
    .lbc_word,
    .lbc_data,
    .lbc_x,
    .lbc_scan,
    .lrd_valid(lrd_valid[3]),
    .lrd_slot(lrd_slot[3]),
    .lrd_entry(lrd_entry[3]),
    .lrd_word(lrd_word[3]),
    .lrd_data_valid(lrd_data_valid[3]),
    .lrd_data(lrd_data[3]),
    .lrd_x(lrd_x[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .res_busy(res_busy[3]),
    .ent_rd_valid(ent_rd_valid[3]),
    .ent_rd_slot(ent_rd_slot[3]),
    .ent_rd_side(ent_rd_side[3]),
    .ent_rd_entry(ent_rd_entry[3]),
    .ent_rd_data_valid(ent_rd_data_valid[3]),
    .ent_rd_data(ent_rd_data[3]),
    .ent_wr_valid(ent_wr_valid[3]),
    .ent_wr_slot(ent_wr_slot[3]),
    .ent_wr_entry(ent_wr_entry[3]),
    .ent_wr_data(ent_wr_data[3]),
    .cfg_disp_min(cfg_part_disp_min),
    .cfg_disp_max(cfg_part_disp_max),
    .cfg_nright(cfg_nright[3]),
    .bist_start(bist_start[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3])
  );

  // pixel input, strip ring, refinement and match output
  smu_pixel_path u_pixel_path (
    .clk_core,
    .rst_core_n(rst_core_sync_n),
    .clk_pix,
    .rst_core_raw_n(rst_core_n),
    .rst_pix_raw_n(rst_pix_n),
    .test_mode,
    .scan_en,
    .pix_left_valid,
    .pix_left_data,
    .pix_left_sof,
    .pix_left_eol,
    .pix_right_valid,
    .pix_right_data,
    .pix_right_sof,
    .pix_right_eol,
    .cfg_frame_height,
    .test_hold,
    .frame_in_sync,
    .frame_tag,
    .frame_start,
    .frame_end,
    .frame_cut,
    .frame_rows_begun,
    .frame_rows_done,
    .frame_height,
    .prev_frame_height,
    .cand_valid,
    .cand_ready,
    .cand_x_left,
    .cand_y,
    .cand_x_right,
    .cand_d1,
    .cand_d2,
    .cand_band,
    .cand_frame_tag,
    .cand_flush,
    .cand_last,
    .m_axis_tvalid,
    .m_axis_tready,
    .m_axis_tdata,
    .m_axis_tlast,
    .strip_bist_en,
    .strip_bist_men,
    .strip_bist_wen,
    .strip_bist_ren,
    .strip_bist_addr,
    .strip_bist_din,
    .strip_rdata,
    .ev_match_sent,
    .ev_overrun_sent,
    .ev_line_discarded_left,
    .ev_line_discarded_right,
    .sad_busy
  );

  // registers
  smu_regs u_regs (
    .clk(clk_axil),
    .rst_n(rst_axil_sync_n),
    .s_axil_awaddr,
    .s_axil_araddr,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_bresp,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rvalid,
    .s_axil_rready,
    .s_axil_rdata,
    .s_axil_rresp,
    .irq,
    .cfg_disp_min,
    .cfg_disp_max,
    .cfg_ratio,
    .cfg_frame_height,
    .status_sticky,
    .status_state,
    .band_cycles_last,
    .band_cycles_max,
    .count_matches,
    .count_kp_accepted,
    .count_kp_dropped_range,
    .count_kp_dropped_late,
    .count_kp_dropped_full,
    .count_lines_discarded,
    .count_overruns,
    .count_frames,
    .clear_counter,
    .clear_status
  );

  smu_counters u_counters (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en,
    .ev_kp_accepted,
    .ev_drop_range,
    .ev_drop_late,
    .ev_drop_full,
    .band_cycles_valid,
    .band_cycles,
    .matching_busy,
    .ev_match_sent,
    .ev_overrun_sent,
    .ev_line_discarded_left,
    .ev_line_discarded_right,
    .sad_busy,
    .frame_start,
    .frame_cut,
    .frame_in_sync,
    .test_hold,
    .clear_counter,
    .clear_status,
    .status_sticky,
    .status_state,
    .band_cycles_last,
    .band_cycles_max,
    .count_matches,
    .count_kp_accepted,
    .count_kp_dropped_range,
    .count_kp_dropped_late,
    .count_kp_dropped_full,
    .count_lines_discarded,
    .count_overruns,
    .count_frames
  );

  // test access and MBIST
  smu_tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .bist_request,
    .status_valid(bist_status_valid),
    .status(bist_status)
  );

  smu_test u_test (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en,
    .bist_request,
    .test_hold,
    .bist_start,
    .bist_done,
    .bist_fail,
    .strip_bist_en,
    .strip_bist_men,
    .strip_bist_wen,
    .strip_bist_ren,
    .strip_bist_addr,
    .strip_bist_din,
    .strip_rdata,
    .status_valid(bist_status_valid),
    .status(bist_status)
  );

  // Bring the partitions' chains out on chains 0 to 7. The top's own chains
  // 8 to 15 are stitched after placement.
  assign scan_out = {8'd0, partition_scan_out};

endmodule
