# Chipinge-SSCA functional mode

set core_period 1111
set lane_period 1666
set bus_period 4000
source constraints/ssca_clocks.sdc

# Functional use holds scan shift off, so every SDFH flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds test mode off, so every reset releases through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

set scan_budget ""
set hold_waiver_by_clock 0
source constraints/ssca_ports.sdc

# Scan ports, on the clock of their chain
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set_input_delay -clock [lindex $chain_clocks $chain] 0 [get_ports scan_in[$chain]]
    set_output_delay -clock [lindex $chain_clocks $chain] 0 [get_ports scan_out[$chain]]
}

# scan_in carries no data in functional use, where scan_en holds every scan flop on D. A one-period bound keeps
# the first SI pin of each chain constrained.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in[*]]
# The data is ignored in functional use, so it has no hold relation.
set_false_path -hold -from [get_ports scan_in[*]]
# Scan ports carry no data in functional use.
set_false_path -to [get_ports scan_out[*]]
