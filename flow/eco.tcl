# ECO on the routed block: sizing, buffers and hold cells against extracted parasitics, then a local reroute

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set report [open $report_file w]

# Extracted parasitics
# The platform has one set of extraction rules, so both corners read the same SPEF.
proc extract_both_corners {spef_file} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
}

# Worst slacks are over both corners: setup binds at SS and hold at FF.
proc figures {label} {
    global report
    set lines [list "== $label"]
    lappend lines [format "setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    lappend lines "slew violations [sta::max_slew_violation_count]  capacitance violations\
        [sta::max_capacitance_violation_count]"
    puts $report [join $lines \n]
    flush $report
    puts [join $lines \n]
}

extract_both_corners $::env(OBJECTS_DIR)/5_4_eco_before.spef

# Port budgets follow the routed tree, so the constraints are read again on the extracted clock. The scan
# ports then get the same budget from the same mean arrival as in the shift constraints, whose hold at the
# first flop of each chain run base missed once the flow's older reference had moved.
set ::clock_tree_built 1
read_sdc $::env(SSCA_SDC)
figures "before, flow constraints"

# Cells before the edits
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Functional repairs
# Every failing endpoint is worked on, and setup aims 15 ps past zero, since the new wires are only
# estimated until the reroute.
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) 15
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
figures "after the functional repairs (SPEF of the old wires)"

# Legalize the new and resized cells, with the others held in place
set changed_nets {}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}

# The double-width rule of the clock trunk's upper nets leaves non-rectangular joins (Rect Only) that
# detailed routing does not clear: run close kept 164 markers from its 8th iteration on, nearly all on
# those nets. They are routed again at the default width.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        dict set changed_nets [$net getName] $net
        incr rule_nets
    }
}
puts $report "== $rule_nets nets taken off their non-default rule"

foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "== edits: $touched cells new, resized or moved, [dict size $changed_nets] nets rerouted"
flush $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 25 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

extract_both_corners $::env(OBJECTS_DIR)/5_4_eco_after.spef
figures "after the ECO, flow constraints"
close $report
