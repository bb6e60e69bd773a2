source flow/setup.tcl
load_stage fill
set ::clock_tree_built 1
read_constraints $func_sdc
setup_parasitics

# SETUP BY VT SWAP ON EXTRACTED WIRES
# The three flavors of a cell share one layout, so a swap changes no wire and the
# extraction of the fill stage stays valid. The resizer crashes (signal 11) on parasitics
# read from SPEF, so the swaps are chosen here by the timer alone: every cell on a path
# that misses setup at SS by less than the margin goes to SLVT, round by round, while the
# share of SLVT cells stays under the cap. Clock-tree cells and hold cells keep their
# flavor, since a faster clock branch or hold cell moves skew and hold.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/fill.spef
}
set margin_ps [env_or_default TIMD_ECO_SETUP_MARGIN 5]
set slvt_cap [env_or_default TIMD_ECO_SLVT_CAP 0.22]
set max_rounds 8

set block [ord::get_db_block]
proc core_cell_count {block} {
    set counts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
        }
    }
    return $counts
}
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

set counts [core_cell_count $block]
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt [dict get $counts SL]
set slvt_max [expr {int($slvt_cap * $total)}]
puts [format "eco_vt: %d cells, %d SLVT before, cap %d" $total $slvt $slvt_max]
puts [format "eco_vt: before: setup %.1f ps, hold %.1f ps (worst corner)" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max $margin_ps]
    if {[llength $ends] == 0} break
    set picked {}
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set sta_inst [$pin instance]
            if {$sta_inst eq "NULL"} continue
            # The timer's names lack the escapes of the database's (g_bank\[1\]), so
            # the instance is taken from the timer's object, not found by name.
            set inst [sta::sta_to_db_inst $sta_inst]
            if {$inst eq "NULL"} continue
            set name [$inst getName]
            if {[dict exists $picked $name]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} continue
            if {[string match HB* $base] || [on_clock_net $inst]} continue
            if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} continue
            dict set picked $name ${base}_ASAP7_75t_SL
        }
    }
    set room [expr {$slvt_max - $slvt}]
    set round_swaps 0
    dict for {name cell} $picked {
        if {$round_swaps >= $room} break
        replace_cell $name $cell
        incr round_swaps
    }
    incr slvt $round_swaps
    incr swapped $round_swaps
    puts [format "eco_vt: round %d: %d endpoints under %s ps, %d cells to SLVT; setup %.1f ps, TNS %.1f ps" \
        $round [llength $ends] $margin_ps $round_swaps \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    if {$round_swaps == 0} break
}
puts [format "eco_vt: %d cells swapped to SLVT; after: setup %.1f ps, hold %.1f ps (worst corner)" $swapped \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_share
report_stage_timing eco_vt

# CLOCK LEAVES ROUTED ROUND A DETOUR
# The global router, clearing its overflow, took a few clock leaf nets far round (327 um
# of guide for sinks 65 um apart on p4), and the detailed router follows the guides: 805 ps
# of slew at SS at the far sinks. Nets of the scan enable tree fare the same in u_fetch
# (scan_en_net_939 on p5_eco: 234 um of guide for pins 50 um apart, 0.589 ns of slew at
# the four clock gates 45 um from its buffer), and are split the same way. Routing such a net again with the same pins gives the
# same route, so its sinks more than 25 um from the leaf buffer get a buffer of their own,
# fed from the leaf buffer's input, and all three nets are routed again. This is done
# here, after the swaps: in the ECO session the edits left the estimates of every other
# net empty after the incremental route, and before the session's first estimate they
# could not come later (EST-0104). The three nets lose their wires, and the ECO stage
# routes them along their new guides.
# A guide is a run of gcells; its length less its width counts the wire along it.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    return $length
}
# A leaf to split is a list of its net and the sinks that leave it.
proc find_detoured_leaves {block} {
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [$block getNets] {
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {!$clock && ![string match scan_en_net_* [$net getName]]} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} continue
        set master [$driver getMaster]
        if {![regexp {^BUF} [$master getName]]} continue
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL" || ($clock && [$input getSigType] ne "CLOCK")} continue
        set xs {}
        set ys {}
        foreach iterm [concat [list [$driver findITerm Y]] $sinks] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set length [guide_length $net]
        if {$length < 100 * $dbu || $length < 2.5 * ($hpwl + 10 * $dbu)} continue
        lassign [$driver getLocation] dx dy
        set far {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > 25 * $dbu} {
                lappend far $iterm
            }
        }
        set name [string map {\\ ""} [$net getName]]
        if {[llength $far] == 0} {
            puts [format "eco_vt: net %s has %.1f um of guide for %.1f um of pins and no far sink" \
                $name [expr {double($length) / $dbu}] [expr {double($hpwl) / $dbu}]]
            continue
        }
        puts [format "eco_vt: net %s, %.1f um of guide for %.1f um of pins: %d far sinks" \
            $name [expr {double($length) / $dbu}] [expr {double($hpwl) / $dbu}] [llength $far]]
        lappend leaves [list $net $far]
    }
    return $leaves
}
proc split_leaves {block leaves} {
    set count 0
    foreach leaf $leaves {
        lassign $leaf net far
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [$driver getMaster]
        set input [[$driver findITerm A] getNet]
        set fx 0
        set fy 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr fx $x
            incr fy $y
        }
        incr count
        set kind [expr {[$net getSigType] eq "CLOCK" ? "clk" : "se"}]
        set buffer [odb::dbInst_create $block $master eco_${kind}buf_$count]
        set far_net [odb::dbNet_create $block eco_${kind}net_$count]
        $far_net setSigType [$net getSigType]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        foreach changed [list $net $far_net $input] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $far_net
        $buffer setLocation [expr {$fx / [llength $far]}] [expr {$fy / [llength $far]}]
        $buffer setPlacementStatus PLACED
        puts [format "eco_vt: %d far sinks of %s to eco_%sbuf_%d" [llength $far] \
            [string map {\\ ""} [$net getName]] $kind $count]
    }
    return $count
}

