{
  "top": "cls_top",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/cls_sync.sv",
    "rtl/cls_reset_sync.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_sram_256x64.sv",
    "rtl/cls_sram_256x128.sv",
    "rtl/cls_sram_2048x39.sv",
    "rtl/cls_handshake_ring.sv",
    "rtl/cls_handshake_core.sv",
    "rtl/cls_ring_node.sv",
    "rtl/cls_slice_ctrl.sv",
    "rtl/cls_top_ctrl.sv",
    "rtl/cls_slice_hash.sv",
    "rtl/cls_bloom_test.sv",
    "rtl/cls_bloom_pair.sv",
    "rtl/cls_verify_scheduler.sv",
    "rtl/cls_rule_compare.sv",
    "rtl/cls_rule_best.sv",
    "rtl/cls_rule_pick.sv",
    "rtl/cls_slice.sv",
    "rtl/cls_station.sv",
    "rtl/cls_key_intake.sv",
    "rtl/cls_tag_delay.sv",
    "rtl/cls_result_resolve.sv",
    "rtl/cls_action_table.sv",
    "rtl/cls_event_counters.sv",
    "rtl/cls_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cls_tb",
    "files": [
      "model/cls_model_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/cls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=spacing +seed=2",
      "+test=overflow +seed=3",
      "+test=table_load +seed=4",
      "+test=ring +seed=5",
      "+test=tuple_mask +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=reset_write +seed=8",
      "+test=reset_snapshot +seed=9",
      "+test=reset_frame +seed=10",
      "+test=four_state +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=full_table +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cls_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "cls_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cls_top.func.sdc",
      "constraints/cls_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_lookup",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
