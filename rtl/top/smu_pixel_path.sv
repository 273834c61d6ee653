// Pixel and refinement path
module smu_pixel_path (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             clk_pix,
  input  logic             rst_core_raw_n,
  input  logic             rst_pix_raw_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             pix_left_valid,
  input  logic [7:0]       pix_left_data,
  input  logic             pix_left_sof,
  input  logic             pix_left_eol,
  input  logic             pix_right_valid,
  input  logic [7:0]       pix_right_data,
  input  logic             pix_right_sof,
  input  logic             pix_right_eol,
  input  logic [6:0]       cfg_frame_height,
  input  logic             test_hold,
  output logic             frame_in_sync,
  output logic             frame_tag,
  output logic             frame_start,
  output logic             frame_end,
  output logic             frame_cut,
  output logic [10:0]      frame_rows_begun,
  output logic [10:0]      frame_rows_done,
  output logic [10:0]      frame_height,
  output logic [10:0]      prev_frame_height,
  input  logic             cand_valid,
  output logic             cand_ready,
  input  logic [10:0]      cand_x_left,
  input  logic [9:0]       cand_y,
  input  logic [10:0]      cand_x_right,
  input  logic [8:0]       cand_d1,
  input  logic [8:0]       cand_d2,
  input  logic [7:0]       cand_band,
  input  logic             cand_frame_tag,
  input  logic             cand_flush,
  input  logic             cand_last,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  input  logic             strip_bist_en,
  input  logic [7:0]       strip_bist_men,
  input  logic [7:0]       strip_bist_wen,
  input  logic [7:0]       strip_bist_ren,
  input  logic [7:0][8:0]  strip_bist_addr,
  input  logic [7:0][63:0] strip_bist_din,
  output logic [7:0][63:0] strip_rdata,
  output logic             ev_match_sent,
  output logic             ev_overrun_sent,
  output logic             ev_line_discarded_left,
  output logic             ev_line_discarded_right,
  output logic             sad_busy
);

  logic             wr_valid;
  logic             wr_camera;
  logic [1:0]       wr_bank;
  logic [8:0]       wr_addr;
  logic [63:0]      wr_data_left;
  logic [63:0]      wr_data_right;
  logic             rd_valid;
  logic             rd_left;
  logic [3:0][8:0]  rd_addr_left;
  logic [3:0][8:0]  rd_addr_right;
  logic [3:0][63:0] rdata_left;
  logic [3:0][63:0] rdata_right;
  logic [3:0]       slice_active;
  logic [3:0][2:0]  left_offset;
  logic [3:0][2:0]  right_offset;
  logic [3:0][7:0]  left_fill;
  logic [3:0][9:0]  right_fill;
  logic [3:0]       copy;
  logic [3:0]       shift;
  logic [3:0]       compute;
  logic [3:0]       add;
  logic [3:0][10:0] slice_sum;
  logic             record_space;
  logic [1:0]       record_index;
  logic             alloc_valid;
  logic             alloc_done;
  logic             alloc_border;
  logic             alloc_overrun;
  logic [11:0]      alloc_disparity;
  logic             late_overrun_valid;
  logic [1:0]       late_overrun_index;
  logic             fit_valid;
  logic [1:0]       fit_index;
  logic             fit_subpixel;
  logic [4:0]       fit_offset;
  logic             sad_control_busy;
  logic             output_busy;
  logic             refine_clk;
  logic             refine_work;

  smu_pixel_in u_pixel_in (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_pix(clk_pix),
    .rst_core_raw_n(rst_core_raw_n),
    .rst_pix_raw_n(rst_pix_raw_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_left_valid(pix_left_valid),
    .pix_left_data(pix_left_data),
    .pix_left_sof(pix_left_sof),
    .pix_left_eol(pix_left_eol),
    .pix_right_valid(pix_right_valid),
    .pix_right_data(pix_right_data),
    .pix_right_sof(pix_right_sof),
    .pix_right_eol(pix_right_eol),
    .cfg_frame_height(cfg_frame_height),
    .test_hold(test_hold),
    .frame_in_sync(frame_in_sync),
    .frame_tag(frame_tag),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_cut(frame_cut),
    .frame_rows_begun(frame_rows_begun),
    .frame_rows_done(frame_rows_done),
    .frame_height(frame_height),
    .prev_frame_height(prev_frame_height),
    .wr_valid(wr_valid),
    .wr_camera(wr_camera),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data_left(wr_data_left),
    .wr_data_right(wr_data_right),
    .ev_line_discarded_left(ev_line_discarded_left),
    .ev_line_discarded_right(ev_line_discarded_right)
  );

  smu_strip_ring u_strip_ring (
    .clk(clk_core),
    .test_hold(test_hold),
    .wr_valid(wr_valid),
    .wr_camera(wr_camera),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data_left(wr_data_left),
    .wr_data_right(wr_data_right),
    .rd_valid(rd_valid),
    .rd_left(rd_left),
    .rd_addr_left(rd_addr_left),
    .rd_addr_right(rd_addr_right),
    .rdata_left(rdata_left),
    .rdata_right(rdata_right),
    .strip_bist_en(strip_bist_en),
    .strip_bist_men(strip_bist_men),
    .strip_bist_wen(strip_bist_wen),
    .strip_bist_ren(strip_bist_ren),
    .strip_bist_addr(strip_bist_addr),
    .strip_bist_din(strip_bist_din),
    .strip_rdata(strip_rdata)
  );

  // Run the SAD control and the match output while a candidate is offered,
  // either has work, a sent record is still to be counted or the test hold
  // is up.
  assign refine_work = cand_valid | sad_control_busy | output_busy | ev_match_sent | test_hold;

  smu_clock_gate u_refine_gate (
    .clk(clk_core),
    .enable(refine_work),
    .test_enable(scan_en),
    .gated_clk(refine_clk)
  );

  smu_sad u_sad (
    .clk(refine_clk),
    .rst_n(rst_core_n),
    .test_hold(test_hold),
    .frame_tag(frame_tag),
    .frame_rows_begun(frame_rows_begun),
    .frame_height(frame_height),
    .prev_frame_height(prev_frame_height),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_x_left(cand_x_left),
    .cand_y(cand_y),
    .cand_x_right(cand_x_right),
    .cand_band(cand_band),
    .cand_frame_tag(cand_frame_tag),
    .cand_flush(cand_flush),
    .ring_write_busy(wr_valid),
    .rd_valid(rd_valid),
    .rd_left(rd_left),
    .rd_addr_left(rd_addr_left),
    .rd_addr_right(rd_addr_right),
    .slice_active(slice_active),
    .left_offset(left_offset),
    .right_offset(right_offset),
    .left_fill(left_fill),
    .right_fill(right_fill),
    .copy(copy),
    .shift(shift),
    .compute(compute),
    .add(add),
    .slice_sum(slice_sum),
    .record_space(record_space),
    .record_index(record_index),
    .alloc_valid(alloc_valid),
    .alloc_done(alloc_done),
    .alloc_border(alloc_border),
    .alloc_overrun(alloc_overrun),
    .alloc_disparity(alloc_disparity),
    .late_overrun_valid(late_overrun_valid),
    .late_overrun_index(late_overrun_index),
    .fit_valid(fit_valid),
    .fit_index(fit_index),
    .fit_subpixel(fit_subpixel),
    .fit_offset(fit_offset),
    .busy(sad_control_busy)
  );

  smu_sad_slice u_sad_slice_0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .active(slice_active[0]),
    .left_rdata(rdata_left[0]),
    .right_rdata(rdata_right[0]),
    .left_offset(left_offset[0]),
    .right_offset(right_offset[0]),
    .left_fill(left_fill[0]),
    .right_fill(right_fill[0]),
    .copy(copy[0]),
    .shift(shift[0]),
    .compute(compute[0]),
    .add(add[0]),
    .sum(slice_sum[0])
  );

  smu_sad_slice u_sad_slice_1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .active(slice_active[1]),
    .left_rdata(rdata_left[1]),
    .right_rdata(rdata_right[1]),
    .left_offset(left_offset[1]),
    .right_offset(right_offset[1]),
    .left_fill(left_fill[1]),
    .right_fill(right_fill[1]),
    .copy(copy[1]),
    .shift(shift[1]),
    .compute(compute[1]),
    .add(add[1]),
    .sum(slice_sum[1])
  );

  smu_sad_slice u_sad_slice_2 (
    .clk(clk_core),
    .scan_en(scan_en),
    .active(slice_active[2]),
    .left_rdata(rdata_left[2]),
    .right_rdata(rdata_right[2]),
    .left_offset(left_offset[2]),
    .right_offset(right_offset[2]),
    .left_fill(left_fill[2]),
    .right_fill(right_fill[2]),
    .copy(copy[2]),
    .shift(shift[2]),
    .compute(compute[2]),
    .add(add[2]),
    .sum(slice_sum[2])
  );

  smu_sad_slice u_sad_slice_3 (
    .clk(clk_core),
    .scan_en(scan_en),
    .active(slice_active[3]),
    .left_rdata(rdata_left[3]),
    .right_rdata(rdata_right[3]),
    .left_offset(left_offset[3]),
    .right_offset(right_offset[3]),
    .left_fill(left_fill[3]),
    .right_fill(right_fill[3]),
    .copy(copy[3]),
    .shift(shift[3]),
    .compute(compute[3]),
    .add(add[3]),
    .sum(slice_sum[3])
  );

  smu_match_out u_match_out (
    .clk(refine_clk),
    .rst_n(rst_core_n),
    .test_hold(test_hold),
    .alloc_valid(alloc_valid),
    .alloc_done(alloc_done),
    .alloc_x(cand_x_left),
    .alloc_y(cand_y),
    .alloc_disparity(alloc_disparity),
    .alloc_d1(cand_d1),
    .alloc_d2(cand_d2),
    .alloc_last(cand_last),
    .alloc_border(alloc_border),
    .alloc_overrun(alloc_overrun),
    .alloc_flush(cand_flush),
    .record_space(record_space),
    .record_index(record_index),
    .late_overrun_valid(late_overrun_valid),
    .late_overrun_index(late_overrun_index),
    .fit_valid(fit_valid),
    .fit_index(fit_index),
    .fit_subpixel(fit_subpixel),
    .fit_offset(fit_offset),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ev_match_sent(ev_match_sent),
    .ev_overrun_sent(ev_overrun_sent),
    .busy(output_busy)
  );

  assign sad_busy = sad_control_busy | output_busy;

endmodule
