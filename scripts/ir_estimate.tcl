# Static drop estimate on a placed or routed database, for judging a grid before routing
# Macro power comes from the workload's figures (IR_MACRO_MW, mW per master), and the rest of the power
# (IR_CELL_MW) is spread over the standard cells by area. The M9 straps feed the net along their length.

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name [expr {[info exists ::env(IR_NET)] ? $::env(IR_NET) : "VDD"}]

# Sheet and via resistance, ohms
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

proc draws_power {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match FILLER* [$inst getName]] && ![string match TAPCELL* [$master getName]]
        && ![string match DECAP* [$master getName]]}
}

set cell_area 0
foreach inst [$block getInsts] {
    if {[draws_power $inst]} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
if {$cell_area == 0} {
    error "ir_estimate: no standard cell in $::env(IR_ODB)"
}

set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![dict exists $macro_mw [$master getName]]} {
            error "ir_estimate: no power given for [$master getName]"
        }
        set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    } elseif {[draws_power $inst]} {
        set watts [expr {$::env(IR_CELL_MW) * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

analyze_power_grid -net $net_name -source_type FULL -voltage_file $::env(IR_VOLTAGES)
