# Abstract LEF of the routed block, checked for every pin and for the M8 and M9 supply straps

read_db $::env(HANDOFF_ODB)
set lef_file $::env(HANDOFF_LEF_OUT)
write_abstract_lef -bloat_occupied_layers $lef_file

# Pins and their layers
set stream [open $lef_file]
set pin ""
set pin_layers {}
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            dict set pin_layers $pin {}
            dict set pin_uses $pin ""
        }
        USE {
            if {$pin ne ""} {
                dict set pin_uses $pin [lindex $words 1]
            }
        }
        LAYER {
            if {$pin ne ""} {
                dict lappend pin_layers $pin [lindex $words 1]
            }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $stream

set bterms [[ord::get_db_block] getBTerms]
if {[dict size $pin_layers] != [llength $bterms]} {
    error "[file tail $lef_file] has [dict size $pin_layers] pins, the block [llength $bterms]"
}

foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $pin_layers $net]} {
        error "[file tail $lef_file] has no pin $net"
    }
    if {[dict get $pin_uses $net] ne $use} {
        error "pin $net is USE [dict get $pin_uses $net], not $use"
    }
    foreach layer {M8 M9} {
        if {$layer ni [dict get $pin_layers $net]} {
            error "pin $net has no shape on $layer"
        }
    }
}
puts "abstract: [dict size $pin_layers] pins, VDD and VSS on M8 and M9"
