# Cedar-EMT sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 75,000 cells; this is a ceiling of twice that
cells = 150000

[limits]
derate_percent = 5
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per macro, all 36 active
[power]
macro_mw.fakeram_256x128 = 3.0

# clk, functional mode at 1.35 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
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

# sustained lookup rate of the workload run, 1.19 G lookups/s at least
[[goal]]
figure = "bench_lookups_per_us"
min = 1190

# outline fixed at RTL freeze: 9,948 um2 of cells at the start of placement fill the area that the
# macros and halos (72,586 um2) leave to 62% +/- 0.5 points, which gives 88,500 to 88,760 um2
[[goal]]
figure = "die_area_um2"
min = 88500
max = 88760
