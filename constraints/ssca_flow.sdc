# Chipinge-SSCA constraints for placement and routing: functional clocks, test controls free

set core_period 1111
set lane_period 1666
set bus_period 4000
source constraints/ssca_clocks.sdc

set scan_budget 0
set hold_waiver_by_clock 1
source constraints/ssca_ports.sdc

# Test controls
set_input_delay -clock core_clk 0 [get_ports test_mode]
set_input_delay {*}$core_outside 0 [get_ports scan_en]

# scan_en and test_mode are left free, so that the flow builds their fan-out trees and repairs the shift paths.
# Shift gives scan_en 6 ns. A 2 ns bound keeps both trees short without ranking them against core paths.
set_max_delay 2000 -ignore_clock_latency -from [get_ports "scan_en test_mode"]
# test_mode is static in every mode, so it has no hold relation.
set_false_path -hold -from [get_ports test_mode]
# scan_en keeps its hold check, from the mean core_clk arrival as in shift, so the flow repairs its shift hold at
# the SE pins of core_clk flops. Into rx_clkN and hclk flops the flow waives hold by clock (ssca_ports.sdc), and
# sign-off's shift mode checks it there. Those trees arrive about 170 ps before core_clk's, so the path has that
# much hold margin before its own buffers.

# Flow margins on two groups of endpoints, which sign-off's constraints don't carry
# In run close, the extracted block read these paths worse than global routing had: hold into the SRAM data
# pins by 21 ps (edge-record write data, -11 ps at FF against the flow's +10) and setup into the edge queue's
# compare flags by 69 ps (-29 ps at SS against +40). An uncertainty on a clock pin replaces the clock's own, so
# these are the specification's 8 ps and 30 ps plus 20 ps and 40 ps: the flow's repairs aim that much further
# on these endpoints alone. Nothing before the tree step repairs timing, so they act from there on.
set_clock_uncertainty -hold [expr {8 + 20}] [get_pins "*/u_macro/clk */u_macro/rclk */u_macro/wclk"]
set_clock_uncertainty -setup [expr {30 + 40}] [get_pins track/edge_queue/flags*/CLK]
