# Procedures shared by the ECO's sessions (flow/eco.tcl and flow/eco_after.tcl): extraction, the report's
# figures and the constraints on extracted wires. The session sets project_dir and opens report.

# Extracted parasitics
# Extraction rewrites the wires of the session that runs it without the router's patches, so each database is
# extracted by flow/eco_extract.tcl in a process of its own, and the sessions that edit and write the database
# only read the SPEF. The platform has one set of extraction rules, so both corners read the same SPEF.
proc extract_both_corners {odb_file spef_file} {
    global project_dir
    set ::env(ECO_EXTRACT_ODB) $odb_file
    set ::env(ECO_EXTRACT_SPEF) $spef_file
    file delete -force $spef_file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $project_dir flow eco_extract.tcl] \
        >@ stdout 2>@ stderr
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

# Port budgets follow the routed tree, so the constraints are read again on the extracted clock, and the scan
# ports get the same budget from the same mean arrival as in the shift constraints. On extracted wires the
# flow's extra uncertainty at the SRAM clock pins and the edge queue's compare flags goes back to the
# specification's 8 ps and 30 ps, as in the sign-off constraints.
proc eco_constraints {} {
    uplevel #0 {
        set ::clock_tree_built 1
        read_sdc $::env(SSCA_SDC)
        set_clock_uncertainty -hold 8 [get_pins "*/u_macro/clk */u_macro/rclk */u_macro/wclk"]
        set_clock_uncertainty -setup 30 [get_pins track/edge_queue/flags*/CLK]
    }
}

# The ECO works until setup has the margin asked for (ECO_SETUP_MARGIN in ps, 5 ps by default) and hold, slew
# and capacitance have no miss.
set setup_margin 5
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
proc short {} {
    global setup_margin
    expr {[sta::worst_slack_cmd max] < $setup_margin * 1e-12 || [sta::worst_slack_cmd min] < 0
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}
