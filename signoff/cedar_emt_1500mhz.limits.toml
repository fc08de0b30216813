# Cedar-EMT sign-off limits of the 1.5 GHz speed grade, from the specification
kind = "block"
kit = "asap7"

# planned size is about 75,000 cells; this is a ceiling of twice that
cells = 150000

# The block's share of the 3% static drop per rail; the top keeps 0.6% from its bumps to every
# point of the M9 stripes (Cedar-EMT design plan, Release 1.3)
[limits]
derate_percent = 5
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per macro at 1.35 GHz with all 36 active, scaled to one access per cycle at 1.5 GHz
[power]
macro_mw.fakeram_256x128 = 3.34

# clk, functional mode at 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

# clk, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# request bus from the key builder
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# result bus to the action stage, across a channel
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port, clock included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# sustained lookup rate of the workload run at 1.5 GHz: the 1.19 G lookups/s of the 1.35 GHz block,
# scaled by the clock
[[goal]]
figure = "bench_lookups_per_us"
min = 1323

# outline of release 1.0: the same abstract serves both speed grades
[[goal]]
figure = "die_area_um2"
min = 88500
max = 88760
