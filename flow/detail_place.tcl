source flow/setup.tcl
load_stage place_repair

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
read_constraints $func_sdc
setup_parasitics
estimate_parasitics -placement
check_constrained
report_stage_timing detail_place
report_vt_share

write_db $build_dir/detail_place.odb
# The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/placed.png
