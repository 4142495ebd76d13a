# Macro legality: inside the core, on the placement grid, no overlap

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
set faults {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "$name is off the placement grid"
    }
    foreach other $macros {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[llength $faults]} {
    error "macro check: [join $faults {; }]"
}
puts "macro check: [llength $macros] macros legal"
