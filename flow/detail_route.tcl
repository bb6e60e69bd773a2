source flow/setup.tcl
source flow/route_steps.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints $func_sdc
setup_parasitics

# DETAILED ROUTE
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}
route_in_steps $build_dir/reports/route_drc.rpt 0

check_antennas -report_file $build_dir/reports/detail_route_antennas.txt
write_db $build_dir/detail_route.odb
