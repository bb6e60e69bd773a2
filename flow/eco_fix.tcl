source flow/setup.tcl
source flow/route_steps.tcl
load_stage eco
if {![grt::have_routes]} {
    error "eco.odb holds no routing guides"
}
set block [ord::get_db_block]
set fill_cells {
    FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
}

# EDITS OF THE PLAN
# flow/eco_fix_plan.tcl chose them on the ECO stage's extraction.
proc find_iterm {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "plan: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "plan: no pin $inst_name/$pin_name"
    }
    return $iterm
}
global_route -start_incremental
set changed {}
set added {}
set split_buffers 0
set hold_added 0
set file [open $build_dir/eco_fix_plan.txt]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
    if {$line eq ""} continue
    switch [lindex $line 0] {
        split {
            lassign $line kind net_name cell x y pins
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "plan: no net $net_name"
            }
            incr split_buffers
            set far_net [odb::dbNet_create $block eco_fix_slewnet_$split_buffers]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_fix_slewbuf_$split_buffers]
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $far_net
            foreach pin $pins {
                set iterm [find_iterm $block {*}$pin]
                if {[$iterm getNet] ne $net} {
                    error "plan: $pin is not on $net_name"
                }
                $iterm disconnect
                $iterm connect $far_net
            }
            $inst setLocation $x $y
        }
        hold {
            lassign $line kind inst_name pin_name cell
            set iterm [find_iterm $block $inst_name $pin_name]
            set net [$iterm getNet]
            incr hold_added
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_fix_hold_$hold_added]
            set hold_net [odb::dbNet_create $block eco_fix_holdnet_$hold_added]
            $iterm disconnect
            $iterm connect $hold_net
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $hold_net
            $inst setLocation {*}[[$iterm getInst] getLocation]
        }
        default {
            error "plan: unknown edit: $line"
        }
    }
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set changed [$net getName] 1
}
puts "eco_fix: $split_buffers slew buffers, $hold_added delay cells"

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked while the new ones are legalized. The fillers go first and
# come back after.
if {[llength $added] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# DETAILED ROUTE
# The new and changed nets are routed, and the repair steps that follow go over every
# violation left in the layout. The schedule ends after the iteration below.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "eco_fix: [llength $unrouted] nets without wires"
if {[llength $unrouted] > 0} {
    set ::env(TIMD_ECO_END_ITER) [env_or_default TIMD_FIX_END_ITER 3]
    route_in_steps $build_dir/reports/eco_fix_route_drc.rpt 1
}
connect_supplies
check_placement -verbose

# FINAL DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
# The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/final.png

# CHECKS
# Extraction drops the router's patches from the database in memory, so it follows the
# writes.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
check_constrained
report_clock_skew -digits 1
report_stage_timing eco_fix
report_vt_share
puts [format "eco_fix: after: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast]]
set_max_transition [env_or_default TIMD_FIX_SLEW_BOUND 300] [current_design]
report_check_types -max_slew -violators -corner slow
