# The ECO's reroute: detailed routing of the nets that flow/eco.tcl left without wires, then fill, on the
# edited database. It runs in a process of its own, on jemalloc (flow/config.mk), with no timing data loaded.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]

read_db $::env(RESULTS_DIR)/5_4_eco_edited.odb
source [file join $project_dir flow route_allocator.tcl]

# Detailed routing starts from the wires that are there, routes the nets without one and may move others to clear
# its markers.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 25 -verbose 1
if {![file readable $drc_report]} {
    error "eco_route: detailed routing wrote no marker report"
}
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts $report "== detailed routing left $markers markers"
close $report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
