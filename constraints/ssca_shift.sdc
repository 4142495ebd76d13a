# Chipinge-SSCA scan shift mode, every clock at 100 MHz

set core_period 10000
set lane_period 10000
set bus_period 10000
source constraints/ssca_clocks.sdc

# The tester holds test mode for the whole test, so resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

source constraints/ssca_ports.sdc

# Scan enable, timed on core_clk, which clocks eleven of the sixteen chains
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# Chains: 0 to 3 on the lanes, 4 on hclk, 5 to 15 on core_clk
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set clock [lindex {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} $chain]
    if {$clock eq ""} {
        set clock core_clk
    }
    set chain_outside [at_mean_arrival $clock]
    set_input_delay {*}$chain_outside -max 4000 [get_ports scan_in[$chain]]
    set_input_delay {*}$chain_outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$chain_outside -max 4000 [get_ports scan_out[$chain]]
    set_output_delay {*}$chain_outside -min 0 [get_ports scan_out[$chain]]
}
