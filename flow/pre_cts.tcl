# Lift the SE keep-out and give its rows back, so that the core_clk root buffer is placed by the corner pin

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$core xMax] || [$box yMin] != [$core yMin]} {
        continue
    }
    # Only the rows that the keep-out cut short end within a site of its edge. Rows that end at a south-row
    # SRAM stay as they are, or they would run under the macros.
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [$row getSite]
        set short_by [expr {[$box xMin] - [$row_box xMax]}]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] || $short_by < 0 || $short_by >= [$site getWidth]} {
            continue
        }
        set sites [expr {([$core xMax] - [$row_box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
    odb::dbBlockage_destroy $blockage
    puts "pre_cts: SE keep-out lifted"
}

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# core_clk tree
# It is built here, and CTS_ARGS names only the rx and hclk nets to the tree builder, which would otherwise
# buffer this tree again.
source [file join [file dirname [info script]] clock_trunk.tcl]
