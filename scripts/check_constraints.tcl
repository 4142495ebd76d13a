# Constraints of one mode on the placed design: every name matches, every endpoint is constrained, setup at SS

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set sdc constraints/ssca_$mode.sdc
if {![file exists $sdc]} {
    error "check: $sdc not found"
}

# Names that match nothing
utl::teeStringBegin
read_sdc $sdc
set reading [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*STA-(?:0349|0350|0351|0352|0354|0363|0366|0471|0472).*$} $reading]
if {[llength $unmatched]} {
    error "check: $sdc names what matches nothing:\n[join $unmatched \n]"
}

# Exceptions that the flow carries from stage to stage
# Every stage reads the SDC that the stage before it wrote. An exception whose target pins were all replaced
# since is written without its -to, and then covers every path from its clock.
if {$mode eq "flow"} {
    set stage_sdc $::env(RESULTS_DIR)/3_place.sdc
    set handle [open $stage_sdc]
    set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
    close $handle
    foreach line $lines {
        if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay) .*-from \[get_clocks} $line]
                && ![regexp { -(to|through|rise_to|fall_to) } $line]} {
            error "check: $stage_sdc has an exception from a clock with no target: $line"
        }
    }
}

# Unconstrained endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp {unconstrained endpoint|missing set_|not clocked|no clock|combinational loop} $setup_report]} {
    error "check: check_setup with $sdc is not clean"
}

# Setup at the slow corner
set report $::env(REPORTS_DIR)/place_timing_$mode.rpt
set summary [open $report w]
puts $summary [format "%-10s %10s %10s %10s" clock wns_ns tns_ns failing]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        puts $summary [format "%-10s %10s %10.3f %10d" $name none 0 0]
    } else {
        puts $summary [format "%-10s %10.3f %10.3f %10d" $name [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $failing]
    }
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} >> $report
puts [exec head -8 $report]
