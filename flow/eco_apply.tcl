# Threshold-voltage swaps of flow/eco.tcl, replayed on a fresh read of the routed database

read_db $::env(ECO_INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set wire_length 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set wire_length [expr {$wire_length + [[$net getWire] length]}]
    }
}

set swaps 0
set channel [open $::env(ECO_SWAPS)]
while {[gets $channel line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "eco_apply: $name is not a $from in the routed database"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        error "eco_apply: $to is no twin of $from"
    }
    if {![$inst swapMaster $master]} {
        error "eco_apply: $name could not take $to"
    }
    incr swaps
}
close $channel

# A swap must leave every wire as it was.
set after 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set after [expr {$after + [[$net getWire] length]}]
    }
}
if {$after != $wire_length} {
    error "eco_apply: wire length changed from $wire_length to $after"
}
puts "eco_apply: $swaps cells swapped, wire length $wire_length unchanged"
write_db $::env(ECO_OUTPUT_ODB)
