source flow/setup.tcl
source flow/detour.tcl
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

# From here on the global router tracks each net whose pins change, and routes it again
# at the end of the stage.
global_route -start_incremental

# USEFUL SKEW AT CAPTURE REGISTERS
# After the swaps, the worst paths end at registers whose own paths have room: on run
# p6_eco the cand_addr copies of u_fetch missed setup by 73 to 76 ps at SS with 157 to
# 195 ps of setup slack on the paths that they launch and 105 ps of hold slack at their
# inputs, and the copies of u_best_two's result_cost2 missed by 60 to 74 ps with 118 to
# 334 ps and 31 to 67 ps. Such registers take their clock later, from a chain of buffers
# on their leaf: the capture edge moves by the chain's delay at SS, where setup is read,
# and by less at FF, where hold is read. The registers of one leaf that miss setup share
# a chain. It grows a buffer at a time while the worst setup slack at their inputs still
# gains 2 ps, the paths that they launch keep 5 ps of setup, and their data inputs keep
# the hold margin (a scan input that misses hold gets a delay cell below); a buffer that
# breaks one of those is taken out again. Registers on a port's path are left out, since
# the sign-off holds their clock to the tree's mean, and so are those on a leaf that the
# ECO stage routes again (their clock moves). The new nets carry no parasitics, so the
# timer reads them as wires of no delay.
set moving_clock {}
foreach net [find_detoured_nets $block] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        dict set moving_clock [[$iterm getInst] getName] 1
    }
}
set skew_margin_ps 5
set skew_hold_ps [env_or_default TIMD_ECO_HOLD_MARGIN 4]
set skew_buffer BUFx4f_ASAP7_75t_L
set skew_max_stages 6

# Slacks of a register in ps (the timer's unit here): setup at its data input, worst setup
# of the paths that it launches, hold at its data input.
proc reg_slacks {name} {
    set setup_in 1e6
    set hold_in 1e6
    set setup_out 1e6
    # The scan input's hold is left to the delay cells below, which cost it no setup.
    set pin [sta::find_pin $name/D]
    if {$pin ne "NULL" && $pin ne ""} {
        set setup_in [get_property $pin slack_max]
        set hold_in [get_property $pin slack_min]
    }
    if {![string is double -strict $setup_in]} { set setup_in 1e6 }
    if {![string is double -strict $hold_in]} { set hold_in 1e6 }
    foreach port {Q QN} {
        set pin [sta::find_pin $name/$port]
        if {$pin eq "NULL" || $pin eq ""} continue
        set s [get_property $pin slack_max]
        if {[string is double -strict $s]} { set setup_out [expr {min($setup_out, $s)}] }
    }
    return [list $setup_in $setup_out $hold_in]
}
# Registers on a port's path: those that an input other than scan_en reaches, and those
# that reach an output.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set names {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} {
            dict set names [get_full_name $inst] 1
        }
    }
    return $names
}
# The worst of the three constraints over a group: setup in, setup out and hold.
proc group_slacks {names} {
    set worst {1e6 1e6 1e6}
    foreach name $names {
        set worst [lmap w $worst s [reg_slacks $name] {expr {min($w, $s)}}]
    }
    return $worst
}

set skew_ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0]
# The path ends go stale at the timer's next query, so their registers are read first.
set skew_candidates {}
foreach path_end $skew_ends {
    set sta_inst [[$path_end pin] instance]
    if {$sta_inst eq "NULL"} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lappend skew_candidates [list [get_full_name $sta_inst] $inst]
}
set skew_ends [llength $skew_ends]
set skew_groups {}
set skew_seen {}
set skew_port_regs [port_registers]
puts "eco_vt: [dict size $skew_port_regs] registers on port paths"
foreach candidate $skew_candidates {
    lassign $candidate name inst
    if {[dict exists $skew_seen $name] || [dict exists $moving_clock [$inst getName]]} continue
    dict set skew_seen $name 1
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
    lassign [reg_slacks $name] setup_in setup_out hold_in
    # Room that a later clock can take: all of the launched paths' setup above 5 ps, and
    # about twice the hold slack above the margin (a buffer is about half as fast at FF).
    set room [expr {min($setup_out - $skew_margin_ps, 2 * ($hold_in - $skew_hold_ps))}]
    if {$room < 10} continue
    if {[dict exists $skew_port_regs $name]} continue
    # Registers of a leaf fall into a group with room for at least 40 ps and one with less.
    set key [list [$leaf getName] [expr {$room >= 40}]]
    dict lappend skew_groups $key [list $name $inst]
}
puts [format "eco_vt: useful skew: %d setup misses, %d groups" $skew_ends [dict size $skew_groups]]

