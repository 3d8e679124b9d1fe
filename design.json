{
  "top": "chobe_ring",
  "files": [
    "rtl/lib/ring_config.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sync_vector.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/stop/slot_counter.sv",
    "rtl/stop/slot_table.sv",
    "rtl/stop/injection_queue.sv",
    "rtl/stop/best_effort_queue.sv",
    "rtl/stop/ejection_buffer.sv",
    "rtl/stop/ejection_output_queue.sv",
    "rtl/stop/credit_registers.sv",
    "rtl/stop/packet_state.sv",
    "rtl/stop/config_decoder.sv",
    "rtl/stop/fault_flags.sv",
    "rtl/stop/cluster_input.sv",
    "rtl/stop/cluster_output.sv",
    "rtl/stop/ring_lane.sv",
    "rtl/stop/ring_stop.sv",
    "rtl/top/link_stage.sv",
    "rtl/top/reset_fanout.sv",
    "rtl/top/slot_sync_master.sv",
    "rtl/top/host_gateway.sv",
    "rtl/top/chobe_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "c0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "c7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ring_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "c0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chobe_ring_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/scoreboard.sv",
      "tb/configuration_model.sv",
      "tb/chobe_ring_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=burst",
      "+test=besteffort",
      "+test=reconfig",
      "+test=ring_reset",
      "+test=cluster_reset",
      "+test=resets +seed=3",
      "+test=clocks",
      "+test=faults",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ring_model.py",
  "macros": [
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chobe_ring/settings.tcl",
    "sdc": [
      "constraints/chobe_ring_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stop_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
