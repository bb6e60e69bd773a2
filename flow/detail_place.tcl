source flow/setup.tcl
load_stage place_repair
read_constraints $func_sdc
setup_parasitics

# LEGALIZATION
detailed_placement

# REPAIR ON LEGAL PLACES
# Legalizing moved cells up to 18 um and cost 40 ps on the worst path, so setup is
# repaired once more on the legal places and the changes are legalized in place. Register
# copies whose D side fails are first moved towards their logic (flow/balance_copies.tcl),
# on the slacks that the bounded repair left, and their wires buffered again.
estimate_parasitics -placement
source flow/balance_copies.tcl
balance_copies
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_iterations 500
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constrained
report_stage_timing detail_place
report_vt_share

write_db $build_dir/detail_place.odb
# The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/placed.png
