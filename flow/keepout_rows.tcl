# Cut the rows short of the SE keep-out, so that neither taps, endcaps nor cells land in it

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMax] != [$core xMax] || [$keepout yMin] != [$core yMin]} {
        continue
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$keepout yMax] || [$box yMax] <= [$keepout yMin] || [$box xMax] <= [$keepout xMin]} {
            continue
        }
        set site [$row getSite]
        set sites [expr {([$keepout xMin] - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
}
