# Chipinge-SSCA port environment, derates, interface budgets and crossings (ps, fF)

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAM views are typical only, so they take twice the margin of the cells.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Lanes, against the rx_clkN pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx${lane}_valid rx${lane}_polarity rx${lane}_stamp[*] rx${lane}_rst_n"]
    set_input_delay -clock rx_clk$lane -max 1266 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 350 $lane_inputs
}

# TIE stream and AHB-Lite, from the mean clock arrival
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports tie_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tie_ready]
set_output_delay {*}$core_outside -max 500 [get_ports "tie_valid tie_data[*]"]
set_output_delay {*}$core_outside -min 0 [get_ports "tie_valid tie_data[*]"]

set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports "hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready"]
set bus_outputs [get_ports "hrdata[*] hreadyout hresp"]
set_input_delay {*}$bus_outside -max 1800 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1800 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Reset pins
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# core_rst_n is asynchronous. It must reach its synchronizer, and the reset bypass in test mode, within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer resolves the release, so a hold check on the asynchronous pin means nothing.
set_false_path -hold -from [get_ports core_rst_n]

foreach lane {0 1 2 3} {
    # rxN_rst_n is asynchronous. It must reach its synchronizer, and the reset bypass in test mode, within one lane period.
    set_max_delay $lane_period -ignore_clock_latency -from [get_ports rx${lane}_rst_n]
    # The synchronizer resolves the release, so a hold check on the asynchronous pin means nothing.
    set_false_path -hold -from [get_ports rx${lane}_rst_n]
}

# Hold waivers into rx_clkN and hclk
# The sign-off modes waive hold at the D pins alone, where the crossings end, so that scan_en keeps its hold check
# at the SE pins. The flow names the clock instead (hold_waiver_by_clock), because its floorplan step replaces every
# flop by a scan flop, which empties an exception that names the old pins and so would waive hold from core_clk
# everywhere.
proc crossing_hold_targets {clock} {
    if {$::hold_waiver_by_clock} {
        return [get_clocks $clock]
    }
    set pins [get_pins -of_objects [all_registers -clock $clock -cells] -filter "name == D"]
    if {![llength $pins]} {
        error "no register D pin on $clock to waive hold at"
    }
    return $pins
}

# Lane FIFO crossings
foreach lane {0 1 2 3} {
    # Write pointer (Gray), reset flag and FIFO words into core_clk within one core period. A word is written a
    # full rx cycle before its pointer can pass the two-flop synchronizer, so the words need no tighter bound.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Asynchronous clocks have no hold relation, and the synchronizers absorb the metastability.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

    # Read pointer (Gray) and reset flag into rx_clkN within one core period, so that the Gray bits stay one step apart.
    # In shift this also covers scan_en into the lane's flops, and one shift period is its ordinary limit there.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # Asynchronous clocks have no hold relation at the D pins, where the crossings end and the synchronizers absorb
    # the metastability. The SE pins keep their hold check: scan_en is timed on core_clk, and in shift, where every
    # clock is the tester's, its hold into the lane's flops is real.
    set_false_path -hold -from [get_clocks core_clk] -to [crossing_hold_targets rx_clk$lane]
}

# AHB bridge crossings
# Request of the four-phase handshake and the held address and write data into core_clk within one core period.
# The data is held until the acknowledge returns, so it only has to settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, and the synchronizers absorb the metastability.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Acknowledge, core-ready flag and held read data into hclk, bounded like the request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold is waived at the D pins alone, as for the lanes, so that scan_en keeps its shift hold check at the SE pins.
set_false_path -hold -from [get_clocks core_clk] -to [crossing_hold_targets hclk]

# Scan ports, on the clock of each chain: 0 to 3 on the lanes, 4 on hclk, 5 to 15 on core_clk. A mode that
# times them sets scan_budget, the time outside the block. The mean arrival is found once a clock, because each
# search walks every register.
set chain_clocks [list rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk {*}[lrepeat 11 core_clk]]
if {$scan_budget eq ""} {
    return
}
set lane_outside {}
foreach lane {0 1 2 3} {
    lappend lane_outside [at_mean_arrival rx_clk$lane]
}
set chain_outside [list {*}$lane_outside $bus_outside {*}[lrepeat 11 $core_outside]]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set outside [lindex $chain_outside $chain]
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}
