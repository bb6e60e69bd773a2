# NETS ROUTED ROUND A DETOUR
# The global router, clearing its overflow, took a few clock leaf nets far round (327 um
# of guide for sinks 65 um apart on p4), and the detailed router follows the guides: 805 ps
# of slew at SS at the far sinks. Nets of the scan enable tree fare the same in u_fetch
# (scan_en_net_939 on p5_eco: 234 um of guide for pins 50 um apart). Run p6 split such
# leaves: their far sinks got a buffer of their own on the leaf buffer's input net. The
# incremental global route then took that net, a tree trunk with double spacing, round
# the same congestion: 223 guides from y = 2 um to 108 um for pins within 10 um of y = 94,
# 10.1 kOhm of wire, 0.577 ns of slew at the new buffer and 175.7 ps of hold missed at FF
# on its registers (runs/pass5.rst). The router asks for the detour, not the pins, so such
# a net now keeps its pins and is given guides of its own: a comb on M4 to M6 over its
# pins, as the global router lays a net that has room, with a stack from M1 at each pin.
# A guide is a run of gcells; its length less its width counts the wire along it.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    return $length
}

# The centre of each pin of a net, as {x y}, its driver first.
proc net_pin_points {net} {
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
            set driver [list $point]
        } else {
            lappend sinks $point
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $point]
        } else {
            lappend sinks $point
        }
    }
    return [concat $driver $sinks]
}

# A clock net that drives a register's or clock gate's clock pin (CLK), and a scan enable
# net, is detoured when its guides run at least twice its pins' half perimeter plus 10 um,
# and 60 um in all (20 nets on run p6's routed layout). Tree trunks, whose loads are all
# tree buffers, keep the global router's route: on run p8_eco the comb of the trunk
# clknet_0 of g_bank[1].u_ref_shift's reference clock, which carries the tree's double
# spacing, crossed g_bank[0].u_ref_shift where the global router had found no room, and
# 90 of the ECO route's 174 violations were on it. A trunk's slew is not at a register.
proc drives_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}
proc find_detoured_nets {block} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            if {![drives_clock_pin $net]} continue
        } elseif {![string match scan_en_net_* [$net getName]]} continue
        set points [net_pin_points $net]
        if {[llength $points] < 2} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set length [guide_length $net]
        if {$length < 60 * $dbu || $length < 2 * ($hpwl + 10 * $dbu)} continue
        puts [format "detour: net %s, %.1f um of guide for %.1f um of pins, %d pins" \
            [string map {\\ ""} [$net getName]] [expr {double($length) / $dbu}] \
            [expr {double($hpwl) / $dbu}] [llength $points]]
        lappend found $net
    }
    return $found
}

# Index of the gcell that holds a coordinate, in the sorted list of the grid's lines.
proc gcell_index {lines value} {
    return [expr {max(0, [lsearch -sorted -integer -bisect $lines $value])}]
}
# The box of gcells from column c0 to c1 and row r0 to r1.
proc gcell_box {grid_x grid_y die c0 r0 c1 r1} {
    set x_end [expr {$c1 + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$c1 + 1}]] : [$die xMax]}]
    set y_end [expr {$r1 + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$r1 + 1}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $grid_x $c0] [lindex $grid_y $r0] $x_end $y_end]
}
# The same box widened by a gcell on each side across a run along x (horizontal) or along
# y, and held inside the grid.
proc gcell_run {grid_x grid_y die c0 r0 c1 r1 horizontal} {
    if {$horizontal} {
        set r0 [expr {max(0, $r0 - 1)}]
        set r1 [expr {min([llength $grid_y] - 1, $r1 + 1)}]
    } else {
        set c0 [expr {max(0, $c0 - 1)}]
        set c1 [expr {min([llength $grid_x] - 1, $c1 + 1)}]
    }
    return [gcell_box $grid_x $grid_y $die $c0 $r0 $c1 $r1]
}

