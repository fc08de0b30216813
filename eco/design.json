{
  "top": "cedar_emt",
  "files": [
    "build/eco/src/rtl/emt_pkg.sv",
    "build/eco/src/rtl/emt_clock_gate.sv",
    "build/eco/src/rtl/emt_sram.sv",
    "build/eco/src/rtl/emt_secded_enc.sv",
    "build/eco/src/rtl/emt_secded_dec.sv",
    "build/eco/src/rtl/emt_slot_compare.sv",
    "build/eco/src/rtl/emt_request.sv",
    "build/eco/src/rtl/emt_hash.sv",
    "build/eco/src/rtl/emt_fanout.sv",
    "build/eco/src/rtl/emt_bank_pair.sv",
    "build/eco/src/rtl/emt_return.sv",
    "build/eco/src/rtl/emt_probe.sv",
    "build/eco/src/rtl/emt_reorder.sv",
    "build/eco/src/rtl/emt_status.sv",
    "build/eco/src/rtl/emt_result.sv",
    "build/eco/src/rtl/cedar_emt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cedar_emt_tb",
    "files": [
      "build/eco/src/tb/cedar_emt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=ecc",
      "+test=malformed",
      "+test=reset +sram_random",
      "+test=groups",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/cedar_emt.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
