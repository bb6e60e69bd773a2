source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $func_sdc
setup_parasitics

# HOLD
# Hold is repaired on placement parasitics, before the routes exist. Repaired after global
# routing, each hold buffer made the router update its dirty nets, and 4,300 endpoints had
# not finished after 30 minutes. The 15 ps margin covers the change to routed wires.
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -verbose
detailed_placement

# GLOBAL ROUTE
# A fifth of the tracks of M3 to M7 is held back for the detailed router's detours, and a
# third of M2, which takes the standard cells' pins. The overflow sits in a few horizontal
# gcells (M2, M4, M6) at the L's inner corner and among u_fetch's line registers, with 38%
# of the tracks used overall; with a quarter held back on M3 to M7 the router needed from
# 27 to over 73 extra iterations, by the draw of the placement.
set_global_routing_layer_adjustment M2-$max_signal_layer 0.20
set_global_routing_layer_adjustment M2 0.33
global_route -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# REPAIR ON ROUTED WIRES
# Slew and capacitance are repaired on the routed parasitics, then the moved cells are
# legalized and their nets routed again in place.
# The incremental router does not run the full router's extra congestion iterations, and
# after 7,700 hold buffers it once stopped on congestion (GRT-0116) that the full route had
# cleared. Then the block is routed again in full, which must end without overflow.
proc end_incremental_route {report} {
    if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
        puts "incremental global route: $message"
        puts "routing the block again in full"
        global_route -congestion_iterations 100 -congestion_report_file $report -verbose
    }
}
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
end_incremental_route $build_dir/reports/congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 10 -max_iterations 500
detailed_placement
end_incremental_route $build_dir/reports/congestion_timing.rpt

# ANTENNAS
# The ASAP7 technology file states no antenna rules, so this reports nothing to repair.
repair_antennas -iterations 3
check_antennas -report_file $build_dir/reports/global_route_antennas.txt

# CHECKS
check_placement -verbose
estimate_parasitics -global_routing
check_constrained
report_clock_skew -digits 1
report_stage_timing global_route
report_vt_share

write_db $build_dir/global_route.odb
