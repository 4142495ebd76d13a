# Final netlist at one corner, with the hand-off SPEF when one is given

foreach name {HANDOFF_PLATFORM HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# Only this corner's Liberty is read. With a second corner loaded, write_timing_model gives the fast view the
# slow clock-to-output, and at_mean_arrival would pick its reference against both corners.
source $::env(HANDOFF_PLATFORM)/liberty_suppressions.tcl
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ssca

if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)

    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers\.\n} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "can't read the parasitic annotation report"
    }

    # The list of names is cut out with string first. A non-greedy regexp over the 145,000 names of a partial
    # SPEF had not finished after 15 minutes.
    set names [string range $annotation [string first "unannotated drivers." $annotation] \
        [string first "partially unannotated" $annotation]]

    # A port or pin that drives nothing (htrans[0], 1,259 unused outputs in run base) has no wire to annotate.
    # The first loaded one stops the check, so that a partial SPEF fails at once.
    set names [regexp -all -inline -line {^ \S+$} $names]
    if {[llength $names] != $unannotated} {
        error "the annotation report lists [llength $names] of $unannotated unannotated drivers"
    }
    foreach name $names {
        set name [string trim $name]
        set driver [get_ports -quiet $name]
        if {$driver eq ""} {
            set driver [get_pins -quiet $name]
        }
        if {$driver eq ""} {
            error "can't find the unannotated driver $name"
        }
        if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
            error "$::env(HANDOFF_SPEF) leaves the loaded net of $name unannotated, one of $unannotated drivers without parasitics"
        }
    }
    if {$partial > 0} {
        error "$::env(HANDOFF_SPEF) annotates $partial nets in part"
    }
}
