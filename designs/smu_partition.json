{
  "top": "smu_partition",
  "files": [
    "rtl/common/smu_pkg.sv",
    "rtl/common/smu_clock_gate.sv",
    "rtl/common/smu_mbist_march.sv",
    "rtl/common/smu_reset_sync.sv",
    "rtl/common/smu_sram_2p_256x32.sv",
    "rtl/common/smu_sram_512x64.sv",
    "rtl/common/smu_sync.sv",
    "rtl/partition/smu_partition_bist.sv",
    "rtl/partition/smu_partition_comparator.sv",
    "rtl/partition/smu_partition_entry.sv",
    "rtl/partition/smu_partition_scan.sv",
    "rtl/partition/smu_partition_write.sv",
    "rtl/partition/smu_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.547,
      "target_ns": 8.547
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "smu_tb",
    "files": [
      "rtl/top/smu_counters.sv",
      "rtl/top/smu_band_ctrl.sv",
      "rtl/top/smu_group_ctrl.sv",
      "rtl/top/smu_kp_input.sv",
      "rtl/top/smu_match_pass.sv",
      "rtl/top/smu_merge.sv",
      "rtl/top/smu_matcher.sv",
      "rtl/top/smu_match_out.sv",
      "rtl/top/smu_async_fifo.sv",
      "rtl/top/smu_pixel_pack.sv",
      "rtl/top/smu_pixel_track.sv",
      "rtl/top/smu_pixel_in.sv",
      "rtl/top/smu_sad.sv",
      "rtl/top/smu_sad_slice.sv",
      "rtl/top/smu_strip_ring.sv",
      "rtl/top/smu_pixel_path.sv",
      "rtl/top/smu_regs.sv",
      "rtl/top/smu_tap.sv",
      "rtl/top/smu_test.sv",
      "rtl/top/smu.sv",
      "tb/smu_tb_pkg.sv",
      "tb/smu_tb_clocks.sv",
      "tb/smu_tb_axil_master.sv",
      "tb/smu_tb_jtag.sv",
      "tb/smu_tb_pixel_source.sv",
      "tb/smu_tb_keypoint_source.sv",
      "tb/smu_tb_stream_sink.sv",
      "tb/smu_tb_checker.sv",
      "tb/smu_tb_watchdog.sv",
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle +register_errors",
      "+test=backpressure",
      "+test=frame_boundary",
      "+test=one_right",
      "+test=drops",
      "+test=window_ratio",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_axil_tap",
      "+test=bist +fault=-ab"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/smu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/smu_partition/config.mk",
    "sdc": [
      "constraints/smu_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
