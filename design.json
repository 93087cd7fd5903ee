{
  "top": "iquique_cmp",
  "files": [
    "rtl/cmp_sync.sv",
    "rtl/cmp_reset_sync.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_sram_512x32.sv",
    "rtl/cmp_sram_512x16.sv",
    "rtl/cmp_adc_capture.sv",
    "rtl/cmp_burst_buffer.sv",
    "rtl/cmp_lost_snapshot.sv",
    "rtl/cmp_fill_level.sv",
    "rtl/cmp_requantizer.sv",
    "rtl/cmp_context_model.sv",
    "rtl/cmp_binarizer.sv",
    "rtl/cmp_sample_dispatch.sv",
    "rtl/cmp_coder_lane.sv",
    "rtl/cmp_lane_packer.sv",
    "rtl/cmp_lane_fifo.sv",
    "rtl/cmp_lane.sv",
    "rtl/cmp_partition_regs.sv",
    "rtl/cmp_partition.sv",
    "rtl/cmp_reset_control.sv",
    "rtl/cmp_clear_window.sv",
    "rtl/cmp_clock_control.sv",
    "rtl/cmp_lane_input.sv",
    "rtl/cmp_partition_port.sv",
    "rtl/cmp_framer.sv",
    "rtl/cmp_output_buffer.sv",
    "rtl/cmp_uplink.sv",
    "rtl/cmp_rate_monitor.sv",
    "rtl/cmp_rate_check.sv",
    "rtl/cmp_bridge.sv",
    "rtl/cmp_ahb_slave.sv",
    "rtl/iquique_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_clk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iquique_cmp_tb",
    "files": [
      "tb/cmp_tb_pkg.sv",
      "tb/cmp_ahb_master.sv",
      "tb/cmp_adc_driver.sv",
      "tb/cmp_uplink_monitor.sv",
      "tb/cmp_rate_pkg.sv",
      "tb/cmp_port_pkg.sv",
      "tb/cmp_access_timing.sv",
      "tb/iquique_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=occupancy",
      "+test=fixed_l0",
      "+test=fixed_l3",
      "+test=gaps_l1_same_context",
      "+test=gating",
      "+test=levels",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=config",
      "+test=lost_clear_window",
      "+test=backpressure_lane_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "cmp_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iquique_cmp/config.mk",
    "sdc": [
      "constraints/iquique_cmp/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
