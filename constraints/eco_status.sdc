# emt_status_splice, synthesized alone for the ECC event-count ECO
# The budgets are what the routed 1.0 block leaves around the splice. The transport stage's
# outputs come early, after clock-to-output and wire. rst_n comes late, at its 40% port budget plus
# the buffers that bring it east, so synthesis must keep it near the counters' inputs. The result
# registers' input NOR2, hold buffer and setup follow the outputs.
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty 22 [get_clocks clk]
set_input_delay 150 -clock clk [get_ports {valid_n op_n* error_n flags_n* payload_n*}]
set_input_delay 450 -clock clk [get_ports rst_n]
set_output_delay 150 -clock clk [get_ports {status_error_n status_payload_n*}]