set skew_count 0
set skew_regs 0
set skew_buffers 0
dict for {key members} $skew_groups {
    set leaf [$block findNet [lindex $key 0]]
    set names [lmap member $members {lindex $member 0}]
    set insts [lmap member $members {lindex $member 1}]
    set start [group_slacks $names]
    incr skew_count
    # The registers' clock pins go to the chain's net; the chain's head is fed by the leaf.
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set chain_net [odb::dbNet_create $block eco_skewnet_${skew_count}_0]
    $chain_net setSigType CLOCK
    foreach inst $insts {
        set clk [$inst findITerm CLK]
        $clk disconnect
        $clk connect $chain_net
    }
    set stages {}
    set head_net $chain_net
    set best $start
    for {set stage 1} {$stage <= $skew_max_stages} {incr stage} {
        if {$stage > 1} {
            # The next buffer goes in front of the last one.
            set last [lindex $stages end]
            [$last findITerm A] disconnect
            set head_net [odb::dbNet_create $block eco_skewnet_${skew_count}_$stage]
            $head_net setSigType CLOCK
            [$last findITerm A] connect $head_net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] \
            eco_skewbuf_${skew_count}_$stage]
        [$buffer findITerm Y] connect $head_net
        [$buffer findITerm A] connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set now [group_slacks $names]
        lassign $now setup_in setup_out hold_in
        if {$setup_in - [lindex $best 0] < 2 || $setup_out < $skew_margin_ps \
                || $hold_in < $skew_hold_ps} {
            # This buffer goes again.
            odb::dbInst_destroy $buffer
            if {$stage > 1} {
                odb::dbNet_destroy $head_net
                [[lindex $stages end] findITerm A] connect $leaf
            } else {
                # Not even one buffer gains: the registers go back to the leaf.
                foreach inst $insts {
                    set clk [$inst findITerm CLK]
                    $clk disconnect
                    $clk connect $leaf
                }
                odb::dbNet_destroy $chain_net
            }
            break
        }
        lappend stages $buffer
        set best $now
        if {$setup_in >= $skew_margin_ps} break
    }
    if {[llength $stages] > 0} {
        if {[$leaf getWire] ne "NULL"} {
            odb::dbWire_destroy [$leaf getWire]
        }
        incr skew_regs [llength $insts]
        incr skew_buffers [llength $stages]
    }
    puts [format "eco_vt: skew group %d, %s: %d registers, %d buffers; setup in %.1f to %.1f ps, out %.1f to %.1f, hold %.1f to %.1f" \
        $skew_count [string map {\\ ""} [lindex $key 0]] [llength $insts] [llength $stages] \
        {*}[concat {*}[lmap a $start b $best {list $a $b}]]]
}
puts [format "eco_vt: useful skew: %d registers behind %d buffers; setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $skew_regs $skew_buffers [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min]]

# HOLD ON EXTRACTED WIRES
# Hold repaired on placement estimates missed the extracted skew: 119 u_ref_shift
# registers by 10 to 32 ps at FF on run p5_eco. Here the timer alone reads the fill
# stage's extraction, and each register input that misses hold at either corner gets a
# delay cell (HB) in front of it, round by round, up to three in a row, where its setup
# slack at SS can take three times the delay it needs. A new net carries no parasitics, so
# the timer reads it as a wire of no delay, which errs on the safe side for hold. The
# registers on a clock leaf that the ECO stage routes again without its detour
# (flow/detour.tcl) are left out: their clock moves.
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
set new_ties [split_wide_ties $block]
if {$new_ties + $hold_added + $skew_buffers > 0} {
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
puts "eco_vt: $new_ties tie cells added, $hold_added delay cells, $skew_buffers clock buffers for useful skew"

write_db $build_dir/eco_vt.odb
