# Chipinge-SSCA clocks, shared by every mode (times in ps)

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 50 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