# The net loses its wire and guides and gets a comb: a trunk on the driver's row (M4,
# horizontal) or column (M5, vertical), whichever makes the shorter comb, a tooth on the
# other layer to each pin, and guides on M1 to M5 in each pin's gcell. It returns the
# number of guides made, 0 where the net keeps its own.
proc comb_guides {block net} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    set layers {}
    foreach name {M1 M2 M3 M4 M5} {
        lappend layers [$tech findLayer $name]
    }
    lassign [lrange $layers 3 4] m4 m5
    if {[$m4 getDirection] ne "HORIZONTAL" || [$m5 getDirection] ne "VERTICAL"} {
        error "comb guides expect M4 horizontal and M5 vertical"
    }
    set cells {}
    foreach point [net_pin_points $net] {
        lappend cells [list [gcell_index $grid_x [lindex $point 0]] [gcell_index $grid_y [lindex $point 1]]]
    }
    lassign [lindex $cells 0] dc dr
    set cols [lsort -integer -unique [lmap cell $cells {lindex $cell 0}]]
    set rows [lsort -integer -unique [lmap cell $cells {lindex $cell 1}]]
    # A horizontal trunk spans the columns, and a tooth runs from the trunk's row to each
    # pin's row: gcells along the trunk plus those along the teeth, and the other way round.
    set teeth_h 0
    set teeth_v 0
    foreach cell [lsort -unique $cells] {
        lassign $cell c r
        incr teeth_h [expr {abs($r - $dr)}]
        incr teeth_v [expr {abs($c - $dc)}]
    }
    set span_h [expr {[lindex $cols end] - [lindex $cols 0] + $teeth_h}]
    set span_v [expr {[lindex $rows end] - [lindex $rows 0] + $teeth_v}]
    set horizontal [expr {$span_h <= $span_v}]
    # A comb no shorter than three quarters of the present guides gains little: a net of
    # many pins spread wide (scan_en_net_1236 on p6: 569 um of comb for 508 um of guide)
    # keeps its route.
    set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    if {min($span_h, $span_v) * $pitch >= 0.75 * [guide_length $net]} {
        return 0
    }

    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    # Trunk and teeth are three gcells wide: on run p7_eco, combs one gcell wide left the
    # router no room where three of them crossed u_ref_shift (25 shorts at x = 187 to
    # 203 um, y = 63 um). A horizontal trunk may also take M6, which the teeth on M5 reach.
    set m6 [$tech findLayer M6]
    set count 0
    if {$horizontal} {
        set box [gcell_run $grid_x $grid_y $die [lindex $cols 0] $dr [lindex $cols end] $dr 1]
        odb::dbGuide_create $net $m4 $m4 $box 0
        odb::dbGuide_create $net $m6 $m6 $box 0
        incr count 2
    } else {
        set box [gcell_run $grid_x $grid_y $die $dc [lindex $rows 0] $dc [lindex $rows end] 0]
        odb::dbGuide_create $net $m5 $m5 $box 0
        incr count
    }
    foreach cell [lsort -unique $cells] {
        lassign $cell c r
        if {$horizontal && $r != $dr} {
            odb::dbGuide_create $net $m5 $m5 [gcell_run $grid_x $grid_y $die $c [expr {min($r, $dr)}] $c [expr {max($r, $dr)}] 0] 0
            incr count
        } elseif {!$horizontal && $c != $dc} {
            odb::dbGuide_create $net $m4 $m4 [gcell_run $grid_x $grid_y $die [expr {min($c, $dc)}] $r [expr {max($c, $dc)}] $r 1] 0
            incr count
        }
        set box [gcell_box $grid_x $grid_y $die $c $r $c $r]
        foreach layer $layers via [concat [lrange $layers 1 end] [list $m5]] {
            odb::dbGuide_create $net $layer $via $box 0
            incr count
        }
    }
    return $count
}
