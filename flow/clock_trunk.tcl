# The core_clk tree, from the root buffer at the SE pin to the register leaves

namespace eval ssca_clock {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable core [$block getCoreArea]
    variable site [[lindex [$block getRows] 0] getSite]

    # Macro outlines grown by the 1 um halo
    variable macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
        }
    }

    # Places a buffer near x y (dbu), off the macros and on the site grid, and returns the net it drives.
    proc buffer {name cell x y input} {
        variable block
        variable core
        variable site
        variable macro_boxes
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "clock_trunk: no cell $cell"
        }
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                continue
            }
            set moves [list \
                [list [expr {$x - $x0}] [expr {$x0 - [$master getWidth]}] $y] \
                [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x [expr {$y0 - [$master getHeight]}]] \
                [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]

        set inst [odb::dbInst_create $block $master clkbuf_$name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType TIMING
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        return $net
    }

    # Sinks are {x y iterm} in dbu.
    proc sinks {iterms} {
        set sinks {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $x $y $iterm]
        }
        return $sinks
    }

    proc centroid {sinks} {
        set x 0
        set y 0
        foreach sink $sinks {
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    }

    proc span {sinks} {
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }

    # Splits a group into halves of equal count, across x or y, whichever gives the smaller halves.
    proc bisect {sinks} {
        set half [expr {[llength $sinks] / 2}]
        set best ""
        foreach axis {0 1} {
            set sorted [lsort -integer -index $axis $sinks]
            set low [lrange $sorted 0 [expr {$half - 1}]]
            set high [lrange $sorted $half end]
            set size [expr {[span $low] + [span $high]}]
            if {$best eq "" || $size < $best} {
                set best $size
                set halves [list $low $high]
            }
        }
        return $halves
    }

    # Splits a group at the widest gap between its sinks, across x or y.
    proc divide {sinks} {
        set best -1
        foreach axis {0 1} {
            set sorted [lsort -integer -index $axis $sinks]
            for {set index 1} {$index < [llength $sorted]} {incr index} {
                set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
                if {$gap > $best} {
                    set best $gap
                    set halves [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
                }
            }
        }
        return $halves
    }

    # Bisects until every group holds at most limit sinks, then divides groups that span more than reach
    # (dbu, half perimeter) at their widest gap.
    proc clusters {sinks limit {reach ""}} {
        if {[llength $sinks] > $limit} {
            set halves [bisect $sinks]
        } elseif {$reach ne "" && [llength $sinks] > 1 && [span $sinks] > $reach} {
            set halves [divide $sinks]
        } else {
            return [list $sinks]
        }
        set groups {}
        foreach half $halves {
            lappend groups {*}[clusters $half $limit $reach]
        }
        return $groups
    }

    # Leaf buffers of at most 40 clock pins each within 30 um (half perimeter), at their centroids. Without
    # the reach, one leaf of the records' clock gate in run close took 40 registers from both sides of an SRAM
    # and reached them with 104 ps of slew, 364 ps after the clock pin, 26 ps after any other register.
    proc leaves {name sinks input} {
        variable dbu
        set index 0
        foreach cluster [clusters $sinks 40 [expr {30 * $dbu}]] {
            lassign [centroid $cluster] x y
            set net [buffer ${name}_leaf_$index BUFx12f_ASAP7_75t_SL $x $y $input]
            foreach sink $cluster {
                [lindex $sink 2] connect $net
            }
            incr index
        }
    }

    proc nearest {entries x y} {
        set ranked [lmap entry $entries {
            list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]
        }]
        return [lindex [lsort -integer -index 0 $ranked] 0 1]
    }
}

# Loads of core_clk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet core_clk]
set registers {}
set gates {}
set macro_pins {}
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $iterm
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        error "clock_trunk: core_clk reaches [$iterm getName], which is not a clock pin"
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}
if {![llength $registers] || ![llength $macro_pins] || ![llength $gates]} {
    error "clock_trunk: core_clk drives [llength $registers] registers, [llength $gates] gates and\
        [llength $macro_pins] SRAM clock pins"
}
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
set registers [ssca_clock::sinks $registers]

# Root and trunk
# Every buffer of this tree is SLVT. LVT buffers added about 40 ps at SS in trial builds, which put the
# insertion over the 350 ps limit. A repeater goes in every 110 um or less of trunk, since shorter spans cost more in
# buffer delay than they save in wire delay at the slow corner.
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set net [ssca_clock::buffer core_root BUFx24_ASAP7_75t_SL $root_x $root_y $port_net]
set upper_nets [list $net]

