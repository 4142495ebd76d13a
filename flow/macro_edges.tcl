# M3 blockages beside the SRAMs' east and west edges

# A via from M3 down to M2 on a track this close to a macro breaks the M2 spacing to the macro's obstruction.
# The first M3 track beside a 256x64 SRAM lies 27 to 29 nm out, and where the tracks beyond are taken the
# router can leave such a via there. Blocking M3 over those tracks keeps the wires, and so their vias, on
# tracks farther out. The blockage ends at the blocked track's far wire edge, which leaves the next track at
# exactly the M3 spacing.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]

set via [$tech findVia VIA23]
if {$via eq "NULL"} {
    error "macro_edges: no VIA23 in the technology"
}
foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m2} {
        set pad [expr {max(-[$box xMin], [$box xMax])}]
    }
}
set reach [expr {$pad + [$m2 getSpacing]}]
set half_width [expr {[$m3 getWidth] / 2}]
set tracks [[$block findTrackGrid $m3] getGridX]

set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set east [lmap x $tracks {expr {$x > [$box xMax] && $x - [$box xMax] < $reach ? $x : [continue]}}]
    set west [lmap x $tracks {expr {$x < [$box xMin] && [$box xMin] - $x < $reach ? $x : [continue]}}]
    if {[llength $east]} {
        odb::dbObstruction_create $block $m3 [$box xMax] $y0 [expr {[lindex $east end] + $half_width}] $y1
        incr count
    }
    if {[llength $west]} {
        odb::dbObstruction_create $block $m3 [expr {[lindex $west 0] - $half_width}] $y0 [$box xMin] $y1
        incr count
    }
}
if {!$count} {
    error "macro_edges: no macro edge has an M3 track within $reach dbu"
}
puts "macro_edges: $count M3 blockages along macro edges, over tracks closer than $reach dbu"
