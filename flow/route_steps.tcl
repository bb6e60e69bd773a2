# DETAILED ROUTE IN STEPS
# The router keeps each clip of a batch, up to 1,024 of them, until the whole batch is
# done, and a clip holds memory in proportion to its area plus a 2 um margin all round.
# Clips of 7 gcells (4 um) made batches of 1,045 clips here, and the first iteration
# needed 48 GB at any thread count. Clips of 14 gcells make batches of 266 and need about
# half. Once the violations are few and local, only clips with a violation are loaded,
# and the usual small clips return.
#
# Costs are in units of the route shape cost (8) and of the marker cost (32). Ripup 1
# routes every net of a clip again, 3 only the nets without wires, 2 the nets near a
# violation and 0 the nets of one.
proc route_step {size offset maze drc mark fixed decay ripup follow} {
    global route_iteration
    puts "route iteration $route_iteration: clip $size, offset $offset, maze $maze, costs $drc $mark $fixed, ripup $ripup"
    drt::step_dr $size $offset $maze $drc $mark $fixed $decay $ripup $follow
    puts "route iteration $route_iteration: [detailed_route_num_drvs] violations"
    incr route_iteration
}

# A layout that is already routed keeps its wires in the first passes (ECO).
proc route_in_steps {report incremental} {
    global route_iteration
    set wide_clip [env_or_default TIMD_ROUTE_CLIP 14]
    set local_below 2000
    # The main route ends after iteration 24 and an ECO round after iteration 6, unless the
    # violations reach zero first. Later 7-gcell steps took 8 to 16 minutes each for a few
    # violations (runs p5_route and p10_eco), and the following ECO stages route the
    # changed nets again.
    # Repair steps take wide clips while 2,000 violations or more are left: on run p6_eco a
    # step on small clips at 3,054 violations took 40 minutes and 46.7 GiB (28 GB in swap),
    # since every clip with a violation is loaded; the next, at 951, took a few minutes.
    if {$incremental} {
        set end_iteration [env_or_default TIMD_ECO_END_ITER 6]
    } else {
        set end_iteration [env_or_default TIMD_ROUTE_END_ITER 24]
    }
    set shape 8
    set marker 32
    set first_ripup [expr {$incremental ? 3 : 1}]

    detailed_route -single_step_dr -output_drc $report -save_guide_updates -verbose 1
    set route_iteration 0

    # Passes that route every net, along the guides, on shifted clips. A third pass
    # (offset -9) removed 905 of 28,660 violations in 48 minutes (runs/pass3.rst), less
    # than a pass in the repair mode below does in half the time.
    # An ECO round (incremental) routes only the nets without wires, in one such pass.
    set passes [expr {$incremental ? 1 : [env_or_default TIMD_ROUTE_FULL_PASSES 2]}]
    set offsets [lrange {0 -5 -9} 0 [expr {$passes - 1}]]
    foreach offset $offsets {
        if {$route_iteration > $end_iteration} break
        route_step $wide_clip $offset 3 $shape [expr {$route_iteration ? $shape : 0}] $shape 0.95 \
            $first_ripup 1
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
            if {$violations == 0 || $route_iteration > $end_iteration} break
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
    puts "detailed route: [detailed_route_num_drvs] violations after $route_iteration iterations"
}