lassign [ssca_clock::centroid $registers] tap_x tap_y
set trunk_length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set segments [expr {int(ceil($trunk_length / (110.0 * $dbu)))}]
for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$root_x + ($tap_x - $root_x) * $index / $segments}]
    set y [expr {$root_y + ($tap_y - $root_y) * $index / $segments}]
    set net [ssca_clock::buffer core_trunk_$index BUFx24_ASAP7_75t_SL $x $y $net]
    lappend upper_nets $net
}
set tap_net [ssca_clock::buffer core_tap BUFx24_ASAP7_75t_SL $tap_x $tap_y $net]
# The clock gates get a tap of their own beside the main one, since their long branches on the trunk
# would slow every other register.
set gate_tap_net [ssca_clock::buffer core_gate_tap BUFx16f_ASAP7_75t_SL $tap_x [expr {$tap_y + 2 * $dbu}] $net]
lappend upper_nets $tap_net $gate_tap_net

# Quadrants, regions and twigs split the registers by count, so that buffers of one level carry nearly the
# same load. The tap drives the four quadrant buffers, each about 100 um away, itself: run close had a level of
# halves between them, whose buffer cost 25 ps of insertion for 4 ps of wire saved.
set quadrant_nets {}
set register_regions {}
set side 0
foreach half [ssca_clock::bisect $registers] {
    set quadrant 0
    foreach quarter [ssca_clock::bisect $half] {
        lassign [ssca_clock::centroid $quarter] x y
        set name core_quadrant_${side}_$quadrant
        set quadrant_net [ssca_clock::buffer $name BUFx16f_ASAP7_75t_SL $x $y $tap_net]
        lappend upper_nets $quadrant_net
        lappend quadrant_nets [list $x $y $quadrant_net]
        set region 0
        foreach eighth [ssca_clock::bisect $quarter] {
            foreach sixteenth [ssca_clock::bisect $eighth] {
                lassign [ssca_clock::centroid $sixteenth] x y
                set region_name ${name}_region_$region
                set region_net [ssca_clock::buffer $region_name BUFx16f_ASAP7_75t_SL $x $y $quadrant_net]
                lappend upper_nets $region_net
                lappend register_regions [list $x $y $region_net]
                set twig 0
                foreach twig_half [ssca_clock::bisect $sixteenth] {
                    foreach twig_sinks [ssca_clock::bisect $twig_half] {
                        lassign [ssca_clock::centroid $twig_sinks] x y
                        set twig_name ${region_name}_twig_$twig
                        set twig_net [ssca_clock::buffer $twig_name BUFx12f_ASAP7_75t_SL $x $y $region_net]
                        ssca_clock::leaves $twig_name $twig_sinks $twig_net
                        incr twig
                    }
                }
                incr region
            }
        }
        incr quadrant
    }
    incr side
}

