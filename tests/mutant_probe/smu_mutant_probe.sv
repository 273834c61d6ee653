// Mutant probe
module smu_mutant_probe;

  // Choose the mutant by its number in the sign-off's draw of run 18, 0 for none.
  // A survivor's near nodes sit next to its change, and its far nodes are where its
  // effect must stop.
  int mutant = 0;

  // Mutant 9 holds the hold term of partition 2's res_busy at 1.
  logic busy_unheld;
  always @(posedge smu_tb.dut.u_partition_2.core_clk or negedge smu_tb.dut.u_partition_2.rst_core_n) begin
    if (!smu_tb.dut.u_partition_2.rst_core_n) busy_unheld <= 1'b0;
    else busy_unheld <= smu_tb.dut.u_partition_2.lbc_scan_q || smu_tb.dut.u_partition_2.scan_busy ||
                        smu_tb.dut.u_partition_2.results_pending;
  end

  // Mutant 104 steps column 3's copy of the step on the inverted step_valid.
  logic [1:0] step_inverted;
  always @(posedge smu_tb.dut.u_pixel_path.u_sad.clk or negedge smu_tb.dut.u_pixel_path.u_sad.rst_n) begin
    if (!smu_tb.dut.u_pixel_path.u_sad.rst_n) step_inverted <= '0;
    else if (smu_tb.dut.u_pixel_path.u_sad.test_hold) step_inverted <= '0;
    else if (smu_tb.dut.u_pixel_path.u_sad.c_copy) step_inverted <= '0;
    else if (!smu_tb.dut.u_pixel_path.u_sad.step_valid)
      step_inverted <= smu_tb.dut.u_pixel_path.u_sad.step + 2'd1;
  end

  // Mutants 107 and 108 lose their reset and are clocked through it. Start them at
  // 1, against a reset value of 0, so that the missing reset acts.
  logic camera_unreset = 1'b1;
  always @(posedge smu_tb.dut.u_pixel_path.u_pixel_in.u_track.clk)
    camera_unreset <= smu_tb.dut.u_pixel_path.u_pixel_in.u_track.wr_camera_next;

  logic start_unreset = 1'b1;
  always @(posedge smu_tb.dut.u_partition_1.clk_core) start_unreset <= smu_tb.dut.u_partition_1.lbc_start;

  // Words in each pixel FIFO as its write side counts them, from the true read
  // pointer after its synchronizer.
  logic [1:0][3:0] read_seen;
  int fill[2];
  int fill_most[2] = '{0, 0};

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  always @(posedge smu_tb.clk_pix or negedge smu_tb.dut.u_pixel_path.u_pixel_in.pix_rst_n) begin
    if (!smu_tb.dut.u_pixel_path.u_pixel_in.pix_rst_n) begin
      read_seen <= '0;
    end else begin
      read_seen[0] <= {smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_left.g_pointer_sync[3].u_read_sync.stage1,
                       smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_left.g_pointer_sync[2].u_read_sync.stage1,
                       smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_left.g_pointer_sync[1].u_read_sync.stage1,
                       smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_left.g_pointer_sync[0].u_read_sync.stage1};
      read_seen[1] <= {smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.g_pointer_sync[3].u_read_sync.stage1,
                       smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.g_pointer_sync[2].u_read_sync.stage1,
                       smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.g_pointer_sync[1].u_read_sync.stage1,
                       smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.g_pointer_sync[0].u_read_sync.stage1};
    end
  end

  always @(negedge smu_tb.clk_pix) begin
    fill[0] = int'(4'(smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_left.wr_bin - gray_to_binary(read_seen[0])));
    fill[1] = int'(4'(smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.wr_bin - gray_to_binary(read_seen[1])));
    if (smu_tb.dut.u_pixel_path.u_pixel_in.pix_rst_n)
      for (int c = 0; c < 2; c++) if (fill[c] > fill_most[c]) fill_most[c] = fill[c];
  end

  // apply the chosen mutant
  initial begin
    void'($value$plusargs("probe_mutant=%d", mutant));
    $display("probe: mutant %0d", mutant);
    case (mutant)
      0: ;
      9: force smu_tb.dut.u_partition_2.res_busy = busy_unheld;
      15: force smu_tb.dut.u_pixel_path.u_strip_ring.u_strip_right_1.u_macro.A_REN = 1'b1;
      26: force smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.g_pointer_sync[0].u_read_sync.q = 1'b0;
      28: force smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_core_reset_sync.stage1 = 1'b1;
      97: force smu_tb.dut.u_partition_3.kw_valid_q = 1'b1;
      104: force smu_tb.dut.u_pixel_path.u_sad.g_column[3].step_copy = step_inverted;
      107: force smu_tb.dut.u_pixel_path.u_pixel_in.u_track.wr_camera = camera_unreset;
      108: force smu_tb.dut.u_partition_1.lbc_start_q = start_unreset;
      default: begin
        $display("probe: no change is written for mutant %0d", mutant);
        $finish;
      end
    endcase
  end

  // The stress runs below reach conditions of the survivors that no run of the
  // testbench reaches. They break the testbench's own expectations, so only the
  // comparison with the unchanged design counts.

  // End every pixel as a line of its own, a word a pixel clock on both cameras, from
  // row 2 to row 10 of frame 0. No input fills the pixel FIFOs faster.
  initial begin
    wait ($test$plusargs("probe_dense") && smu_tb.line_slot == 2);
    $display("probe: every pixel ends a line from row 2");
    force smu_tb.pix_left_eol = smu_tb.pix_left_valid;
    force smu_tb.pix_right_eol = smu_tb.pix_right_valid;
    wait (smu_tb.line_slot == 10);
    release smu_tb.pix_left_eol;
    release smu_tb.pix_right_eol;
    $display("probe: lines back to full length from row 10");
  end

  // Request the BIST, as the TAP would, while partition 2 scans, and withdraw it
  // 200 cycles later.
  initial begin
    wait ($test$plusargs("probe_bist_in_scan") && smu_tb.dut.u_partition_2.scan_busy === 1'b1);
    force smu_tb.dut.bist_request = 1'b1;
    $display("probe: BIST requested while partition 2 scans");
    wait (smu_tb.dut.u_partition_2.hold === 1'b1);
    $display("probe: partition 2 at the start of its hold: scan busy %b, results pending %b, lbc_scan_q %b",
             smu_tb.dut.u_partition_2.scan_busy, smu_tb.dut.u_partition_2.results_pending,
             smu_tb.dut.u_partition_2.lbc_scan_q);
    repeat (200) @(posedge smu_tb.clk_core);
    release smu_tb.dut.bist_request;
    $display("probe: BIST request withdrawn");
  end

  // Pulse rst_core_n between the edge that takes lbc_start into partition 1 and the next.
  initial begin
    wait ($test$plusargs("probe_reset_after_start") && smu_tb.dut.lbc_start === 1'b1);
    @(posedge smu_tb.clk_core);
    #2.1ns;
    force smu_tb.rst_core_n = 1'b0;
    #3.3ns;
    force smu_tb.rst_core_n = 1'b1;
    release smu_tb.rst_core_n;
    $display("probe: rst_core_n pulsed after lbc_start_q of partition 1 rose");
  end

  // Pulse rst_pix_n twice, the second pulse between the third and fourth core edge
  // after the first has ended. The FIFOs' core side leaves reset one cycle earlier
  // under mutant 28, and this is the one cycle in which that can matter.
  initial begin
    wait ($test$plusargs("probe_double_pixel_reset") && smu_tb.line_slot == 6);
    @(posedge smu_tb.clk_pix);
    #5.2ns;
    force smu_tb.rst_pix_n = 1'b0;
    #3.1ns;
    force smu_tb.rst_pix_n = 1'b1;
    repeat (3) @(posedge smu_tb.clk_core);
    #2ns;
    force smu_tb.rst_pix_n = 1'b0;
    #3.1ns;
    force smu_tb.rst_pix_n = 1'b1;
    release smu_tb.rst_pix_n;
    $display("probe: rst_pix_n pulsed twice in row 6, the second pulse after three core edges");
  end

  // Print a group of bits when it has changed since the last sample.
  logic [1023:0] last[string];

  function automatic void show(string name, logic [1023:0] value);
    if ($time == 0) return;
    if (!last.exists(name) || last[name] !== value) $display("probe: %s %0t %h", name, $time, value);
    last[name] = value;
  endfunction

  // Sample half a core period after the edges that move the core nodes and ports,
  // which include those of clk_axil. TDO moves on the falling edge of TCK and is
  // taken on the rising one, and the FIFO's write side is sampled on clk_pix.
  always @(negedge smu_tb.clk_core) begin
    show("port", {smu_tb.kp_ready, smu_tb.m_axis_tvalid, smu_tb.m_axis_tdata, smu_tb.m_axis_tlast,
                  smu_tb.s_axil_awready, smu_tb.s_axil_wready, smu_tb.s_axil_bvalid, smu_tb.s_axil_bresp,
                  smu_tb.s_axil_arready, smu_tb.s_axil_rvalid, smu_tb.s_axil_rresp, smu_tb.irq,
                  smu_tb.scan_out});
    show("register", {smu_tb.s_axil_rdata, smu_tb.dut.status_sticky, smu_tb.dut.status_state,
                      smu_tb.dut.band_cycles_last, smu_tb.dut.band_cycles_max, smu_tb.dut.count_matches,
                      smu_tb.dut.count_kp_accepted, smu_tb.dut.count_kp_dropped_range,
                      smu_tb.dut.count_kp_dropped_late, smu_tb.dut.count_kp_dropped_full,
                      smu_tb.dut.count_lines_discarded, smu_tb.dut.count_overruns, smu_tb.dut.count_frames,
                      smu_tb.dut.bist_status_valid, smu_tb.dut.bist_status, smu_tb.dut.u_regs.irq_enable,
                      smu_tb.dut.u_regs.cfg_disp_min, smu_tb.dut.u_regs.cfg_disp_max,
                      smu_tb.dut.u_regs.cfg_ratio, smu_tb.dut.u_regs.cfg_frame_height});
    show("near 9", {smu_tb.dut.u_partition_2.res_busy, smu_tb.dut.u_partition_2.hold,
                    smu_tb.dut.u_matcher.u_group_ctrl.busy_seen[2], smu_tb.dut.u_matcher.u_group_ctrl.settled,
                    smu_tb.dut.test_hold});
    show("far 9", {smu_tb.dut.u_matcher.u_group_ctrl.state, smu_tb.dut.u_matcher.u_group_ctrl.starting,
                   smu_tb.dut.lbc_start, smu_tb.dut.lbc_scan, smu_tb.dut.lbc_valid,
                   smu_tb.dut.u_matcher.u_group_ctrl.match_done, smu_tb.dut.u_matcher.u_group_ctrl.counting,
                   smu_tb.dut.u_matcher.u_group_ctrl.cycles, smu_tb.dut.u_matcher.u_group_ctrl.band_cycles,
                   smu_tb.dut.u_matcher.u_group_ctrl.band_cycles_valid});
    show("near 15", {smu_tb.dut.u_pixel_path.u_strip_ring.enable_right[1],
                     smu_tb.dut.u_pixel_path.u_strip_ring.write_right[1], smu_tb.dut.u_pixel_path.rd_valid,
                     smu_tb.dut.u_pixel_path.rdata_right[1],
                     smu_tb.dut.u_pixel_path.u_sad_slice_1.right_capture});
    show("far 15", {smu_tb.dut.u_pixel_path.u_sad_slice_1.right_row,
                    smu_tb.dut.u_pixel_path.u_sad_slice_1.right_window});
    show("near 28", {smu_tb.dut.u_pixel_path.u_pixel_in.fifo_core_rst_n,
                     smu_tb.dut.u_pixel_path.u_pixel_in.fifo_core_alive,
                     smu_tb.dut.u_pixel_path.u_pixel_in.pixel_side_ready,
                     smu_tb.dut.u_pixel_path.u_pixel_in.u_track.reset_seen,
                     smu_tb.dut.u_pixel_path.u_pixel_in.u_track.reset_event});
    show("far 28", {smu_tb.dut.u_pixel_path.u_pixel_in.fifo_empty,
                    smu_tb.dut.u_pixel_path.u_pixel_in.fifo_pop,
                    smu_tb.dut.u_pixel_path.u_pixel_in.u_track.state,
                    smu_tb.dut.u_pixel_path.u_pixel_in.u_track.row, smu_tb.dut.u_pixel_path.frame_in_sync,
                    smu_tb.dut.u_pixel_path.frame_tag, smu_tb.dut.u_pixel_path.frame_start,
                    smu_tb.dut.u_pixel_path.frame_end, smu_tb.dut.u_pixel_path.frame_cut,
                    smu_tb.dut.u_pixel_path.wr_valid, smu_tb.dut.u_pixel_path.wr_bank,
                    smu_tb.dut.u_pixel_path.wr_addr});
    show("near 104", {smu_tb.dut.u_pixel_path.u_sad.g_column[3].step_copy, smu_tb.dut.u_pixel_path.shift[3],
                      smu_tb.dut.u_pixel_path.copy[3], smu_tb.dut.u_pixel_path.u_sad_slice_3.right_window});
    show("far 104", {smu_tb.dut.u_pixel_path.u_sad_slice_3.pair, smu_tb.dut.u_pixel_path.u_sad_slice_3.sum});
    show("near 107", {smu_tb.dut.u_pixel_path.u_pixel_in.u_track.wr_camera,
                      smu_tb.dut.u_pixel_path.u_pixel_in.u_track.wr_valid});
    show("far 107", {smu_tb.dut.u_pixel_path.u_strip_ring.write_left,
                     smu_tb.dut.u_pixel_path.u_strip_ring.write_right,
                     smu_tb.dut.u_pixel_path.u_strip_ring.enable_left,
                     smu_tb.dut.u_pixel_path.u_strip_ring.enable_right});
    show("near 108", {smu_tb.dut.u_partition_1.lbc_start_q, smu_tb.dut.u_partition_1.core_enable,
                      smu_tb.dut.u_partition_1.rst_core_n});
    show("far 108", smu_tb.dut.u_partition_1.result);
  end

  always @(negedge smu_tb.clk_pix) begin
    show("near 26", smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.rd_gray_synced);
    show("far 26", {smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.full,
                    smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.push,
                    smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.wr_bin,
                    smu_tb.dut.u_pixel_path.u_pixel_in.u_fifo_right.wr_gray});
  end

  always @(posedge smu_tb.jtag_tck) show("port tdo", 1024'(smu_tb.jtag_tdo));

  final $display("probe: most words in the pixel FIFOs, seen from the write side: left %0d, right %0d",
                 fill_most[0], fill_most[1]);

endmodule

bind smu_tb smu_mutant_probe u_mutant_probe ();
