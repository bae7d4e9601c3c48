{
  "top": "cls_top",
  "files": [
    "build/t6/src/rtl/cls_pkg.sv",
    "build/t6/src/rtl/cls_sync.sv",
    "build/t6/src/rtl/cls_reset_sync.sv",
    "build/t6/src/rtl/cls_clock_gate.sv",
    "build/t6/src/rtl/cls_sram_256x64.sv",
    "build/t6/src/rtl/cls_sram_256x128.sv",
    "build/t6/src/rtl/cls_sram_2048x39.sv",
    "build/t6/src/rtl/cls_handshake_ring.sv",
    "build/t6/src/rtl/cls_handshake_core.sv",
    "build/t6/src/rtl/cls_ring_node.sv",
    "build/t6/src/rtl/cls_slice_ctrl.sv",
    "build/t6/src/rtl/cls_top_ctrl.sv",
    "build/t6/src/rtl/cls_slice_hash.sv",
    "build/t6/src/rtl/cls_bloom_test.sv",
    "build/t6/src/rtl/cls_bloom_pair.sv",
    "build/t6/src/rtl/cls_verify_scheduler.sv",
    "build/t6/src/rtl/cls_rule_compare.sv",
    "build/t6/src/rtl/cls_rule_best.sv",
    "build/t6/src/rtl/cls_rule_pick.sv",
    "build/t6/src/rtl/cls_slice.sv",
    "build/t6/src/rtl/cls_station.sv",
    "build/t6/src/rtl/cls_key_intake.sv",
    "build/t6/src/rtl/cls_tag_delay.sv",
    "build/t6/src/rtl/cls_result_resolve.sv",
    "build/t6/src/rtl/cls_action_table.sv",
    "build/t6/src/rtl/cls_event_counters.sv",
    "build/t6/src/rtl/cls_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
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
      "build/t6/src/model/cls_model_pkg.sv",
      "build/t6/src/tb/models/fakeram_256x64.sv",
      "build/t6/src/tb/models/fakeram_256x128.sv",
      "build/t6/src/tb/models/fakeram7_2048x39.sv",
      "build/t6/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/t6/src/tb/cls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +hash_mode=1",
      "+test=spacing +seed=2 +hash_mode=1",
      "+test=overflow +seed=3 +hash_mode=1",
      "+test=table_load +seed=4 +hash_mode=1",
      "+test=ring +seed=5",
      "+test=tuple_mask +seed=6 +hash_mode=1",
      "+test=reset_traffic +seed=7 +hash_mode=1",
      "+test=reset_write +seed=8",
      "+test=reset_snapshot +seed=9",
      "+test=reset_refuse +lead=reset_frame +seed=10",
      "+test=four_state +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=full_table +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/t6/src/model/cls_model_pkg.sv",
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
      "constraints/cls_top_t6.func.sdc",
      "constraints/cls_top_t6.shift.sdc"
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
