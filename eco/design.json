{
  "top": "aitne_xts",
  "files": [
    "build/unchecked/src/rtl/aitne_xts.v",
    "build/unchecked/src/rtl/xts_clock_gate.v",
    "build/unchecked/src/rtl/xts_command_queue.v",
    "build/unchecked/src/rtl/xts_context_store.v",
    "build/unchecked/src/rtl/xts_egress_assembler.v",
    "build/unchecked/src/rtl/xts_egress_fifo.v",
    "build/unchecked/src/rtl/xts_guard_checker.v",
    "build/unchecked/src/rtl/xts_ingress_parser.v",
    "build/unchecked/src/rtl/xts_key_store.v",
    "build/unchecked/src/rtl/xts_namespace_table.v",
    "build/unchecked/src/rtl/xts_reset_sync.v",
    "build/unchecked/src/rtl/xts_ring_injector.v",
    "build/unchecked/src/rtl/xts_round_ring.v",
    "build/unchecked/src/rtl/xts_round_stage.v",
    "build/unchecked/src/rtl/xts_sbox.v",
    "build/unchecked/src/rtl/xts_sram_256x64.v",
    "build/unchecked/src/rtl/xts_sram_64x256.v",
    "build/unchecked/src/rtl/xts_staging_buffer.v",
    "build/unchecked/src/rtl/xts_status_unit.v",
    "build/unchecked/src/rtl/xts_sync_cell.v",
    "build/unchecked/src/rtl/xts_tweak_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_media",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_media_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aitne_xts_tb",
    "files": [
      "build/unchecked/src/tb/aitne_xts_ref_pkg.sv",
      "build/unchecked/src/tb/aitne_xts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=split_third",
      "+test=namespace",
      "+test=key",
      "+test=backpressure",
      "+test=errors,escape",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_media +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+1",
      "+test=random +seed=3",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/unchecked/src/model/aitne.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
