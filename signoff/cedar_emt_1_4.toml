# Cedar-EMT 1.4 sign-off configuration: the 1.5 GHz grade of the release 1.3 block
include = "signoff/cedar_emt_1500mhz.limits.toml"
design = "design_1_4.json"

[files]
synth = "build/1_4/synth/cedar_emt.v"
def = "build/flow/results/asap7/cedar_emt/1_4/6_final.def"
gds = "build/flow/results/asap7/cedar_emt/1_4/6_final.gds"

# One top floorplan takes either grade: ports, pins, their order and the outline stay those of the
# routed 1.0 block.
[frozen]
start = "build/flow/results/asap7/cedar_emt/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out anew on the abstract of release 1.0"

# Mean register clock arrival of release 1.1 within 5 ps at each corner, on which the top and the
# macro clock branches rest (Cedar-EMT design plan, Release 1.2)
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.3076
max = 0.3176

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.2255
max = 0.2355

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1809
max = 0.1909

# whole-word model, used by every simulation
[[macro]]
name = "fakeram_256x128"
model = ["sim/emt_sram_fault.sv", "sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func_1_4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after global placement, and walked again by clock branch after the tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and walked again by clock branch"

# The clock-gate check binds into the gate cells, which the design's own bench may not do, so it
# runs as a second bench of the same top, at the clock of the grade.
[[extra_bench]]
top = "cedar_emt_tb"
files = ["tb/emt_clock_gate_check.sv", "build/1_4/src/tb/cedar_emt_tb.sv"]
plusargs = ["+test=workload +period_ns=0.6666", "+test=config +period_ns=0.6666", "+test=ecc +period_ns=0.6666",
            "+test=malformed +period_ns=0.6666", "+test=reset +sram_random +period_ns=0.6666",
            "+test=groups +period_ns=0.6666", "+test=vectors +period_ns=0.6666",
            "+test=random +seed=1 +period_ns=0.6666", "+test=random +seed=2 +period_ns=0.6666",
            "+test=status +period_ns=0.6666"]