# HOLD ON EXTRACTED WIRES
# Hold repaired on placement estimates missed the extracted skew: 119 u_ref_shift
# registers by 10 to 32 ps at FF on run p5_eco. Here the timer alone reads the fill
# stage's extraction, and each register input that misses hold at either corner gets a
# delay cell (HB) in front of it, round by round, up to three in a row, where its setup
# slack at SS can take three times the delay it needs. A new net carries no parasitics, so
# the timer reads it as a wire of no delay, which errs on the safe side for hold. The
# registers clocked by a leaf that is split below are left out: their clock moves.
set hold_margin_ps [env_or_default TIMD_ECO_HOLD_MARGIN 4]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc hold_cell_for {need_ps} {
    # Delays at FF with a light load, about 10, 18, 26 and 34 ps.
    set index [expr {min(3, max(0, int(ceil(($need_ps - 10.0) / 8.0))))}]
    return [lindex $::hold_cells $index]
}
proc insert_hold_cell {block iterm cell index} {
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
    set hold_net [odb::dbNet_create $block eco_holdnet_$index]
    $iterm disconnect
    $iterm connect $hold_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $hold_net
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set detoured [find_detoured_leaves $block]
set moving_clock {}
foreach leaf $detoured {
    if {[[lindex $leaf 0] getSigType] ne "CLOCK"} continue
    foreach iterm [[lindex $leaf 0] getITerms] {
        dict set moving_clock [[$iterm getInst] getName] 1
    }
}
puts [format "eco_vt: hold before: %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
set hold_added 0
set depth {}
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $hold_margin_ps]
    # The path ends go stale at the timer's next query, so their pins are read first.
    set misses {}
    foreach path_end $ends {
        lappend misses [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
    }
    set inserted 0
    set skipped 0
    set done {}
    foreach miss $misses {
        lassign $miss pin slack
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            incr skipped
            continue
        }
        set inst [$iterm getInst]
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $done $key]} continue
        dict set done $key 1
        if {[dict exists $moving_clock [$inst getName]]} {
            incr skipped
            continue
        }
        if {[dict exists $depth $key] && [dict get $depth $key] >= 3} {
            incr skipped
            continue
        }
        set need [expr {$hold_margin_ps - $slack}]
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < 3 * $need + 20} {
            incr skipped
            continue
        }
        incr hold_added
        insert_hold_cell $block $iterm [hold_cell_for $need] $hold_added
        dict incr depth $key
        incr inserted
    }
    puts [format "eco_vt: hold round %d: %d inputs under %s ps, %d delay cells, %d left" $round \
        [dict size $done] $hold_margin_ps $inserted $skipped]
    if {$inserted == 0} break
}
puts [format "eco_vt: %d delay cells; hold after: %.1f ps at SS, %.1f ps at FF, setup %.1f ps" \
    $hold_added [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -max]]

