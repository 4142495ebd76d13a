# Constraints of one mode at one corner that stand alone: the mean-arrival budgets become plain port delays

source [file join [file dirname [info script]] session.tcl]

foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_RUN HANDOFF_PROJECT HANDOFF_EFFECTIVE HANDOFF_SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set run $::env(HANDOFF_RUN)

# The project's constraints source their parts from the project root.
cd $::env(HANDOFF_PROJECT)
set ::clock_tree_built 1
read_sdc constraints/ssca_$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_EFFECTIVE)

set stream [open $::env(HANDOFF_EFFECTIVE)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

# Port delays against a reference pin, one group for each clock, reference, command, side and budget
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -rise| -fall)?( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set kept {}
set groups {}
set first ""
foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
        lappend kept $line
        continue
    }
    if {![regexp $pattern $line -> command budget clock transition side reference ports]} {
        error "can't convert this port delay: $line"
    }
    if {$first eq ""} {
        set first [llength $kept]
        lappend kept ""
    }
    set sides [expr {$side eq "" ? {max min} : [string range $side 2 end]}]
    foreach side $sides {
        dict lappend groups [list $clock $reference $command $side $budget] "$transition -add_delay $ports"
    }
}
if {$first eq ""} {
    error "constraints/ssca_$mode.sdc has no budget against a mean clock arrival"
}

# Arrival of each reference at this corner, late and early, with the derates of the constraints
set arrivals {}
foreach key [dict keys $groups] {
    lassign $key clock reference
    if {[dict exists $arrivals $reference]} {
        continue
    }
    set pin [get_pins -quiet $reference]
    if {$pin eq "" || [get_name [get_property $pin clocks]] ne $clock} {
        error "reference $reference is not a $clock clock pin"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no $clock arrival at $reference"
    }
    dict set arrivals $reference [list $late $early]
}

# Input delays add the arrival and output delays subtract it. OpenSTA takes the reference pin's late arrival
# for -max and its early one for -min, on outputs as well as inputs, so the numbers do the same.
set block {}
set described {}
foreach key [lsort -index 0 [lsort -index 2 [dict keys $groups]]] {
    lassign $key clock reference command side budget
    lassign [dict get $arrivals $reference] late early
    if {![dict exists $described $clock,$reference]} {
        dict set described $clock,$reference 1
        lappend block "" \
            "# $clock budgets count from the mean arrival at the registers, here the arrival at $corner in run $run at" \
            "# $reference: [format %.2f $late] ps late, [format %.2f $early] ps early"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    set budget [format %g $budget]
    if {$command eq "set_input_delay"} {
        set delay [expr {$budget + $arrival}]
        lappend block "# input -$side, $budget + [format %.2f $arrival]"
    } else {
        set delay [expr {$budget - $arrival}]
        lappend block "# output -$side, $budget - [format %.2f $arrival]"
    }
    foreach rest [dict get $groups $key] {
        lassign [regexp -inline {^( -rise| -fall)?( -add_delay .*)$} $rest] -> transition ports
        lappend block "$command [format %.2f $delay] -clock \[get_clocks {$clock}\]$transition -$side$ports"
    }
}
lappend block ""
set kept [lreplace $kept $first $first {*}$block]

# The banner of write_sdc gives way to our own.
if {[lrange $kept 0 2] eq [list [lindex $kept 0] "# Created by write_sdc" [lindex $kept 0]]} {
    set kept [lrange $kept 3 end]
}
set header [list \
    "# Chipinge-SSCA constraints, mode $mode at $corner, run $run" \
    "# Written from constraints/ssca_$mode.sdc on the final netlist with its extracted parasitics and only the" \
    "# $corner libraries loaded. Budgets that the block counts from the mean clock arrival at its registers are" \
    "# given against the clock pins, so the port delays below hold at $corner only." \
    "# Times in ps, capacitance in fF."]
set text [join [concat $header $kept] \n]

# Nothing may point back at the build machine or at a register inside the block.
foreach {what search} {
    "a sourced file"     {(^|\n)\s*source\s}
    "a reference pin"    {-reference_pin}
    "a machine path"     {/(opt|var|work|home|tmp|usr)/}
} {
    if {[regexp $search $text]} {
        error "the written constraints still hold $what"
    }
}

set stream [open $::env(HANDOFF_SDC_OUT) w]
puts $stream $text
close $stream
puts "sdc: [dict size $groups] budgets of $mode at $corner converted against [dict size $arrivals] references"
