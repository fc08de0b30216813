# Cedar-EMT 1.3 sign-off configuration: the 1.2 design within the block's share of the supply drop
include = "signoff/cedar_emt.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/cedar_emt.v"
def = "build/flow/results/asap7/cedar_emt/1_3/6_final.def"
gds = "build/flow/results/asap7/cedar_emt/1_3/6_final.gds"

# The layout is new, but the top sees the same abstract: ports, pins, their order and the outline
# stay those of the routed 1.0 block.
[frozen]
start = "build/flow/results/asap7/cedar_emt/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is laid out anew on the abstract of release 1.0"

# Recovery targets of release 1.2 against release 1.1 (61,607 placed cells, 11,248 um2 of cells),
# and the mean register clock arrival of 1.1 within 5 ps at each corner, on which the top and the
# macro clock branches rest (Cedar-EMT design plan, Release 1.2)
[[goal]]
figure = "placed_cells"
max = 61606

[[goal]]
figure = "cell_area_um2"
max = 11247.9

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

# The block's share of the 3% static drop per rail, which leaves the top 0.6% from its bumps to
# every point of the M9 stripes (Cedar-EMT design plan, Release 1.3)
[[goal]]
figure = "ir_drop_pct"
max = 2.4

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

# scan chains are stitched after global placement, and walked again by clock branch after the tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and walked again by clock branch"

# The clock-gate check binds into the gate cells, which the design's own bench may not do, so it
# runs as a second bench of the same top.
[[extra_bench]]
top = "cedar_emt_tb"
files = ["tb/emt_clock_gate_check.sv", "build/eco/src/tb/cedar_emt_tb.sv"]
plusargs = ["+test=workload", "+test=config", "+test=ecc", "+test=malformed", "+test=reset +sram_random", "+test=groups", "+test=vectors", "+test=random +seed=1", "+test=random +seed=2", "+test=status"]