# TIE CELLS WITH WIDE NETS
# Synthesis left single tie cells driving up to 91 buffer inputs, one of them across
# 163 um (775 ps of slew at SS), and the resizer repairs no constant net. Such a net's
# loads are cut, in order of x, into groups of at most 12, and each group after the first
# gets a tie cell of its own at its centre.
set ::eco_moved {}
proc split_wide_ties {block} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                lassign [[$load getInst] getLocation] x y
                lappend loads [list $x $y $load]
            }
            if {[llength $loads] < 2} continue
            set xs [lmap load $loads {lindex $load 0}]
            set ys [lmap load $loads {lindex $load 1}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $loads] <= 24 && $span <= 20 * $dbu} continue
            set loads [lsort -integer -index 0 $loads]
            # The first group stays with the tie cell, which moves to that group's centre.
            set group [lrange $loads 0 11]
            set gx [tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]
            set gy [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]
            $inst setLocation [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
            lappend ::eco_moved [$inst getName]
            set groups 0
            for {set first 12} {$first < [llength $loads]} {incr first 12} {
                set group [lrange $loads $first [expr {$first + 11}]]
                incr count
                incr groups
                set tie [odb::dbInst_create $block [$inst getMaster] eco_tie_$count]
                set tie_net [odb::dbNet_create $block eco_tienet_$count]
                set gx 0
                set gy 0
                foreach load $group {
                    lassign $load x y load_iterm
                    $load_iterm disconnect
                    $load_iterm connect $tie_net
                    incr gx $x
                    incr gy $y
                }
                [$tie findITerm [[$iterm getMTerm] getName]] connect $tie_net
                $tie setLocation [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
                $tie setPlacementStatus PLACED
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts [format "eco_vt: tie net %s, %d loads over %.1f um: %d more tie cells" \
                [string map {\\ ""} [$net getName]] [llength $loads] [expr {double($span) / $dbu}] $groups]
        }
    }
    return $count
}

# The new cells are legalized with every other cell locked in place, so no wire moves.
# The fillers go first; the ECO stage places them again.
global_route -start_incremental
set split_leaves [split_leaves $block $detoured]
set new_ties [split_wide_ties $block]
if {$split_leaves + $new_ties + $hold_added > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* $name] && $name ni $::eco_moved} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# GUIDES OF LOCAL NETS
# The incremental global route gives no guide to a new net whose pins share a gcell (98 of
# the 259 delay cells' nets in the trial of this stage), and without them the global
# router holds no routes at all for the ECO stage (grt::have_routes is false) and the
# detailed router has nothing to follow. Such a net gets the guides that the global router
# gives a local net elsewhere: its gcells on M1 and M2.
proc guide_local_nets {block} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] > 0} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getBTerms]] > 0} {
            error "net [$net getName] has a port and no guide"
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set box [odb::new_Rect \
            [grid_floor $grid_x [tcl::mathfunc::min {*}$xs]] \
            [grid_floor $grid_y [tcl::mathfunc::min {*}$ys]] \
            [grid_ceil $grid_x [tcl::mathfunc::max {*}$xs]] \
            [grid_ceil $grid_y [tcl::mathfunc::max {*}$ys]]]
        odb::dbGuide_create $net $m1 $m2 $box 0
        odb::dbGuide_create $net $m2 $m2 $box 0
        incr count
    }
    return $count
}
proc grid_floor {lines value} {
    set found [lindex $lines 0]
    foreach line $lines {
        if {$line > $value} break
        set found $line
    }
    return $found
}
proc grid_ceil {lines value} {
    foreach line $lines {
        if {$line > $value} {
            return $line
        }
    }
    return [lindex $lines end]
}
set local_nets [guide_local_nets $block]
if {![grt::have_routes]} {
    error "the global router holds no routes after the incremental route"
}
puts "eco_vt: $local_nets local nets given guides"
puts "eco_vt: $split_leaves leaves split, $new_ties tie cells added, $hold_added delay cells"

write_db $build_dir/eco_vt.odb
