# Slack of each lane capture flop against the pin window, and the rx clock arrival at those flops, at one corner in one mode

# A run that stops early must not leave an older report behind for lane_table.py to read.
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file delete $::env(CHECK_REPORT)
}

source [file join [file dirname [info script]] timing_session.tcl]

# Window at the pins (ps)
# The data is valid 400 ps before and 350 ps after each rising edge of rx_clkN at the functional period. The
# sampler launches it a fixed time after the edge, so the 10 ns shift period only lengthens the time before.
set window_period 1666
set valid_before 400
set valid_after 350
foreach {name variable} {CHECK_VALID_BEFORE valid_before CHECK_VALID_AFTER valid_after} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![string is double -strict $::env($name)]} {
            error "$name is $::env($name), not a time in ps"
        }
        set $variable $::env($name)
    }
}

set lane_period [get_property [get_clocks rx_clk0] period]
foreach lane {1 2 3} {
    if {[get_property [get_clocks rx_clk$lane] period] != $lane_period} {
        error "rx_clk$lane and rx_clk0 have different periods"
    }
}
set window_before [expr {$valid_before + $lane_period - $window_period}]

# Slack per capture flop
set captures {}
foreach lane {0 1 2 3} {
    set clock rx_clk$lane
    set ports [get_ports [list rx${lane}_valid rx${lane}_polarity "rx${lane}_stamp\[*\]"]]
    set data_pins {}
    foreach capture [lane_capture_flops $lane] {
        lassign $capture port register data_pin
        set name [get_full_name $data_pin]
        dict set data_pins $name $data_pin
        dict set captures $lane $name [dict create port $port register $register cell [get_cells -of_objects $data_pin]]
    }

    foreach check {setup hold} side {max min} {
        set paths [find_timing_paths -from $ports -to [dict values $data_pins] \
            -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            if {[get_name [get_property $path endpoint_clock]] ne $clock
                || [get_name [get_property $path startpoint_clock]] ne $clock} {
                error "lane $lane: the path to $endpoint is not timed on $clock"
            }

            # The port arrival is the input delay, so it shows which window the constraints encode.
            set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
            if {$check eq "setup"} {
                set window [expr {$lane_period - $port_arrival}]
                set expected $window_before
            } else {
                set window $port_arrival
                set expected $valid_after
            }
            if {abs($window - $expected) > 1.0} {
                error "lane $lane: the constraints give $start a $check window of $window ps, not $expected"
            }
            dict set captures $lane $endpoint $check [get_property $path slack]
        }
        dict for {name capture} [dict get $captures $lane] {
            if {![dict exists $capture $check]} {
                error "lane $lane: capture flop $name has no $check path from the pins"
            }
        }
    }
}

# Clock arrival at the capture flops
# The OCV derate belongs to the timing checks, so the tree is measured without it, as in clock_tree.tcl.
unset_timing_derate
foreach lane {0 1 2 3} {
    dict for {name capture} [dict get $captures $lane] {
        set clock_pins {}
        foreach pin [get_pins -of_objects [dict get $capture cell]] {
            if {[get_property [$pin liberty_port] is_clock]} {
                lappend clock_pins $pin
            }
        }
        if {[llength $clock_pins] != 1} {
            error "capture flop [dict get $capture register] has [llength $clock_pins] clock pins"
        }
        set clock_pin [lindex $clock_pins 0]
        set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$clocks ne [list rx_clk$lane] || ![string is double -strict $arrival]} {
            error "capture flop [dict get $capture register] is clocked by {$clocks}, not rx_clk$lane alone"
        }
        dict set captures $lane $name arrival $arrival
    }
}

# Report
set lines {}
lappend lines "Lane capture at the $corner corner ($corner_tag), mode $mode, database $odb_file, parasitics $parasitics"
lappend lines [format "Pins valid %g ps before and %g ps after the rising edge of rx_clkN (period %g ps)" \
    $window_before $valid_after $lane_period]
lappend lines "Slack with OCV derate, clock arrival at the capture flops without it (ps)"
lappend lines ""
lappend lines [format "%-5s %-16s %9s %9s  %s" lane pin setup hold "capture flop"]
foreach lane {0 1 2 3} {
    set rows {}
    dict for {name capture} [dict get $captures $lane] {
        lappend rows [list [dict get $capture port] [dict get $capture setup] [dict get $capture hold] \
            [dict get $capture register]]
    }
    foreach row [lsort -dictionary -index 0 $rows] {
        lappend lines [format "%-5s %-16s %9.1f %9.1f  %s" $lane {*}$row]
    }
}
lappend lines ""
lappend lines [format "%-5s %-8s %5s %12s %12s %7s" lane clock flops "min arrival" "max arrival" skew]
foreach lane {0 1 2 3} {
    set arrivals [lmap capture [dict values [dict get $captures $lane]] {dict get $capture arrival}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-5s %-8s %5d %12.1f %12.1f %7.1f" \
        $lane rx_clk$lane [llength $arrivals] $low $high [expr {$high - $low}]]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "lane_capture: $corner $mode written to $report_file"
