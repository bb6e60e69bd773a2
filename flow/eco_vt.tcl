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
            set name [get_full_name $sta_inst]
            if {[dict exists $picked $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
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
# of slew at SS at the far sinks. Routing such a net again with the same pins gives the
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
proc split_detoured_leaves {block} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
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
        if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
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
        set fx 0
        set fy 0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > 25 * $dbu} {
                lappend far $iterm
                incr fx $x
                incr fy $y
            }
        }
        set name [string map {\\ ""} [$net getName]]
        if {[llength $far] == 0} {
            puts [format "eco_vt: clock net %s has %.1f um of guide for %.1f um of pins and no far sink" \
                $name [expr {double($length) / $dbu}] [expr {double($hpwl) / $dbu}]]
            continue
        }
        incr count
        set buffer [odb::dbInst_create $block $master eco_clkbuf_$count]
        set far_net [odb::dbNet_create $block eco_clknet_$count]
        $far_net setSigType CLOCK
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
        puts [format "eco_vt: clock net %s, %.1f um of guide for %.1f um of pins: %d far sinks to eco_clkbuf_%d" \
            $name [expr {double($length) / $dbu}] [expr {double($hpwl) / $dbu}] [llength $far] $count]
    }
    return $count
}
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
set split_leaves [split_detoured_leaves $block]
set new_ties [split_wide_ties $block]
if {$split_leaves + $new_ties > 0} {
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
puts "eco_vt: $split_leaves clock leaves split, $new_ties tie cells added"

write_db $build_dir/eco_vt.odb
