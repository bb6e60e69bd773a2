source flow/setup.tcl
load_stage scan_swap
read_constraints $func_sdc
setup_parasitics

# PLACEMENT
# A first pass without pins gives the pins their places along their edges, and the
# second pass places the cells against them.
set density [env_or_default TIMD_PLACE_DENSITY 0.60]
global_placement -skip_io -density $density
place_pins_by_edge
global_placement -timing_driven -density $density

# CHECKS
check_constrained
estimate_parasitics -placement
report_stage_timing global_place

write_db $build_dir/global_place.odb
