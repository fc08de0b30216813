# Cedar-EMT 1.1 sign-off configuration: the ECC event-count ECO on the routed 1.0 block
include = "signoff/cedar_emt.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/cedar_emt.v"
def = "build/flow/results/asap7/cedar_emt/eco/6_final.def"
gds = "build/flow/results/asap7/cedar_emt/eco/6_final.gds"

# The ECO starts from the routed 1.0 block, whose cells, pins and outline it keeps. The clock tree
# keeps its cells and places, and gains the counter flops as sinks.
[frozen]
start = "build/flow/results/asap7/cedar_emt/base/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_status.*"]
reason = "the counter flops of emt_status are new sinks of the result registers' clock leaves"

# No start cell moves or goes. The unit synthesizes to 188 cells, and the repair of its own nets
# adds about 50, so the ECO adds at most 260. The splice routes about 250 nets again and the repair
# up to 180 more, so at most 450 nets are rerouted (Cedar-EMT design plan, ECO targets).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "nets_rerouted"
max = 450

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

# scan chains are stitched after global placement, and the ECO's flops join three of them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the ECO stitches its own flops"

# The clock-gate check binds into the gate cells, which the design's own bench may not do, so it
# runs as a second bench of the same top.
[[extra_bench]]
top = "cedar_emt_tb"
files = ["tb/emt_clock_gate_check.sv", "build/eco/src/tb/cedar_emt_tb.sv"]
plusargs = ["+test=workload", "+test=config", "+test=ecc", "+test=malformed", "+test=reset +sram_random", "+test=groups", "+test=vectors", "+test=random +seed=1", "+test=random +seed=2", "+test=status"]
