# Chipinge-SSCA power grid

# Taps and row ends out of the SE keep-out until the tree step
# Its rows stay whole, so that the grid rails them, but tapcell fills them like any other row, and placement
# checks fail on cells inside a hard blockage. The taps are taken out here and written down in a property of
# the block, and flow/pre_cts.tcl puts them back where they were when it lifts the keep-out. (Close2 left them
# out: 968 cells at the east edge were then up to 36.2 um from a tap, against 30.)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$core xMax] || [$box yMin] != [$core yMin]} {
        continue
    }
    set taps {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
            continue
        }
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            error "pdn: [$inst getName] ([[$inst getMaster] getName]) lies in the SE keep-out"
        }
        lappend taps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    odb::dbStringProperty_create $block ssca_keepout_taps $taps
    puts "pdn: [llength $taps] taps and row ends taken out of the SE keep-out until the tree step"
}

# Supply connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, with its M8 and M9 straps as the block's supply pins
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M8 M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {21.6} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {16.2} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {16.2} -offset {2.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The stock V6 arrays stand 34 nm apart against a 45 nm spacing rule, so the cuts are spread.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}

# The stock V8 arrays break the GDS wire checks, so the cuts are spread.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# SRAM grids: M5 straps across the macros' M4 supply rails, and M7 straps down to the core's M6
# At the workload the register files draw about 6 mW each, and with the core's M7 alone (21.6 um pitch) their
# current ran up to 11 um along the thin M6 straps: 18.7 mV of drop in the south row (run close2). M7 pairs every
# 5.4 um over each macro take it up to M8 within 2.7 um.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_stripe -grid {sram} -layer {M7} -width {0.544} -spacing {0.544} -pitch {5.4} -offset {1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
add_pdn_connect -grid {sram} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {sram} -layers {M7 M8}
