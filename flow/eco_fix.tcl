source flow/setup.tcl
source flow/route_steps.tcl
source flow/timer_names.tcl
source flow/route_access.tcl
# One round of the stage: it reads the database that TIMD_FIX_IN names and the plan that
# flow/eco_fix_plan.tcl wrote on its extraction, names its cells and plan by TIMD_FIX_NAME,
# and writes the database, netlist, picture and extraction that TIMD_FIX_OUT names.
set fix_in [env_or_default TIMD_FIX_IN eco]
set fix_name [env_or_default TIMD_FIX_NAME eco_fix]
set fix_out [env_or_default TIMD_FIX_OUT eco_fix]
load_stage $fix_in
if {![grt::have_routes]} {
    error "$fix_in.odb holds no routing guides"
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
set changed {}
set added {}
set split_buffers 0
set hold_added 0
set repeats 0
set taps 0
set resized 0
set merged 0
# A new buffer on a net: its input on net, its output on a new net that takes the pins.
proc add_buffer {block cell inst_name net_name net pins x y} {
    set far_net [odb::dbNet_create $block $net_name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $inst_name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $far_net
    foreach pin $pins {
        set iterm [find_iterm $block {*}$pin]
        if {[$iterm getNet] ne $net} {
            error "plan: $pin is not on [$net getName]"
        }
        $iterm disconnect
        $iterm connect $far_net
    }
    $inst setLocation $x $y
    return $inst
}
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "plan: no net $name"
    }
    return $net
}
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "plan: no instance $name"
    }
    return $inst
}
set file [open $build_dir/${fix_name}_plan.txt]
set lines [split [string trim [read $file]] \n]
close $file
# Vt swaps keep the layout and so the wires, but only out of the incremental global route:
# inside it a new master counts as a moved cell, and every net on it loses its wires. On
# run p12_eco_fix, 60 swaps made 282 nets to route where the other edits changed about
# 120. They go first.
set swapped 0
foreach line $lines {
    if {[lindex $line 0] ne "vt"} continue
    lassign $line kind inst_name cell
    [find_inst $block $inst_name] swapMaster [[ord::get_db] findMaster $cell]
    incr swapped
}
global_route -start_incremental
foreach line $lines {
    if {$line eq ""} continue
    set inst ""
    switch [lindex $line 0] {
        split {
            lassign $line kind net_name cell x y pins
            set net [find_net $block $net_name]
            incr split_buffers
            set inst [add_buffer $block $cell ${fix_name}_slewbuf_$split_buffers \
                ${fix_name}_slewnet_$split_buffers $net $pins $x $y]
            dict set changed $net_name 1
        }
        repeat {
            lassign $line kind net_name cell x y pins
            set net [find_net $block $net_name]
            incr repeats
            set inst [add_buffer $block $cell ${fix_name}_repeat_$repeats ${fix_name}_repeatnet_$repeats \
                $net $pins $x $y]
            dict set changed $net_name 1
        }
        hold {
            lassign $line kind inst_name pin_name cell
            set iterm [find_iterm $block $inst_name $pin_name]
            set net [$iterm getNet]
            incr hold_added
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${fix_name}_hold_$hold_added]
            set hold_net [odb::dbNet_create $block ${fix_name}_holdnet_$hold_added]
            $iterm disconnect
            $iterm connect $hold_net
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $hold_net
            $inst setLocation {*}[[$iterm getInst] getLocation]
            dict set changed [$net getName] 1
        }
        tap {
            lassign $line kind inst_name pin_name driver_name driver_pin
            set iterm [find_iterm $block $inst_name $pin_name]
            set net [[find_iterm $block $driver_name $driver_pin] getNet]
            dict set changed [[$iterm getNet] getName] 1
            dict set changed [$net getName] 1
            $iterm disconnect
            $iterm connect $net
            incr taps
        }
        resize {
            lassign $line kind inst_name cell
            set inst [find_inst $block $inst_name]
            $inst swapMaster [[ord::get_db] findMaster $cell]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    dict set changed [[$iterm getNet] getName] 1
                }
            }
            incr resized
        }
        vt {
            # Done before the incremental global route.
        }
        merge {
            lassign $line kind copy_name original_name cell x y pins
            set net ""
            foreach iterm [[find_inst $block $original_name] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq ""} {
                error "plan: $original_name drives no net"
            }
            set copy_net [[find_iterm $block {*}[lindex $pins 0]] getNet]
            incr merged
            set inst [add_buffer $block $cell ${fix_name}_merge_$merged ${fix_name}_mergenet_$merged \
                $copy_net $pins $x $y]
            # The buffer reads the original, not the copy.
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $net
            dict set changed [$net getName] 1
            dict set changed [$copy_net getName] 1
        }
        default {
            error "plan: unknown edit: $line"
        }
    }
    if {$inst ne ""} {
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
}
puts "eco_fix: $split_buffers slew buffers, $hold_added delay cells, $repeats midpoint buffers, $taps taps, $resized resized, $swapped Vt swaps, $merged register copies merged"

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
# The stage has a schedule of its own (the steps are flow/route_steps.tcl's). On run
# p11_eco_fix the ECO schedule's first pass, with no cost on the wires that stand, left
# 1,075 violations for 33 nets, and its next step on 7-gcell clips loaded every clip with
# a violation: 48 GB resident and 28 GB in swap. Here the first pass routes the nets
# without wires at four times the shape cost on other nets' shapes and on markers, so
# that they go round the wires that stand, and the repair steps stay on 14-gcell clips
# while 300 violations or more are left. The schedule ends after TIMD_FIX_END_ITER.
proc fix_route {report end_iteration} {
    global route_iteration
    set shape 8
    set marker 32
    set wide_clip [env_or_default TIMD_ROUTE_CLIP 14]
    detailed_route -single_step_dr -output_drc $report -save_guide_updates -verbose 1
    set route_iteration 0
    route_step $wide_clip 0 3 [expr {4 * $shape}] $marker $shape 0.95 3 1
    set phases {
        {8 1 1 2 0.95} {8 2 1 3 0.95} {8 4 1 10 0.95} {8 8 2 10 0.95}
        {8 16 4 50 0.95} {16 16 4 100 0.99} {32 32 8 100 0.999} {64 64 16 100 0.999}
    }
    foreach phase $phases {
        lassign $phase maze drc mark fixed decay
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            set violations [detailed_route_num_drvs]
            if {$violations == 0 || $route_iteration > $end_iteration} break
            set size [expr {$violations < 300 ? 7 : $wide_clip}]
            set shift [expr {$offset * $size / 7}]
            if {$offset == -3} {
                route_step $size $shift $maze $shape $marker [expr {$fixed * $shape}] $decay 2 0
            } else {
                route_step $size $shift $maze [expr {$drc * $shape}] [expr {$mark * $marker}] \
                    [expr {$fixed * $shape}] $decay 0 0
            }
        }
    }
    drt::step_end
    puts "eco_fix: route: [detailed_route_num_drvs] violations after $route_iteration iterations"
}
# On run p12 the steps went 1,569, 432 and 85 violations (iterations 0 to 2), and a
# 7-gcell step then took 27 minutes for 83; the schedule ends after iteration 2.
if {[llength $unrouted] > 0} {
    file mkdir $build_dir/reports
    route_with_access_retry eco_fix {fix_route $build_dir/reports/${fix_name}_route_drc.rpt [env_or_default TIMD_FIX_END_ITER 2]}
}
connect_supplies
check_placement -verbose

# FINAL DATABASE
write_db $build_dir/$fix_out.odb
write_def $build_dir/$fix_out.def
write_verilog $build_dir/$fix_out.v
# The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$fix_out.png

# CHECKS
# Extraction drops the router's patches from the database in memory, so it follows the
# writes.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$fix_out.spef
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$fix_out.spef
}
check_constrained
report_clock_skew -digits 1
report_stage_timing $fix_name
report_vt_share
puts [format "eco_fix: after: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast]]
set_max_transition [env_or_default TIMD_FIX_SLEW_BOUND 300] [current_design]
report_check_types -max_slew -violators -corner slow
