// Pixel input
module smu_pixel_in (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_pix,
  input  logic        rst_core_raw_n,
  input  logic        rst_pix_raw_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pix_left_valid,
  input  logic [7:0]  pix_left_data,
  input  logic        pix_left_sof,
  input  logic        pix_left_eol,
  input  logic        pix_right_valid,
  input  logic [7:0]  pix_right_data,
  input  logic        pix_right_sof,
  input  logic        pix_right_eol,
  input  logic [6:0]  cfg_frame_height,
  input  logic        test_hold,
  output logic        frame_in_sync,
  output logic        frame_tag,
  output logic        frame_start,
  output logic        frame_end,
  output logic        frame_cut,
  output logic [10:0] frame_rows_begun,
  output logic [10:0] frame_rows_done,
  output logic [10:0] frame_height,
  output logic [10:0] prev_frame_height,
  output logic        wr_valid,
  output logic        wr_camera,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data_left,
  output logic [63:0] wr_data_right,
  output logic        ev_line_discarded_left,
  output logic        ev_line_discarded_right
);

  logic        fifo_reset_n;
  logic        pix_rst_n;
  logic        fifo_core_rst_n;
  logic        fifo_core_alive;
  logic        pixel_side_ready;
  logic        track_clk;
  logic        track_work;
  logic        left_word_valid;
  logic        left_word_sof;
  logic        left_word_eol;
  logic [63:0] left_word_pixels;
  logic        right_word_valid;
  logic        right_word_sof;
  logic        right_word_eol;
  logic [63:0] right_word_pixels;
  logic [1:0]  fifo_empty;
  logic [1:0]  fifo_pop;
  logic [1:0]  head_sof;
  logic [1:0]  head_eol;
  logic [1:0]  line_discarded;

  // Reset both sides of the FIFOs from either pin, so that a pulse too short
  // for one domain to sample still clears both pointers.
  assign fifo_reset_n = rst_pix_raw_n & rst_core_raw_n;

  smu_reset_sync u_pix_reset_sync (
    .clk(clk_pix),
    .rst_in_n(fifo_reset_n),
    .test_mode(test_mode),
    .rst_out_n(pix_rst_n)
  );

  smu_reset_sync u_fifo_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(fifo_reset_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_core_rst_n)
  );

  // see a pixel-side reset on the core side
  always_ff @(posedge clk_core or negedge fifo_core_rst_n) begin
    if (!fifo_core_rst_n) begin
      fifo_core_alive <= 1'b0;
    end else begin
      fifo_core_alive <= 1'b1;
    end
  end

  smu_sync u_pixel_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(fifo_core_alive),
    .q(pixel_side_ready)
  );

  // packers
  smu_pixel_pack u_pack_left (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .pix_valid(pix_left_valid),
    .pix_data(pix_left_data),
    .pix_sof(pix_left_sof),
    .pix_eol(pix_left_eol),
    .word_valid(left_word_valid),
    .word_sof(left_word_sof),
    .word_eol(left_word_eol),
    .word_pixels(left_word_pixels)
  );

  smu_pixel_pack u_pack_right (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .pix_valid(pix_right_valid),
    .pix_data(pix_right_data),
    .pix_sof(pix_right_sof),
    .pix_eol(pix_right_eol),
    .word_valid(right_word_valid),
    .word_sof(right_word_sof),
    .word_eol(right_word_eol),
    .word_pixels(right_word_pixels)
  );

  // clock crossing
  smu_async_fifo #(
    .WIDTH(66),
    .ADDR_BITS(3)
  ) u_fifo_left (
    .wr_clk(clk_pix),
    .wr_rst_n(pix_rst_n),
    .test_enable(scan_en),
    .wr_valid(left_word_valid),
    .wr_data({left_word_sof, left_word_eol, left_word_pixels}),
    .rd_clk(clk_core),
    .rd_rst_n(fifo_core_rst_n),
    .rd_pop(fifo_pop[0]),
    .rd_empty(fifo_empty[0]),
    .rd_data({head_sof[0], head_eol[0], wr_data_left})
  );

  smu_async_fifo #(
    .WIDTH(66),
    .ADDR_BITS(3)
  ) u_fifo_right (
    .wr_clk(clk_pix),
    .wr_rst_n(pix_rst_n),
    .test_enable(scan_en),
    .wr_valid(right_word_valid),
    .wr_data({right_word_sof, right_word_eol, right_word_pixels}),
    .rd_clk(clk_core),
    .rd_rst_n(fifo_core_rst_n),
    .rd_pop(fifo_pop[1]),
    .rd_empty(fifo_empty[1]),
    .rd_data({head_sof[1], head_eol[1], wr_data_right})
  );

  // branch gate of the core-side pixel path
  smu_clock_gate u_root_gate (
    .clk(clk_core),
    .enable(track_work),
    .test_enable(scan_en),
    .gated_clk(track_clk)
  );

  smu_pixel_track u_track (
    .clk(track_clk),
    .rst_n(rst_core_n),
    .test_hold(test_hold),
    .pixel_side_ready(pixel_side_ready),
    .cfg_frame_height(cfg_frame_height),
    .fifo_empty(fifo_empty),
    .head_sof(head_sof),
    .head_eol(head_eol),
    .fifo_pop(fifo_pop),
    .work(track_work),
    .wr_valid(wr_valid),
    .wr_camera(wr_camera),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .frame_in_sync(frame_in_sync),
    .frame_tag(frame_tag),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_cut(frame_cut),
    .frame_rows_begun(frame_rows_begun),
    .frame_rows_done(frame_rows_done),
    .frame_height(frame_height),
    .prev_frame_height(prev_frame_height),
    .line_discarded(line_discarded)
  );

  assign ev_line_discarded_left = line_discarded[0];
  assign ev_line_discarded_right = line_discarded[1];

endmodule
