# Chipinge-SSCA scan shift mode, every clock at 100 MHz

set core_period 10000
set lane_period 10000
set bus_period 10000
source constraints/ssca_clocks.sdc

# The tester holds test mode for the whole test, so resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

set scan_budget 4000
set hold_waiver_by_clock 0
source constraints/ssca_ports.sdc

# Scan enable, timed on core_clk, which clocks eleven of the sixteen chains
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
