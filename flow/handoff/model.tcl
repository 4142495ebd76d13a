# Liberty timing model of one mode at one corner, and the clock insertion delays that it holds

source [file join [file dirname [info script]] session.tcl]

foreach name {HANDOFF_MODEL_SDC HANDOFF_LIBRARY HANDOFF_LIB_OUT HANDOFF_CLOCKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# The constraints come without set_driving_cell, because write_timing_model counts a port's driving cell into
# every arc that starts there (23 ps on the mean core_clk arrival at SS in run base).
read_sdc $::env(HANDOFF_MODEL_SDC)
if {[llength [all_clocks]] != 6} {
    error "$::env(HANDOFF_MODEL_SDC) defines [llength [all_clocks]] clocks, not 6"
}
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name ssca $::env(HANDOFF_LIB_OUT)

# Insertion delay from each clock pin to its registers and SRAMs: ideal edge at the pin, no OCV derate
unset_timing_derate
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -filter is_memory *] {
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property [$pin liberty_port] is_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set latencies {}
foreach pin [dict values $sinks] {
    set clocks [get_property $pin clocks]
    set latency [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $latency]} {
        error "clock pin [get_full_name $pin] has no single clock arrival"
    }
    dict lappend latencies [get_name $clocks] $latency
}

set lines [list "Clock insertion delay in $::env(HANDOFF_LIBRARY) (ps), rising edge, ideal at the pin, no OCV derate" ""]
lappend lines [format "%-10s %6s %8s %8s %8s" clock sinks min mean max]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    if {![dict exists $latencies $clock]} {
        error "$clock reaches no register"
    }
    set values [dict get $latencies $clock]
    lappend lines [format "%-10s %6d %8.1f %8.1f %8.1f" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
set stream [open $::env(HANDOFF_CLOCKS_OUT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
