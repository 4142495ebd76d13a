# The ECO's figures after the reroute: the database that flow/eco_route.tcl wrote, extracted in a process of its
# own, against the same constraints as before the ECO.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
source [file join $project_dir flow eco_common.tcl]

extract_both_corners $::env(RESULTS_DIR)/5_4_eco.odb $::env(OBJECTS_DIR)/5_4_eco_after.spef
eco_constraints
figures "after the ECO, flow constraints"
if {[short]} {
    puts $report "== short of the margins: setup ${setup_margin} ps was asked"
} else {
    puts $report "== margins met"
}
close $report
