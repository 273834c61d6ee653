// Matching control
module smu_matcher
  import smu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   test_hold,

  input  logic                                   kp_valid,
  output logic                                   kp_ready,
  input  logic [287:0]                           kp_data,

  input  logic [10:0]                            cfg_disp_min,
  input  logic [10:0]                            cfg_disp_max,
  input  logic [7:0]                             cfg_ratio,

  input  logic                                   frame_in_sync,
  input  logic                                   frame_tag,
  input  logic                                   frame_start,
  input  logic                                   frame_end,
  input  logic                                   frame_cut,
  input  logic [10:0]                            frame_rows_begun,
  input  logic [10:0]                            frame_rows_done,
  input  logic [10:0]                            frame_height,
  input  logic [10:0]                            prev_frame_height,

  output logic [3:0]                             kw_valid,
  output logic [3:0]                             kw_first,
  output logic [3:0]                             kw_side,
  output logic [3:0]                             kw_slot,
  output logic [3:0][5:0]                        kw_entry,
  output logic [3:0][10:0]                       kw_x,
  output logic [3:0][1:0]                        kw_row,
  output logic [3:0][63:0]                       kw_data,
  input  logic [3:0]                             kw_credit,

  output logic                                   lbc_start,
  output logic                                   lbc_slot,
  output logic [5:0]                             lbc_group,
  output logic [3:0]                             lbc_count,
  output logic                                   lbc_valid,
  output logic [1:0]                             lbc_pair,
  output logic [1:0]                             lbc_word,
  output logic [127:0]                           lbc_data,
  output logic [21:0]                            lbc_x,
  output logic                                   lbc_scan,

  output logic [3:0]                             lrd_valid,
  output logic [3:0]                             lrd_slot,
  output logic [3:0][5:0]                        lrd_entry,
  output logic [3:0][1:0]                        lrd_word,
  input  logic [3:0]                             lrd_data_valid,
  input  logic [3:0][63:0]                       lrd_data,
  input  logic [3:0][10:0]                       lrd_x,

  input  logic [3:0]                             res_valid,
  input  logic [3:0][RESULT_BITS*COMPARATORS-1:0] res_data,
  input  logic [3:0]                             res_busy,

  output logic [3:0]                             ent_rd_valid,
  output logic [3:0]                             ent_rd_slot,
  output logic [3:0]                             ent_rd_side,
  output logic [3:0][5:0]                        ent_rd_entry,
  input  logic [3:0]                             ent_rd_data_valid,
  input  logic [3:0][31:0]                       ent_rd_data,

  output logic [3:0]                             ent_wr_valid,
  output logic [3:0]                             ent_wr_slot,
  output logic [3:0][5:0]                        ent_wr_entry,
  output logic [3:0][31:0]                       ent_wr_data,

  output logic [10:0]                            cfg_part_disp_min,
  output logic [10:0]                            cfg_part_disp_max,
  output logic [3:0][6:0]                        cfg_nright,

  output logic                                   cand_valid,
  input  logic                                   cand_ready,
  output logic [10:0]                            cand_x_left,
  output logic [9:0]                             cand_y,
  output logic [10:0]                            cand_x_right,
  output logic [8:0]                             cand_d1,
  output logic [8:0]                             cand_d2,
  output logic [7:0]                             cand_band,
  output logic                                   cand_frame_tag,
  output logic                                   cand_flush,
  output logic                                   cand_last,

  output logic                                   ev_kp_accepted,
  output logic                                   ev_drop_range,
  output logic                                   ev_drop_late,
  output logic                                   ev_drop_full,
  output logic                                   band_cycles_valid,
  output logic [15:0]                            band_cycles,
  output logic                                   matching_busy
);

  logic         match_clk;
  logic         work;
  logic         record_busy;
  logic         band_busy;
  logic         merge_busy;
  logic         pass_busy;

  logic         record_valid;
  logic [277:0] record_data;
  logic         record_take;

  logic         match_start;
  logic         match_slot;
  logic [8:0]   match_nleft;
  logic [8:0]   match_nright;
  logic         match_idle;
  logic         match_done;

  logic         pass_start;
  logic         pass_slot;
  logic [8:0]   pass_nleft;
  logic [7:0]   pass_band;
  logic         pass_tag;
  logic         pass_flush;
  logic         pass_release;

  logic         load_reading;

  logic         merge_start;
  logic [7:0]   merge_first;
  logic [3:0]   merge_count;
  logic         merge_slot;
  logic [7:0]   merge_ratio;
  logic         merge_idle;

  // The reserved record bits and the previous frame's height are not needed here
  logic         unused_inputs;
  assign unused_inputs = ^{kp_data[287:278], prev_frame_height};

  // Run the branch while a record waits, a unit has work or the test hold
  // is up. A new record and a frame event are seen first by the flops that
  // stay on the free clock, so that the gate is open at the edge that acts
  // on them.
  assign work = record_busy || band_busy || matching_busy || merge_busy || pass_busy || test_hold;

  smu_clock_gate u_root_gate (
    .clk(clk),
    .enable(work),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  smu_kp_input u_kp_input (
    .clk          (match_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .test_hold    (test_hold),
    .kp_valid     (kp_valid),
    .kp_ready     (kp_ready),
    .kp_data      (kp_data[277:0]),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_take  (record_take),
    .busy         (record_busy)
  );

  smu_band_ctrl u_band_ctrl (
    .clk              (match_clk),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .test_hold        (test_hold),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_take      (record_take),
    .frame_in_sync    (frame_in_sync),
    .frame_tag        (frame_tag),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_cut        (frame_cut),
    .frame_rows_begun (frame_rows_begun),
    .frame_rows_done  (frame_rows_done),
    .frame_height     (frame_height),
    .kw_valid         (kw_valid),
    .kw_first         (kw_first),
    .kw_side          (kw_side),
    .kw_slot          (kw_slot),
    .kw_entry         (kw_entry),
    .kw_x             (kw_x),
    .kw_row           (kw_row),
    .kw_data          (kw_data),
    .kw_credit        (kw_credit),
    .match_start      (match_start),
    .match_slot       (match_slot),
    .match_nleft      (match_nleft),
    .match_nright     (match_nright),
    .match_idle       (match_idle),
    .match_done       (match_done),
    .pass_start       (pass_start),
    .pass_slot        (pass_slot),
    .pass_nleft       (pass_nleft),
    .pass_band        (pass_band),
    .pass_tag         (pass_tag),
    .pass_flush       (pass_flush),
    .pass_release     (pass_release),
    .ev_kp_accepted   (ev_kp_accepted),
    .ev_drop_range    (ev_drop_range),
    .ev_drop_late     (ev_drop_late),
    .ev_drop_full     (ev_drop_full),
    .busy             (band_busy)
  );

  smu_group_ctrl u_group_ctrl (
    .clk               (match_clk),
    .rst_n             (rst_n),
    .test_hold         (test_hold),
    .match_start       (match_start),
    .match_slot        (match_slot),
    .match_nleft       (match_nleft),
    .match_nright      (match_nright),
    .match_idle        (match_idle),
    .match_done        (match_done),
    .cfg_disp_min      (cfg_disp_min),
    .cfg_disp_max      (cfg_disp_max),
    .cfg_ratio         (cfg_ratio),
    .lbc_start         (lbc_start),
    .lbc_slot          (lbc_slot),
    .lbc_group         (lbc_group),
    .lbc_count         (lbc_count),
    .lbc_valid         (lbc_valid),
    .lbc_pair          (lbc_pair),
    .lbc_word          (lbc_word),
    .lbc_data          (lbc_data),
    .lbc_x             (lbc_x),
    .lbc_scan          (lbc_scan),
    .lrd_valid         (lrd_valid),
    .lrd_slot          (lrd_slot),
    .lrd_entry         (lrd_entry),
    .lrd_word          (lrd_word),
    .lrd_data_valid    (lrd_data_valid),
    .lrd_data          (lrd_data),
    .lrd_x             (lrd_x),
    .load_reading      (load_reading),
    .res_valid         (res_valid),
    .res_busy          (res_busy),
    .merge_start       (merge_start),
    .merge_first       (merge_first),
    .merge_count       (merge_count),
    .merge_slot        (merge_slot),
    .merge_ratio       (merge_ratio),
    .merge_idle        (merge_idle),
    .cfg_part_disp_min (cfg_part_disp_min),
    .cfg_part_disp_max (cfg_part_disp_max),
    .cfg_nright        (cfg_nright),
    .band_cycles_valid (band_cycles_valid),
    .band_cycles       (band_cycles),
    .matching_busy     (matching_busy)
  );

  smu_merge u_merge (
    .clk          (match_clk),
    .rst_n        (rst_n),
    .test_hold    (test_hold),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .start        (merge_start),
    .first        (merge_first),
    .count        (merge_count),
    .slot         (merge_slot),
    .ratio        (merge_ratio),
    .ent_wr_valid (ent_wr_valid),
    .ent_wr_slot  (ent_wr_slot),
    .ent_wr_entry (ent_wr_entry),
    .ent_wr_data  (ent_wr_data),
    .idle         (merge_idle),
    .busy         (merge_busy)
  );

  smu_match_pass u_match_pass (
    .clk               (match_clk),
    .rst_n             (rst_n),
    .test_hold         (test_hold),
    .start             (pass_start),
    .slot              (pass_slot),
    .nleft             (pass_nleft),
    .band              (pass_band),
    .tag               (pass_tag),
    .flush             (pass_flush),
    .release_slot      (pass_release),
    .load_reading      (load_reading),
    .ent_rd_valid      (ent_rd_valid),
    .ent_rd_slot       (ent_rd_slot),
    .ent_rd_side       (ent_rd_side),
    .ent_rd_entry      (ent_rd_entry),
    .ent_rd_data_valid (ent_rd_data_valid),
    .ent_rd_data       (ent_rd_data),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_x_left       (cand_x_left),
    .cand_y            (cand_y),
    .cand_x_right      (cand_x_right),
    .cand_d1           (cand_d1),
    .cand_d2           (cand_d2),
    .cand_band         (cand_band),
    .cand_frame_tag    (cand_frame_tag),
    .cand_flush        (cand_flush),
    .cand_last         (cand_last),
    .busy              (pass_busy)
  );

endmodule
