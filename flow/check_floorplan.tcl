# Usage: openroad -no_init -exit flow/check_floorplan.tcl, with TIMD_PLACED and
# TIMD_FLOORPLAN naming the placed and the floorplan databases.
source flow/setup.tcl

set misses 0
proc miss {message} {
    incr ::misses
    puts "MISS $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# OUTLINE
# The L is the box less its northeast corner: 40% of the width and 50% of the height,
# each rounded to the site or row grid.
read_db [env_or_default TIMD_PLACED $build_dir/detail_place.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_x0 [expr {$width - round(0.4 * $width / 54.0) * 54}]
set notch_y0 [expr {$height - round(0.5 * $height / 270.0) * 270}]
set l_area [expr {([um $width] * [um $height]) - [um [expr {$width - $notch_x0}]] * [um [expr {$height - $notch_y0}]]}]
set ratio [expr {double($width) / $height}]
if {abs($ratio - 1.4) > 0.005} {
    miss "box is [format %.2f [um $width]] x [format %.2f [um $height]] um, ratio [format %.3f $ratio] against 1.4"
} else {
    pass "box [format %.2f [um $width]] x [format %.2f [um $height]] um, notch from ([format %.3f [um $notch_x0]], [format %.3f [um $notch_y0]])"
}

# UTILIZATION
# Cells and macros over the L: at the start from the floorplan's synthesized netlist, which
# must stay within the plan's 52%, and as placed, reported.
proc cell_area {block} {
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [env_or_default TIMD_FLOORPLAN $build_dir/floorplan.odb]
lassign [cell_area [[$floorplan_db getChip] getBlock]] cells macros
set start [expr {100.0 * ($cells + $macros) / $l_area}]
if {$start > 52.5} {
    miss "starting utilization [format %.1f $start]% over the L exceeds 52%: the outline must grow"
} else {
    pass "starting utilization [format %.1f $start]% over the L ([format %.0f $cells] um2 cells, [format %.0f $macros] um2 macros, L [format %.0f $l_area] um2)"
}
lassign [cell_area $block] cells macros
pass "placed utilization [format %.1f [expr {100.0 * ($cells + $macros) / $l_area}]]% over the L ([format %.0f $cells] um2 cells)"

# NOTCH
set notch [list $notch_x0 $notch_y0 $width $height]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        set blocked 1
    }
}
if {!$blocked} {
    miss "no hard placement blockage covers the notch"
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set routing_layers [$layer getName] 0
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set routing_layers [[$box getTechLayer] getName] 1
    }
}
dict for {layer covered} $routing_layers {
    if {!$covered} {
        miss "no obstruction covers the notch on $layer"
    }
}
set intruders 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        miss "row [$row getName] reaches into the notch"
        incr intruders
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} {
        miss "[$inst getName] lies in the notch"
        incr intruders
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape {*}$notch]} {
                miss "[$net getName] has a [[$shape getTechLayer] getName] strap in the notch"
                incr intruders
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                miss "pin [$bterm getName] lies on the notch"
                incr intruders
            }
        }
    }
}
if {!$intruders} {
    pass "notch holds no row, cell, pin or strap"
}

# MACROS
# R0 and MY only, flush with the north edge, every pin edge facing a channel of 8 um or
# more, and like columns abutting back to back.
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        miss "[$inst getName] is [$inst getOrient]"
    }
    dict lappend columns [$box xMin] $inst
}
set edges {}
dict for {x insts} $columns {
    set box [[lindex $insts 0] getBBox]
    set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
    if {[$core yMax] - $top > 50} {
        miss "column at [format %.3f [um $x]] um stands [format %.3f [um [expr {[$core yMax] - $top}]]] um below the north edge"
    }
    lappend edges [list [$box xMin] [$box xMax] [[lindex $insts 0] getOrient] [[lindex $insts 0] getName]]
}
set edges [lsort -integer -index 0 $edges]
set count [llength $edges]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $edges $index] x0 x1 orient name
    set west [expr {$index == 0 ? [$core xMin] : [lindex $edges [expr {$index - 1}] 1]}]
    set east [expr {$index == $count - 1 ? $notch_x0 : [lindex [lindex $edges [expr {$index + 1}]] 0]}]
    set gaps [list [expr {$x0 - $west}] [expr {$east - $x1}]]
    set pin_gap [lindex $gaps [expr {$orient eq "R0" ? 0 : 1}]]
    if {$index == 0 && $orient eq "R0" || $pin_gap < 8 * $dbu} {
        miss "$name ($orient) faces a channel of [format %.3f [um $pin_gap]] um"
    }
    foreach gap $gaps {
        if {$gap > 0 && $gap < 8 * $dbu} {
            miss "$name has a gap of [format %.3f [um $gap]] um, neither abutting nor a channel"
        }
    }
}
pass "[dict size $columns] macro columns checked for orientation and channels"

# PINS
set macro_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [$die yMax]}}]]
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + 100} {
        set edge west
    } elseif {$x >= [$die xMax] - 100} {
        set edge east
    } elseif {$y <= [$die yMin] + 100} {
        set edge south
    } else {
        set edge north
    }
    switch -glob -- $name {
        clk - rst_n - desc_* { set rule [expr {$edge eq "west" && $y < $macro_bottom}] }
        recon_* { set rule [expr {$edge eq "south" && $x < $notch_x0}] }
        pred_* { set rule [expr {$edge eq "south" && $x >= $notch_x0}] }
        lb_* { set rule [expr {$edge eq "north" && $x < $notch_x0}] }
        scan_* { set rule [expr {$edge eq "east" && $y < $notch_y0}] }
        default { set rule 0 }
    }
    foreach layer [$bterm getBPins] {
        foreach pin_box [$layer getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {
                miss "pin $name is on [[$pin_box getTechLayer] getName]"
            }
        }
    }
    if {!$rule} {
        miss "pin $name is on the $edge edge at ([format %.2f [um $x]], [format %.2f [um $y]])"
        incr pin_misses
    }
}
if {!$pin_misses} {
    pass "[llength [$block getBTerms]] pins on their edges"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i], through
# whatever buffers and inverters repair has put on the way.
proc next_stage {net} {
    set found {}
    set inversions 0
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUFx|HB[0-9]x|INVx)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    return $found
}

set in_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set inversions 0
    set end ""
    while {1} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            miss "chain $chain has [llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $in_chain [$target getName]]} {
            miss "[$target getName] is in chains [dict get $in_chain [$target getName]] and $chain"
            break
        }
        dict set in_chain [$target getName] $chain
        incr length
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        miss "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
    }
    puts "     chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "non-inverting"}]"
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
        if {![dict exists $in_chain [$inst getName]]} {
            miss "[$inst getName] is in no chain"
        }
    } elseif {[string match DFF* $master] && [dict exists $in_chain [$inst getName]]} {
        miss "[$inst getName] ($master) is in a chain"
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    miss "chain lengths run from $shortest to $longest"
} else {
    pass "16 chains of $shortest to $longest flops cover [dict size $in_chain] of $flops scan flops"
}

# ROUTING LAYERS
if {$max_signal_layer ne "M7"} {
    miss "the flow routes signals up to $max_signal_layer"
} else {
    pass "signals on M1 to $max_signal_layer"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: clean"
