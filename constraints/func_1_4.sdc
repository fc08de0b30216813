# Cedar-EMT functional mode of the 1.5 GHz grade (ps, fF)

set period 666.6

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical Liberty view only, so they take 10%. Their setup and hold times both
# grow by it, so that the hold need of 50 ps counts as 55.
set macro_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# scan_en is held low in functional mode, so that the scan flops and clock gates are timed on their
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request bus
set request [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 300 $request
set_input_delay {*}$outside -min 0 $request

# Result bus
set result [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 330 $result
set_output_delay {*}$outside -min 0 $result

# Reset and scan ports
set share [expr {0.4 * $period}]
set control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $share $control
set_input_delay {*}$outside -min 0 $control
set chains [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $share $chains
set_output_delay {*}$outside -min 0 $chains
