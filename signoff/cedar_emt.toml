# Cedar-EMT sign-off configuration, following the implementation
include = "signoff/cedar_emt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cedar_emt.v"
def = "build/flow/results/asap7/cedar_emt/base/6_final.def"
gds = "build/flow/results/asap7/cedar_emt/base/6_final.gds"

# whole-word model, used by every simulation
[[macro]]
name = "fakeram_256x128"
model = ["sim/emt_sram_fault.sv", "sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The clock-gate check binds into the gate cells, which the design's own bench may not do, so it
# runs as a second bench of the same top.
[[extra_bench]]
top = "cedar_emt_tb"
files = ["tb/emt_clock_gate_check.sv", "tb/cedar_emt_tb.sv"]
plusargs = ["+test=workload", "+test=config", "+test=ecc", "+test=malformed", "+test=reset +sram_random", "+test=groups", "+test=vectors", "+test=random +seed=1", "+test=random +seed=2"]
