source flow/setup.tcl
source flow/route_steps.tcl
source flow/detour.tcl
source flow/timer_names.tcl
source flow/route_access.tcl
load_stage eco_vt
set ::clock_tree_built 1
read_constraints $func_sdc
setup_parasitics

# ECO ROUND
# Setup was taken up by Vt swaps in the eco_vt stage, on extracted wires. This round
# repairs slew and hold with buffers. The resizer crashes (signal 11) on parasitics read
# from SPEF, and the guides that the detailed router leaves (-save_guide_updates) are not
# trees it can read (RSZ-0074 on p5_route: a route to 1 of 2 pins; their estimate read
# setup +32.0 ps where extraction read -87.4). It works on placement estimates, fitted to
# this block's extraction (setup_parasitics). The fillers are taken out for the round and placed
# again after it.
set fill_cells {
    FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
}
remove_fillers
# CHANGE TRACKING
# Nets are compared by their pins, and cells by their layout and place, before and after
# the round, so that only what changed is routed again.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
        dict set places [$inst getName] [list $layout {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set block [ord::get_db_block]
set pins_before [net_pins $block]
set places_before [cell_places $block]

# ESTIMATES
# The incremental global route below needs the guides of the nets that do not change.
if {![grt::have_routes]} {
    error "eco_vt.odb holds no routing guides"
}
estimate_parasitics -placement
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "estimated worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# SLEW, CAPACITANCE AND HOLD
# Slew and capacitance are repaired on the routed lengths first, since a resized driver
# changes hold. The router goes over the whole block in an ECO round whatever the size
# of the change, so the round takes a few hundred hold misses as readily as a few.
# Beyond the bound below, hold belongs to the stages before routing.
set hold_bound 1500
set hold_endpoints [llength [find_timing_paths -path_delay min -group_path_count 5000 -slack_max 0]]
puts "hold misses on the estimated wires: $hold_endpoints endpoints"
if {$hold_endpoints > $hold_bound} {
    puts "ECO: $hold_endpoints hold misses are too many for an ECO round, none repaired"
}
global_route -start_incremental

# An input port whose net runs far gets a buffer at the port, since the resizer repairs no
# net that a port drives. scan_en, held by case analysis, got none from buffer_ports, and
# its port drove the three first buffers of the scan enable tree over 86 fF of wire.
proc buffer_far_input {block port_name cell} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
    }
    set dbu [$block getDbUnitsPerMicron]
    if {$far < 50 * $dbu} return
    # Placed inside the core next to the port, and legalized by insert_buffer itself.
    set core [$block getCoreArea]
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - 2 * $dbu)}]
    insert_buffer -buffer_cell $cell -net $port_name -buffer_name ${port_name}_port_buffer \
        -net_name ${port_name}_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts [format "ECO: %s buffered at its port, loads up to %.1f um away" $port_name [expr {double($far) / $dbu}]]
}
# insert_buffer legalizes its buffer, and the legalizer must have seen the rows before
# (without that, SIGFPE in Opendp::pointOffMacro). The placement is legal, so nothing moves.
detailed_placement
foreach port {scan_en} {
    buffer_far_input $block $port BUFx12f_ASAP7_75t_R
}
# The resizer leaves nets held constant by case analysis alone, so scan_en is set free
# while slew and capacitance are repaired: in shift mode its tree switches.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
if {$hold_endpoints > 0 && $hold_endpoints <= $hold_bound} {
    repair_timing -hold -hold_margin 3 -max_buffer_percent 5
}

# Unchanged cells are locked while the new ones are legalized.
set locked {}
dict for {name place} [cell_places $block] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router keeps the old wires of a net unless they are removed, so every net whose
# pins changed, or that reaches a new or moved cell, loses its wiring.
set changed {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
dict for {name place} [cell_places $block] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $changed] nets changed"
global_route -end_incremental

# The clock and scan enable nets that the global router took round a detour are routed
# again along guides of their own (flow/detour.tcl). This follows the incremental route,
# which would lay them round the same congestion.
set combed 0
foreach net [find_detoured_nets $block] {
    if {[comb_guides $block $net] > 0} {
        incr combed
    }
}
puts "ECO: $combed detoured nets given comb guides"

# DETAILED ROUTE OF CHANGED NETS
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}
set unrouted [unrouted_nets $block]
puts "ECO: [llength $unrouted] nets without wires"
if {[llength $unrouted] > 0} {
    route_with_access_retry ECO {route_in_steps $build_dir/reports/eco_route_drc.rpt 1}
    set unrouted [unrouted_nets $block]
    if {[llength $unrouted] > 0} {
        error "[llength $unrouted] nets have no wires after the ECO route: [lrange $unrouted 0 9]"
    }
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ECO DATABASE
write_db $build_dir/eco.odb

# CHECKS
# Extraction drops the router's patches from the database in memory, so it follows the
# write. The eco_fix stage reads it.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
check_constrained
report_clock_skew -digits 1
report_stage_timing eco
report_vt_share
