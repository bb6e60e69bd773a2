source flow/setup.tcl
source flow/detour.tcl
source flow/timer_names.tcl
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
        swap_master $name $cell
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

# SLEW ON EXTRACTED WIRES
# The ECO stage repairs slew on placement estimates, which do not show the routed wires:
# on run p7_eco the sign-off read 257 pins over 0.32 ns at SS, 183 of them at the
# u_pred_bank loads of INVx1 cells in u_filter_table (0.44 to 0.47 ns, nine loads each
# across the bank), the rest mostly at AO21x1 cells in u_ref_shift and u_line_select.
# Here the timer reads the extraction, and the driver of each pin over the bound below at
# SS goes to SLVT while the share allows, and where a pin stays over a second bound, to a
# stronger size of its own function, round by round. The bounds lie under the sign-off's
# 0.32 ns, since this extraction is the typical one and the sign-off extracts at each
# corner (on p7_eco: 0.510 ns there at the worst pin). A resized cell is legalized with
# the new cells below, and the ECO stage routes its nets again. Tie, clock and hold cells
# are left alone, and registers keep their size.
set slew_bound_ps [env_or_default TIMD_ECO_SLEW_BOUND 250]
set slew_size_bound_ps [env_or_default TIMD_ECO_SLEW_SIZE_BOUND 290]
set slew_target_ps 200.0
set slew_reg_bound_ps [env_or_default TIMD_ECO_SLEW_REG_BOUND 270]
# Drive of a size name: x1 1, x2 2, xp5 0.5, x1p5 1.5, x6f 6.
proc drive_of {size} {
    if {[regexp {^p(\d+)$} $size -> fraction]} {
        return [expr {double("0.$fraction")}]
    }
    if {[regexp {^(\d+)p(\d+)$} $size -> whole fraction]} {
        return [expr {double("$whole.$fraction")}]
    }
    return [expr {double($size)}]
}
# The cell of the same function and flavor with the least drive not below the one asked,
# or the strongest one; "" if none is stronger than the present one.
proc stronger_cell {master flavor need} {
    if {![regexp {^(.*?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base size fast old]} {
        return ""
    }
    set have [drive_of $size]
    set best ""
    set best_drive 0
    set strongest ""
    set strongest_drive $have
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
        set name [get_name $cell]
        if {[get_property $cell dont_use]} continue
        if {![regexp "^${base}x(p?\\d+(?:p\\d+)?)(f?)_ASAP7_75t_$flavor\$" $name -> other]} continue
        set drive [drive_of $other]
        if {$drive > $strongest_drive} {
            set strongest $name
            set strongest_drive $drive
        }
        if {$drive >= $need && $drive > $have && ($best eq "" || $drive < $best_drive)} {
            set best $name
            set best_drive $drive
        }
    }
    return [expr {$best ne "" ? $best : $strongest}]
}
set ::eco_moved {}
# The drivers of the pins over a bound, with the worst slew at each, and the pins' count
# and worst slew.
proc slew_drivers {bound_ps} {
    set drivers {}
    set over 0
    set worst 0
    foreach item [slew_violations $bound_ps slow] {
        lassign $item pin slew
        incr over
        set worst [expr {max($worst, $slew)}]
        set net [timer_net $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set sta_inst [$other instance]
            if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
            set inst [sta::sta_to_db_inst $sta_inst]
            if {$inst eq "NULL"} continue
            set name [$inst getName]
            if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
                dict set drivers $name $slew
            }
        }
    }
    return [list $drivers $over $worst]
}
# First the flavor alone, which keeps the layout: the first trial of this step, which
# also resized 605 cells at once, left 18,555 router violations at 80% of the ECO route's
# first pass (3,774 after the whole pass on run p7_eco), since each larger cell moved. Then
# a larger size, for the drivers whose pins are still over the second bound.
set slew_swapped 0
set slew_resized 0
# One phase of rounds: flavor (to SLVT) or size (to a stronger cell, which moves).
proc slew_phase {phase bound} {
    global block slvt slvt_max slew_target_ps
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        lassign [slew_drivers $bound] drivers over worst
        set changed 0
        dict for {name slew} $drivers {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            # Registers keep their size: a moved register would take its clock leaf into the
            # ECO stage's route. They take SLVT, which keeps the layout, where a pin that they
            # drive is over the register bound: on run p8_eco the sign-off's last five slew
            # pins at SS (0.33 to 0.35 ns) were inputs behind scan flops (SDFHx1 QN).
            if {[string match TIE* $master] || [string match HB* $master] || [on_clock_net $inst]} continue
            if {[$inst findITerm CLK] ne "NULL" && ($phase ne "flavor" || $slew <= $::slew_reg_bound_ps)} continue
            if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} continue
            set flavor_to [expr {$flavor ne "SL" && $slvt < $slvt_max ? "SL" : $flavor}]
            if {$phase eq "flavor"} {
                if {$flavor_to eq $flavor} continue
                set cell [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
            } else {
                regexp {x(p?\d+(?:p\d+)?)f?_ASAP7} $master -> size
                set need [expr {[drive_of $size] * $slew / $slew_target_ps}]
                set cell [stronger_cell $master $flavor_to $need]
                if {$cell eq ""} continue
                lappend ::eco_moved $name
            }
            swap_master $name $cell
            if {$flavor_to ne $flavor} {
                incr slvt
            }
            incr changed
        }
        incr total $changed
        puts [format "eco_vt: slew %s round %d: %d pins over %s ps at SS (worst %.1f ps), %d drivers changed" \
            $phase $round $over $bound $worst $changed]
        if {$changed == 0} break
    }
    return $total
}
set slew_swapped [slew_phase flavor $slew_bound_ps]

