{
  "top": "sheepshead_wds",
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
    "rtl/chan/wds_secded_encode.sv",
    "rtl/lib/wds_stage_ram.sv",
    "rtl/lib/wds_strobe.sv",
    "rtl/top/sheepshead_wds.sv",
    "rtl/top/wds_command_port.sv",
    "rtl/top/wds_crossbar.sv",
    "rtl/top/wds_crossbar_arbiter.sv",
    "rtl/top/wds_passthrough.sv",
    "rtl/top/wds_staging.sv",
    "rtl/top/wds_top_regs.sv",
    "rtl/top/wds_write_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk[7]",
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
      "port": "lane_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[7]",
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
      "tb/wds_ref_model.sv",
      "tb/sheepshead_wds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=ring",
      "+test=train_overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/wds_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "wds_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sheepshead_wds/config.mk",
    "sdc": [
      "constraints/sheepshead_wds_func.sdc"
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