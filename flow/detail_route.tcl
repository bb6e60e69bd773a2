source flow/setup.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints $func_sdc
setup_parasitics

# DETAILED ROUTE
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}

# The router keeps each clip of a batch, up to 1,024 of them, until the whole batch is
# done, and a clip holds memory in proportion to its area plus a 2 um margin all round.
# Clips of 7 gcells (4 um) made batches of 1,045 clips here, and the first iteration
# needed 48 GB at any thread count. Clips of 14 gcells make batches of 266 and need about
# half. Once the violations are few and local, only clips with a violation are loaded,
# and the usual small clips return.
set wide_clip [env_or_default TIMD_ROUTE_CLIP 14]
set local_below 2000
# TIMD_ROUTE_END_ITER stops the router after that iteration, for a quick, unclean layout.
set end_iteration [env_or_default TIMD_ROUTE_END_ITER 59]

detailed_route -single_step_dr \
    -output_drc $build_dir/reports/route_drc.rpt \
    -save_guide_updates \
    -verbose 1

# Costs are in units of the route shape cost (8) and of the marker cost (32). Ripup 1
# routes every net of a clip again, 2 the nets near a violation, 0 the nets of one.
set shape 8
set marker 32
set iteration 0
proc route_step {size offset maze drc mark fixed decay ripup follow} {
    global iteration
    puts "route iteration $iteration: clip $size, offset $offset, maze $maze, costs $drc $mark $fixed, ripup $ripup"
    drt::step_dr $size $offset $maze $drc $mark $fixed $decay $ripup $follow
    incr iteration
    puts "route iteration [expr {$iteration - 1}]: [detailed_route_num_drvs] violations"
}

# Three passes route every net, along the guides, on shifted clips.
foreach offset {0 -5 -9} {
    if {$iteration > $end_iteration} break
    route_step $wide_clip $offset 3 $shape [expr {$iteration ? $shape : 0}] $shape 0.95 1 1
}

# Each phase raises the costs of violations and of fixed shapes and shifts the clips by
# a gcell a step. Its middle step routes the nets near each violation again.
set phases {
    {8 1 1 2 0.95} {8 2 1 3 0.95} {8 4 1 10 0.95} {8 8 2 10 0.95}
    {8 16 4 50 0.95} {16 16 4 100 0.99} {32 32 8 100 0.999} {64 64 16 100 0.999}
}
foreach phase $phases {
    lassign $phase maze drc mark fixed decay
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
        set violations [detailed_route_num_drvs]
        if {$violations == 0 || $iteration > $end_iteration} break
        set size [expr {$violations < $local_below ? 7 : $wide_clip}]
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
puts "detailed route: [detailed_route_num_drvs] violations after $iteration iterations"

check_antennas -report_file $build_dir/reports/detail_route_antennas.txt
write_db $build_dir/detail_route.odb
