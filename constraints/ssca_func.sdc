# Chipinge-SSCA functional mode

set core_period 1111
set lane_period 1666
set bus_period 4000
source constraints/ssca_clocks.sdc

# Functional use holds scan shift off, so every SDFH flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds test mode off, so every reset releases through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source constraints/ssca_ports.sdc

# Scan ports
set_input_delay -clock core_clk 0 [get_ports scan_in[*]]
set_output_delay -clock core_clk 0 [get_ports scan_out[*]]

# Scan ports carry no data in functional use.
set_false_path -from [get_ports scan_in[*]]
# Scan ports carry no data in functional use.
set_false_path -to [get_ports scan_out[*]]