# SRAM clock pins
# Pins that face each other across a pin channel share a buffer in the channel, hung on the nearest region net.
# With placement parasitics the SRAMs then take the clock about 12 ps after the mean register, and the routed
# wires bring them about 24 ps earlier, so that they end up a little ahead of the registers. Hung on the
# quadrant nets, as up to run r11, they reached the routed block 84 ps before the latest register, over the
# 80 ps limit.
set pin_groups {}
foreach iterm $macro_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    set joined 0
    for {set index 0} {$index < [llength $pin_groups]} {incr index} {
        lassign [lindex $pin_groups $index] group_x group_y pins
        if {abs($group_x - $x) + abs($group_y - $pin_y) < 10 * $dbu} {
            lset pin_groups $index [list [expr {($group_x + $x) / 2}] $group_y [linsert $pins end $iterm]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend pin_groups [list $x $pin_y [list $iterm]]
    }
}
set index 0
foreach group $pin_groups {
    lassign $group x y pins
    # Each SRAM clock pin is about 25 fF. With BUFx12f on four register-file pins, run base's placement gave
    # 81 ps of slew, over the 60 ps that sign-off allows at TT.
    set cell [expr {[llength $pins] > 2 ? "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
    # A small buffer ahead of it keeps the region net's load light.
    set delay_net [ssca_clock::buffer core_macro_delay_$index BUFx4f_ASAP7_75t_SL $x $y \
        [ssca_clock::nearest $register_regions $x $y]]
    set net [ssca_clock::buffer core_macro_$index $cell $x $y $delay_net]
    foreach iterm $pins {
        $iterm connect $net
    }
    incr index
}

# Gated trees
# ICGx1 is weak, so a buffer beside each gate drives region buffers of at most 256 registers within 100 um.
# Without the reach, a region of the records took registers from both macro rows, more than 100 um
# apart. A gate whose registers need more than four regions (the records) drives the leaves straight from
# them. A compact one (the estimator) gets twigs as well, or its registers would take the clock 35 ps ahead
# of the others.
foreach iterm $gates {
    $iterm connect $gate_tap_net
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_registers {}
    foreach load [$gated_net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        if {[[$load getMTerm] getName] ne "CLK"} {
            error "clock_trunk: [$gate getName] reaches [$load getName], which is not a clock pin"
        }
        lappend gated_registers $load
    }
    foreach load $gated_registers {
        $load disconnect
    }

    set name [string map {/ _} [$gate getName]]
    lassign [$gate getLocation] root_x root_y
    set gate_root_net [ssca_clock::buffer ${name}_root BUFx24_ASAP7_75t_SL $root_x $root_y $gated_net]
    lappend upper_nets $gate_root_net
    set groups {}
    set strays {}
    foreach group [ssca_clock::clusters [ssca_clock::sinks $gated_registers] 256 [expr {100 * $dbu}]] {
        if {[llength $group] > 40} {
            lappend groups $group
        } else {
            lappend strays $group
        }
    }
    if {![llength $groups]} {
        set groups $strays
        set strays {}
    }
    set region 0
    set region_nets {}
    foreach group $groups {
        lassign [ssca_clock::centroid $group] x y
        set region_name ${name}_region_$region

        # Feed of a distant region
        # A region more than 100 um from its gate gets a net of its own, with BUFx16f repeaters at most 100 um
        # apart. On a long net shared with near regions its buffer takes the clock late and on a slow edge.
        # The trunk's BUFx24 every 110 um does worse here, because the longer star on the gate's root net
        # draws a repair buffer in the tree step.
        set feed_net $gate_root_net
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set spans [expr {int(ceil($distance / (100.0 * $dbu)))}]
        for {set index 1} {$index < $spans} {incr index} {
            set feed_x [expr {$root_x + ($x - $root_x) * $index / $spans}]
            set feed_y [expr {$root_y + ($y - $root_y) * $index / $spans}]
            set feed_net [ssca_clock::buffer ${region_name}_feed_$index BUFx16f_ASAP7_75t_SL $feed_x $feed_y $feed_net]
            lappend upper_nets $feed_net
        }

        set region_net [ssca_clock::buffer $region_name BUFx16f_ASAP7_75t_SL $x $y $feed_net]
        lappend region_nets [list $x $y $region_net]
        if {[llength $groups] > 4} {
            ssca_clock::leaves $region_name $group $region_net
        } else {
            set twig 0
            foreach twig_half [ssca_clock::bisect $group] {
                foreach twig_sinks [ssca_clock::bisect $twig_half] {
                    lassign [ssca_clock::centroid $twig_sinks] x y
                    set twig_name ${region_name}_twig_$twig
                    set twig_net [ssca_clock::buffer $twig_name BUFx12f_ASAP7_75t_SL $x $y $region_net]
                    ssca_clock::leaves $twig_name $twig_sinks $twig_net
                    incr twig
                }
            }
        }
        incr region
    }
    # A group too small for a second leaf becomes one more leaf of the nearest region, since a region buffer
    # of its own, nearly unloaded, would clock it 30 ps ahead of the rest.
    set index 0
    foreach group $strays {
        lassign [ssca_clock::centroid $group] x y
        ssca_clock::leaves ${name}_stray_$index $group [ssca_clock::nearest $region_nets $x $y]
        incr index
    }
    puts "clock_trunk: [$gate getName] drives [llength $gated_registers] registers through $region region buffers"
}

# Trunk and upper nets at double spacing, for less coupling and crosstalk on the long upper nets
# They keep the default width. ASAP7 forbids M4 to M7 widths at even multiples of the minimum and vias narrower
# than the wire, and run close's double-width rule left 243 Rect Only markers in routing and 153 in the rule deck.
create_ndr -name ssca_clock_trunk -spacing {*2}
foreach net $upper_nets {
    assign_ndr -ndr ssca_clock_trunk -net [$net getName]
}

puts [format "clock_trunk: tap at (%.1f, %.1f) um, %d trunk repeaters, %d registers, %d SRAM clock pins on %d buffers" \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [expr {$segments - 1}] [llength $registers] \
    [llength $macro_pins] [llength $pin_groups]]
