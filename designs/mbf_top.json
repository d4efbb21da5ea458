{
  "top": "mbf_top",
  "files": [
    "rtl/common/mbf_clock_and.sv",
    "rtl/common/mbf_clock_buffer.sv",
    "rtl/common/mbf_history_ram.sv",
    "rtl/common/mbf_reset_sync.sv",
    "rtl/common/mbf_sync.sv",
    "rtl/common/mbf_clock_gate.sv",
    "rtl/common/mbf_clock_mux.sv",
    "rtl/common/mbf_beam_table_ram.sv",
    "rtl/partition/mbf_capture.sv",
    "rtl/partition/mbf_element.sv",
    "rtl/partition/mbf_fetch.sv",
    "rtl/partition/mbf_lane.sv",
    "rtl/partition/mbf_sum.sv",
    "rtl/partition/mbf_partition.sv",
    "rtl/top/mbf_clock_root.sv",
    "rtl/top/mbf_sequencer.sv",
    "rtl/top/mbf_table_port.sv",
    "rtl/top/mbf_beam_engine.sv",
    "rtl/top/mbf_code_generator.sv",
    "rtl/top/mbf_channel_combiner.sv",
    "rtl/top/mbf_registers.sv",
    "rtl/top/mbf_axi_slave.sv",
    "rtl/top/mbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ctl_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbf_top_tb",
    "files": [
      "tb/mbf_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pointer_limits",
      "+test=rate_bound",
      "+test=rx_start",
      "+test=die_pos",
      "+test=codes",
      "+test=table",
      "+test=core_reset",
      "+test=ctl_reset,error_clear_reset",
      "+test=triggers,frame_restart",
      "+test=registers",
      "+test=basic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "mbf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mbf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": 5.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
