# A written SDC reads alone on the final netlist, and its timing model reads back

source [file join [file dirname [info script]] session.tcl]

foreach name {HANDOFF_SDC_OUT HANDOFF_LIB_OUT HANDOFF_LIBRARY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set sdc $::env(HANDOFF_SDC_OUT)

# Any warning while reading fails, unmatched names among them.
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set reading [utl::teeStringEnd]
if {$failed} {
    error "[file tail $sdc] does not read: $message"
}
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $reading]
if {[llength $warnings]} {
    error "[file tail $sdc] reads with [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# Every input but the clocks and the pins held by case analysis has an input delay, -max and -min, and every
# output an output delay.
set stream [open $sdc]
set delays {}
set held {}
while {[gets $stream line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
        set pattern {^set_(input|output)_delay -?[0-9.]+ -clock \[get_clocks \{[^\}]+\}\]( -clock_fall)?( -rise| -fall)?( -min| -max)? -add_delay \[get_ports \{([^\}]+)\}\]$}
        if {![regexp $pattern $line -> direction fall transition side port]} {
            error "can't read this port delay in [file tail $sdc]: $line"
        }
        foreach side [expr {$side eq "" ? {max min} : [string range $side 2 end]}] {
            dict set delays $direction,$port,$side 1
        }
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        dict set held $port 1
    }
}
close $stream
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_pins [get_full_name $source] 1
    }
}
set bare {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {[dict exists $clock_pins $name] || [dict exists $held $name]} {
            continue
        }
        foreach side {max min} {
            if {![dict exists $delays $direction,$name,$side]} {
                lappend bare "$name -$side"
            }
        }
    }
}
if {[llength $bare]} {
    error "[file tail $sdc] leaves [llength $bare] port delays out, first [lindex $bare 0]"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp {unconstrained endpoint|missing set_|not clocked|no clock|combinational loop} $setup_report]} {
    error "check_setup with [file tail $sdc] is not clean"
}

# The model reads back with a pin for every port bit of the netlist.
read_liberty $::env(HANDOFF_LIB_OUT)
set cell [get_lib_cells -quiet $::env(HANDOFF_LIBRARY)/ssca]
if {$cell eq ""} {
    error "[file tail $::env(HANDOFF_LIB_OUT)] holds no cell ssca"
}
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_lib_pins -quiet $::env(HANDOFF_LIBRARY)/ssca/$name] eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "the model has no pin for [llength $missing] port bits, first [lindex $missing 0]"
}
puts "check: [file tail $sdc] reads alone and [file tail $::env(HANDOFF_LIB_OUT)] has a pin for each of the [llength [get_ports *]] port bits"
