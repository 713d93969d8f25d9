{
  "top": "aitne_xts",
  "files": [
    "rtl/aitne_xts.v",
    "rtl/xts_clock_gate.v",
    "rtl/xts_command_queue.v",
    "rtl/xts_context_store.v",
    "rtl/xts_egress_assembler.v",
    "rtl/xts_egress_fifo.v",
    "rtl/xts_guard_checker.v",
    "rtl/xts_ingress_parser.v",
    "rtl/xts_key_store.v",
    "rtl/xts_namespace_table.v",
    "rtl/xts_reset_sync.v",
    "rtl/xts_ring_injector.v",
    "rtl/xts_round_ring.v",
    "rtl/xts_round_stage.v",
    "rtl/xts_sbox.v",
    "rtl/xts_sram_256x64.v",
    "rtl/xts_sram_64x256.v",
    "rtl/xts_staging_buffer.v",
    "rtl/xts_status_unit.v",
    "rtl/xts_sync_cell.v",
    "rtl/xts_tweak_unit.v"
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
      "tb/aitne_xts_ref_pkg.sv",
      "tb/aitne_xts_tb.sv"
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
  "model": "model/aitne.py",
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
