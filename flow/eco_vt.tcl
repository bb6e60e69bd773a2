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
write_db $build_dir/eco_vt.odb
report_stage_timing eco_vt