# From here on the global router tracks each net whose pins change, and routes it again
# at the end of the stage. The swaps above keep every pin in place, and no net of theirs
# is routed again (a trial with the swaps after this point sent 2,702 nets to the ECO
# route, against 1,102 on run p7_eco).
global_route -start_incremental

set slew_resized [slew_phase size $slew_size_bound_ps]
lassign [slew_drivers $slew_bound_ps] drivers over worst
puts [format "eco_vt: slew: %d drivers to SLVT, %d to a larger size; %d pins over %s ps at SS (worst %.1f ps); setup %.1f ps, TNS %.1f ps" \
    $slew_swapped $slew_resized $over $slew_bound_ps $worst \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

# CLOCK SLEW AT FAR REGISTERS
# The sign-off holds clock slew at the registers to 60 ps at TT. On run p8_eco it read up
# to 111.9 ps there, on 39 pins: registers 25 to 50 um from the leaf buffer that drives
# them (the row_q[9] and col_q[9] registers of u_fetch's line buffers, 40 to 60 um west of
# the rest of their group; three u_pred_bank lane registers 40 um from their leaf buffer;
# a copy of rst_blend that cloning hung on a tree net near a leaf's edge), and the clock
# gate of u_filter_table 67 um from its delay buffer. The near pins of those nets read 16
# to 35 ps, so the slew is the wire's, not the driver's. Each such register (slew at SS
# over the bound below on this extraction, which read 6% over TT at those pins on
# p8_eco) gets its clock from a buffer near it, fed by that net: the wire to the buffer
# no longer reaches a clock pin. Their clock comes later by about the buffer's delay less
# the wire's; the steps below read it on estimates only, so these registers, like those
# on a combed leaf, are left to the ECO stage's hold repair.
#
# The far pins of a net are grouped so that each group fits a box of the span below, and
# each group gets its own buffer at its centre, sized by its pin count. On run p9_eco one
# buffer at the centre of all far pins of a net left 10 pins at 57 to 69 ps at TT: a
# BUFx4f for 17 u_ref_shift registers, one of them 31 um from the rest, and two u_fetch
# nets whose far registers lay on both sides of the leaf buffer, so that the new buffer
# stood between them.
#
# Clock gates are left out. A buffer before a gate moves its whole subtree, and this
# stage's timer reads the edited nets without wire, so neither it nor the hold repair
# sees the move: on run p9_eco the gates of u_filter_table and g_bank[1].u_ref_shift took
# a buffer each, their trees came 19 and 8 ps later at FF, and hold missed by up to
# 24.1 ps there (it passed at every corner on p8_eco).
set clock_slew_bound_ps [env_or_default TIMD_ECO_CLOCK_SLEW_BOUND 55]
set clock_split_span_um 20
# Buffer by the pin count of a group: the first with at least that many pins.
set clock_split_buffers {4 BUFx4f_ASAP7_75t_L 10 BUFx6f_ASAP7_75t_L 1000 BUFx8_ASAP7_75t_L}
set far_clock_pins {}
set far_worst 0
set gates_left {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_slew_bound_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "clock slew: pin [get_full_name $pin] not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gates_left [format "%s %.1f ps" [get_full_name $pin] $slew]
        continue
    }
    dict lappend far_clock_pins [$net getName] $iterm
    set far_worst [expr {max($far_worst, $slew)}]
}
foreach gate $gates_left {
    puts "eco_vt: clock slew: clock gate left out: $gate"
}
# Groups of the pins of one net, each within a box of the given span (database units),
# taken west to east.
proc clock_pin_groups {iterms span} {
    set placed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $x $y $iterm]
    }
    set groups {}
    foreach item [lsort -integer -index 0 $placed] {
        lassign $item x y iterm
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] x0 y0 x1 y1 members
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
                lset groups $i [list $nx0 $ny0 $nx1 $ny1 [linsert $members end $iterm]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y $x $y [list $iterm]]
        }
    }
    set result {}
    foreach group $groups {
        lappend result [lindex $group 4]
    }
    return $result
}
set clock_split 0
set clock_split_regs {}
set span_dbu [expr {int($clock_split_span_um * [$block getDbUnitsPerMicron])}]
dict for {net_name net_iterms} $far_clock_pins {
    set leaf [$block findNet $net_name]
    foreach iterms [clock_pin_groups $net_iterms $span_dbu] {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        dict for {most cell} $clock_split_buffers {
            if {[llength $iterms] <= $most} break
        }
        incr clock_split
        set far_net [odb::dbNet_create $block eco_clkslewnet_$clock_split]
        $far_net setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] \
            eco_clkslewbuf_$clock_split]
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $far_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $far_net
            dict set clock_split_regs [[$iterm getInst] getName] 1
        }
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        puts [format "eco_vt: clock slew: %s, %d clock pins to buffer %d (%s)" \
            [string map {\\ ""} $net_name] [llength $iterms] $clock_split $cell]
    }
    if {[$leaf getWire] ne "NULL"} {
        odb::dbWire_destroy [$leaf getWire]
    }
}
puts [format "eco_vt: clock slew: %d register clock pins over %s ps at SS (worst %.1f ps) on %d nets, %d buffers; %d clock gates left out; setup %.1f ps, hold %.1f ps" \
    [dict size $clock_split_regs] $clock_slew_bound_ps $far_worst [dict size $far_clock_pins] \
    $clock_split [llength $gates_left] [sta::worst_slack -max] [sta::worst_slack -min]]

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
dict for {name _} $clock_split_regs {
    dict set moving_clock $name 1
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
    set pin [timer_pin_or_none $name/D]
    if {$pin ne ""} {
        set setup_in [get_property $pin slack_max]
        set hold_in [get_property $pin slack_min]
    }
    if {![string is double -strict $setup_in]} { set setup_in 1e6 }
    if {![string is double -strict $hold_in]} { set hold_in 1e6 }
    foreach port {Q QN} {
        set pin [timer_pin_or_none $name/$port]
        if {$pin eq ""} continue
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
# slack at SS can take the cell's delay there (hold_cell_ss_delay) and 5 ps. A new net carries no parasitics, so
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
# The delay that a delay cell adds at SS, in ps, from the slew at the input that it takes
# over: fitted to the 353 delay cells of run p7_eco at SS on the sign-off's extraction
# (HB1 35 + 0.22 slew, HB2 48 + 0.27, HB3 71 + 0.26, HB4 97 + 0.26, within 6 ps but for a
# few HB1 cells that drive a longer wire), with 10 ps for that wire. The earlier bound,
# three times the hold needed, let in an HB1 of 82 ps at SS behind a slew of 211 ps, which
# gave the worst setup path of that run (-78.4 ps).
proc hold_cell_ss_delay {cell slew_ps} {
    set fits {HB1 {35 0.22} HB2 {48 0.27} HB3 {71 0.26} HB4 {97 0.26}}
    lassign [dict get $fits [string range $cell 0 2]] base per_ps
    return [expr {$base + $per_ps * $slew_ps + 10}]
}
# The timer misreads setup once delay cells are in (-861.5 ps after the step on run p7_eco,
# -66.4 ps on the same database in a new session): each later round, and the report after
# the step, read the extraction again, as a new session does. New nets have no parasitics
# there either.
proc read_extraction {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/fill.spef
    }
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
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
    # The first round follows the skew step, whose edits the timer reads as a new session
    # does (-66.8 ps in the stage, -66.4 ps in a new session, on run p7_eco_vt).
    if {$round > 1} {
        read_extraction
    }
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
        set cell [hold_cell_for $need]
        set setup [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "hold: no slew at [get_full_name $pin]"
        }
        if {[string is double -strict $setup] \
                && $setup < [hold_cell_ss_delay $cell $slew] + $skew_margin_ps} {
            incr skipped
            continue
        }
        incr hold_added
        insert_hold_cell $block $iterm $cell $hold_added
        dict incr depth $key
        incr inserted
    }
    puts [format "eco_vt: hold round %d: %d inputs under %s ps, %d delay cells, %d left" $round \
        [dict size $done] $hold_margin_ps $inserted $skipped]
    if {$inserted == 0} break
}
if {$inserted > 0} {
    read_extraction
}
puts [format "eco_vt: %d delay cells; hold after: %.1f ps at SS, %.1f ps at FF, setup %.1f ps" \
    $hold_added [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -max]]

# TIE CELLS WITH WIDE NETS
# Synthesis left single tie cells driving up to 91 buffer inputs, one of them across
# 163 um (775 ps of slew at SS), and the resizer repairs no constant net. Such a net's
# loads are cut, in order of x, into groups of at most 12, and each group after the first
# gets a tie cell of its own at its centre.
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

# The new and resized cells are legalized with every other cell locked in place, so no
# other wire moves.
# The fillers go first; the ECO stage places them again.
set new_ties [split_wide_ties $block]
if {$new_ties + $hold_added + $skew_buffers + $slew_resized + $clock_split > 0} {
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
puts "eco_vt: $new_ties tie cells added, $hold_added delay cells, $skew_buffers clock buffers for useful skew, $clock_split for clock slew, $slew_swapped drivers to SLVT and $slew_resized resized for slew"

write_db $build_dir/eco_vt.odb
