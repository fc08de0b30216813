{
  "top": "cedar_emt",
  "files": [
    "rtl/emt_pkg.sv",
    "rtl/emt_clock_gate.sv",
    "rtl/emt_sram.sv",
    "rtl/emt_secded_enc.sv",
    "rtl/emt_secded_dec.sv",
    "rtl/emt_slot_compare.sv",
    "rtl/emt_request.sv",
    "rtl/emt_hash.sv",
    "rtl/emt_fanout.sv",
    "rtl/emt_bank_pair.sv",
    "rtl/emt_return.sv",
    "rtl/emt_probe.sv",
    "rtl/emt_reorder.sv",
    "rtl/emt_result.sv",
    "rtl/cedar_emt.sv"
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
      "tb/cedar_emt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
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
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cedar_emt.py",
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
