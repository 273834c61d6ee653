rtl/common/smu_pkg.sv
rtl/common/smu_clock_gate.sv
rtl/common/smu_mbist_march.sv
rtl/common/smu_reset_sync.sv
rtl/common/smu_sram_2p_256x32.sv
rtl/common/smu_sram_512x64.sv
rtl/common/smu_sync.sv
rtl/partition/smu_partition_bist.sv
rtl/partition/smu_partition_comparator.sv
rtl/partition/smu_partition_entry.sv
rtl/partition/smu_partition_scan.sv
rtl/partition/smu_partition_write.sv
rtl/partition/smu_partition.sv
rtl/top/smu_counters.sv
rtl/top/smu_band_ctrl.sv
rtl/top/smu_group_ctrl.sv
rtl/top/smu_kp_input.sv
rtl/top/smu_match_pass.sv
rtl/top/smu_merge.sv
rtl/top/smu_matcher.sv
rtl/top/smu_match_out.sv
rtl/top/smu_async_fifo.sv
rtl/top/smu_pixel_pack.sv
rtl/top/smu_pixel_track.sv
rtl/top/smu_pixel_in.sv
rtl/top/smu_sad.sv
rtl/top/smu_sad_slice.sv
rtl/top/smu_strip_ring.sv
rtl/top/smu_pixel_path.sv
rtl/top/smu_regs.sv
rtl/top/smu_tap.sv
rtl/top/smu_test.sv
rtl/top/smu.sv
