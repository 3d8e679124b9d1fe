{
  "top": "ring_stop",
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
    "rtl/stop/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clu_clk",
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "clu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chobe_ring_tb",
    "files": [
      "rtl/top/link_stage.sv",
      "rtl/top/reset_fanout.sv",
      "rtl/top/slot_sync_master.sv",
      "rtl/top/host_gateway.sv",
      "rtl/top/chobe_ring.sv",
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
    ],
    "instance": "dut.u_stop0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ring_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_stop/settings.tcl",
    "sdc": [
      "constraints/ring_stop_func.sdc"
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
