{
  "top": "smu",
  "files": [
    "build/eco/src/rtl/common/smu_pkg.sv",
    "build/eco/src/rtl/common/smu_clock_gate.sv",
    "build/eco/src/rtl/common/smu_mbist_march.sv",
    "build/eco/src/rtl/common/smu_reset_sync.sv",
    "build/eco/src/rtl/common/smu_sram_2p_256x32.sv",
    "build/eco/src/rtl/common/smu_sram_512x64.sv",
    "build/eco/src/rtl/common/smu_sync.sv",
    "build/eco/src/rtl/partition/smu_partition_bist.sv",
    "build/eco/src/rtl/partition/smu_partition_comparator.sv",
    "build/eco/src/rtl/partition/smu_partition_entry.sv",
    "build/eco/src/rtl/partition/smu_partition_scan.sv",
    "build/eco/src/rtl/partition/smu_partition_write.sv",
    "build/eco/src/rtl/partition/smu_partition.sv",
    "build/eco/src/rtl/top/smu_counters.sv",
    "build/eco/src/rtl/top/smu_band_ctrl.sv",
    "build/eco/src/rtl/top/smu_group_ctrl.sv",
    "build/eco/src/rtl/top/smu_kp_input.sv",
    "build/eco/src/rtl/top/smu_match_pass.sv",
    "build/eco/src/rtl/top/smu_merge.sv",
    "build/eco/src/rtl/top/smu_matcher.sv",
    "build/eco/src/rtl/top/smu_match_out.sv",
    "build/eco/src/rtl/top/smu_async_fifo.sv",
    "build/eco/src/rtl/top/smu_pixel_pack.sv",
    "build/eco/src/rtl/top/smu_pixel_track.sv",
    "build/eco/src/rtl/top/smu_pixel_in.sv",
    "build/eco/src/rtl/top/smu_sad.sv",
    "build/eco/src/rtl/top/smu_sad_slice.sv",
    "build/eco/src/rtl/top/smu_strip_ring.sv",
    "build/eco/src/rtl/top/smu_pixel_path.sv",
    "build/eco/src/rtl/top/smu_regs.sv",
    "build/eco/src/rtl/top/smu_tap.sv",
    "build/eco/src/rtl/top/smu_test.sv",
    "build/eco/src/rtl/top/smu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "clk_axil",
      "period_ns": 17.094,
      "target_ns": 17.094
    },
    {
      "port": "clk_pix",
      "period_ns": 25.641,
      "target_ns": 25.641
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smu_tb",
    "files": [
      "build/eco/src/tb/smu_tb_pkg.sv",
      "build/eco/src/tb/smu_tb_clocks.sv",
      "build/eco/src/tb/smu_tb_axil_master.sv",
      "build/eco/src/tb/smu_tb_jtag.sv",
      "build/eco/src/tb/smu_tb_pixel_source.sv",
      "build/eco/src/tb/smu_tb_keypoint_source.sv",
      "build/eco/src/tb/smu_tb_stream_sink.sv",
      "build/eco/src/tb/smu_tb_checker.sv",
      "build/eco/src/tb/smu_tb_watchdog.sv",
      "build/eco/src/tb/smu_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "smu_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/smu/config.mk",
    "sdc": [
      "constraints/smu/func.sdc"
    ]
  },
  "goal": {
    "figure": "matching_cycles_at_six",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
