{
  "top": "wds_chan",
  "files": [
    "rtl/lib/wds_clock_gate.sv",
    "rtl/lib/wds_reset_sync.sv",
    "rtl/lib/wds_sync.sv",
    "rtl/common/wds_ring_node.sv",
    "rtl/chan/wds_chan.sv",
    "rtl/chan/wds_chan_regs.sv",
    "rtl/chan/wds_credit.sv",
    "rtl/chan/wds_elastic_buffer.sv",
    "rtl/chan/wds_encode.sv",
    "rtl/chan/wds_lane_capture.sv",
    "rtl/chan/wds_lane_queue.sv",
    "rtl/chan/wds_release.sv",
    "rtl/chan/wds_release_pool.sv",
    "rtl/chan/wds_release_schedule.sv",
    "rtl/chan/wds_release_table.sv",
    "rtl/chan/wds_secded_encode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sheepshead_wds_tb",
    "files": [
      "rtl/lib/wds_stage_ram.sv",
      "rtl/lib/wds_strobe.sv",
      "rtl/top/sheepshead_wds.sv",
      "rtl/top/wds_command_port.sv",
      "rtl/top/wds_crossbar.sv",
      "rtl/top/wds_crossbar_arbiter.sv",
      "rtl/top/wds_passthrough.sv",
      "rtl/top/wds_staging.sv",
      "rtl/top/wds_top_regs.sv",
      "rtl/top/wds_write_port.sv",
      "tb/wds_ref_model.sv",
      "tb/sheepshead_wds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=lag128",
      "+test=entries",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=errors",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=ring_reset",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/wds_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wds_chan/config.mk",
    "sdc": [
      "constraints/wds_chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}