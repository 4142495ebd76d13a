# ECO on the routed block against extracted parasitics: threshold-voltage swaps on the wires as they are, then,
# only if the asked margins are not met and ECO_REROUTE=1, sizing and hold cells, whose nets flow/eco_route.tcl
# routes again. flow/eco.sh runs the sessions in turn.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set report [open $report_file w]

source [file join $project_dir flow eco_common.tcl]

extract_both_corners $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(OBJECTS_DIR)/5_4_eco_before.spef
eco_constraints
figures "before, flow constraints"

# Stage one: threshold-voltage swaps, which need no new wires
# ASAP7's LVT and SLVT cells of one function have the same outline and pins (their LEFs differ only in the
# implant obstruction), so a swap leaves every wire in place and the extracted parasitics exact. Setup takes
# SLVT where it misses. Hold takes LVT on the SLVT cells of its failing paths whose outputs have setup slack to
# spare, one cell a path each round.
#
# A master swap marks the cell's nets for the global router, which crashes (signal 11 in addDirtyNet) unless
# it was started. Started incrementally, it reroutes those nets only at -end_incremental, which this stage
# never calls, so the wires stay as they are.
set before_swaps {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_swaps [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -setup_margin $setup_margin -repair_tns 100 -verbose

proc twin {master_name from to} {
    if {![string match *_ASAP7_75t_$from $master_name]} {
        return ""
    }
    set name [string range $master_name 0 end-[string length $from]]$to
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

set hold_swaps 0
for {set round 0} {$round < 8 && [sta::worst_slack_cmd min] < 0} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set lvt [twin [get_property $cell ref_name] SL L]
            if {$lvt eq "" || [get_property $pin slack_max] < 50e-12} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
            incr swapped
            break
        }
    }
    incr hold_swaps $swapped
    if {!$swapped} {
        break
    }
}
puts $report "== $hold_swaps cells taken from SLVT to LVT for hold"
figures "after the threshold swaps (same wires)"

# The second stage is run only on request (ECO_REROUTE=1), since its reroute starts the detailed router on the
# whole block, with as much memory as the route step.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "1"}]
if {![short] || !$reroute} {
    # The swaps are listed and replayed by flow/eco_apply.tcl on a fresh read of the routed database, which
    # stops if any wire length changes.
    set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
    set channel [open $swap_file w]
    set swaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before_swaps $name] && [dict get $before_swaps $name] ne $master} {
            puts $channel [list $name [dict get $before_swaps $name] $master]
            incr swaps
        }
    }
    close $channel
    puts $report "== $swaps cells swapped, replayed on the routed database"
    flush $report
    if {$swaps} {
        set ::env(ECO_INPUT_ODB) $::env(RESULTS_DIR)/5_3_fillcell.odb
        set ::env(ECO_OUTPUT_ODB) $::env(RESULTS_DIR)/5_4_eco.odb
        set ::env(ECO_SWAPS) $swap_file
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $project_dir flow eco_apply.tcl] >@ stdout 2>@ stderr
    } else {
        file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
    }
    if {[short]} {
        puts $report "== short of the margins, and the second stage was not asked for (ECO_REROUTE=1)"
    } else {
        puts $report "== margins met"
    }
    puts $report "== no cell added or moved, no net rerouted"
    close $report
    exit
}

# Stage two: repairs that add and move cells, and the reroute of their nets

# Cells before the edits
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Functional repairs
# Every failing endpoint is worked on, and setup aims at least 15 ps past zero, or further where a wider margin
# was asked, since the new wires have no extracted parasitics until the reroute.
#
# On a routed block the resizer builds a net's buffer tree from the global router's routes, which this session
# reads from the database's guides, and for some nets these reach only part of the pins: repair_design stops
# with RSZ-0074 on the first such net (track/repack/tracker/_06899_, 1 of 4 pins) before it repairs anything.
# So the stage repairs by sizing, pin swaps and threshold swaps for setup and by hold cells, which need no
# tree, and keeps every other net's topology: no rebuffering, cloning or buffer removal. repair_design runs
# only if slew or capacitance misses, and then meets the same limit.
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) [expr {max(15, $setup_margin)}]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design_helper
} else {
    puts $report "== no slew or capacitance miss, so repair_design was not run"
}
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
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

foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "== edits: $touched cells new, resized or moved, [dict size $changed_nets] nets rerouted"
flush $report

global_route -end_incremental

# Detailed routing starts from the wires that are there and routes the nets without one, so their count must
# stay near the number of nets edited. Global routing may add nets around congested spots.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts $report "== $unrouted nets to route after incremental global routing"
flush $report
if {$unrouted > 4 * [dict size $changed_nets] + 100} {
    error "eco: $unrouted nets lost their wires, against [dict size $changed_nets] edited"
}
# The reroute runs in a process of its own (flow/eco_route.tcl), since this session's timing data would add
# to the detailed router's memory, and the figures after it in another (flow/eco_after.tcl); flow/eco.sh runs
# them when this database is there.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edited.odb
close $report
