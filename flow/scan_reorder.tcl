# CHAIN TRACING
proc scan_repeater {inst} {
    return [regexp {^(BUFx|HB[0-9]x|INVx)} [[$inst getMaster] getName]]
}

proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# SI pins and scan_out ports that a net reaches through buffers, delay cells and inverters
proc scan_successors {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[scan_repeater $inst]} {
                set next [output_net_of $inst]
                if {$next ne "NULL"} {
                    lappend front $next
                }
            }
        }
    }
    return $found
}

# Members of each chain in shift order, read from the netlist
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set members {}
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                error "scan chain $chain has [llength $next] successors after [llength $members] flops"
            }
            lassign [lindex $next 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    error "scan chain $chain ends at $target"
                }
                break
            }
            if {[llength $members] > 100000} {
                error "scan chain $chain does not end"
            }
            lappend members $target
            set net [[$target findITerm QN] getNet]
        }
        lappend chains $members
    }
    return $chains
}

# FIGURES
proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf crossings, hop length and its spread over the flop to flop hops of every chain
proc scan_chain_figures {label chains} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limits {2 5 10 20 50}
    set buckets [lrepeat [expr {[llength $limits] + 1}] 0]
    set crossings 0
    set total 0.0
    set longest 0.0
    set hops 0
    set lines {}
    foreach members $chains {
        set chain_crossings 0
        set chain_length 0.0
        set previous ""
        foreach inst $members {
            if {$previous ne ""} {
                lassign [flop_center $previous] x0 y0
                lassign [flop_center $inst] x1 y1
                set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
                set chain_length [expr {$chain_length + $length}]
                set longest [expr {max($longest, $length)}]
                set bucket 0
                foreach limit $limits {
                    if {$length < $limit} break
                    incr bucket
                }
                lset buckets $bucket [expr {[lindex $buckets $bucket] + 1}]
                if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                    incr chain_crossings
                }
                incr hops
            }
            set previous $inst
        }
        incr crossings $chain_crossings
        set total [expr {$total + $chain_length}]
        lappend lines [format "%s: chain %2d %5d flops %5d leaf crossings %8.1f um" \
            $label [llength $lines] [llength $members] $chain_crossings $chain_length]
    }
    puts [join $lines \n]
    puts [format "%s: %d hops, %d leaf crossings, hop length %.1f um in all, %.2f um mean, %.1f um longest" \
        $label $hops $crossings $total [expr {$total / max($hops, 1)}] $longest]
    set bounds [concat 0 $limits]
    set spread {}
    for {set bucket 0} {$bucket < [llength $buckets]} {incr bucket} {
        set low [lindex $bounds $bucket]
        set high [expr {$bucket < [llength $limits] ? [lindex $limits $bucket] : "up"}]
        lappend spread "$low-$high um: [lindex $buckets $bucket]"
    }
    puts "$label: hops by length [join $spread {, }]"
    return [list $crossings $total]
}

# CLOCK ARRIVALS
# Early arrival at each scan flop's clock pin, in ps, from the propagated tree
proc scan_clock_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![scan_flop $inst]} continue
        set arrival [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set arrivals [$inst getName] $arrival
    }
    return $arrivals
}

# Every scan flop of the block must stand in exactly one chain.
proc check_scan_membership {chains} {
    set chain_of {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        foreach inst [lindex $chains $chain] {
            set name [$inst getName]
            if {![scan_flop $inst]} {
                error "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop but stands in chain $chain"
            }
            if {[dict exists $chain_of $name]} {
                error "scan flop $name is in chains [dict get $chain_of $name] and $chain"
            }
            dict set chain_of $name $chain
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_flop $inst] && ![dict exists $chain_of [$inst getName]]} {
            error "scan flop [$inst getName] is in no chain"
        }
    }
}

# LEAF TOURS
namespace eval scan_reorder {
    variable skew_weight 1.0
    variable x
    variable y
    variable arrival
}

# Step from one leaf to the next: centroid distance in um, plus the weighted lateness in
# ps of the next leaf's clock. The chain ends have no arrival.
proc scan_step_cost {from to} {
    upvar #0 scan_reorder::x x scan_reorder::y y scan_reorder::arrival arrival
    set cost [expr {abs($x($to) - $x($from)) + abs($y($to) - $y($from))}]
    if {$arrival($from) ne "" && $arrival($to) ne ""} {
        set cost [expr {$cost + $::scan_reorder::skew_weight * max(0.0, $arrival($to) - $arrival($from))}]
    }
    return $cost
}

proc scan_tour_cost {tour} {
    set cost 0.0
    for {set index 1} {$index < [llength $tour]} {incr index} {
        set cost [expr {$cost + [scan_step_cost [lindex $tour $index-1] [lindex $tour $index]]}]
    }
    return $cost
}

# A run of one to three leaves moves to another place, or a stretch of leaves is walked
# backwards, whenever that saves anything. The first and last nodes stay. A reversed
# stretch is costed step by step, since the skew term makes the cost depend on direction.
proc improve_leaf_tour {tour} {
    set passes 0
    set improved 1
    while {$improved && $passes < 20} {
        set improved 0
        incr passes

        # Reversals
        for {set first 1} {$first < [llength $tour] - 2} {incr first} {
            set before [lindex $tour $first-1]
            set forward 0.0
            set backward 0.0
            for {set last [expr {$first + 1}]} {$last < [llength $tour] - 1} {incr last} {
                set forward [expr {$forward + [scan_step_cost [lindex $tour $last-1] [lindex $tour $last]]}]
                set backward [expr {$backward + [scan_step_cost [lindex $tour $last] [lindex $tour $last-1]]}]
                set after [lindex $tour $last+1]
                set old_cost [expr {[scan_step_cost $before [lindex $tour $first]] + $forward + [scan_step_cost [lindex $tour $last] $after]}]
                set new_cost [expr {[scan_step_cost $before [lindex $tour $last]] + $backward + [scan_step_cost [lindex $tour $first] $after]}]
                if {$new_cost < $old_cost - 0.01} {
                    set tour [lreplace $tour $first $last {*}[lreverse [lrange $tour $first $last]]]
                    set improved 1
                    set forward 0.0
                    set backward 0.0
                    for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
                        set forward [expr {$forward + [scan_step_cost [lindex $tour $index-1] [lindex $tour $index]]}]
                        set backward [expr {$backward + [scan_step_cost [lindex $tour $index] [lindex $tour $index-1]]}]
                    }
                }
            }
        }

        # Moves
        foreach length {1 2 3} {
            set index 1
            while {$index + $length < [llength $tour]} {
                set last_index [expr {$index + $length - 1}]
                set previous [lindex $tour $index-1]
                set first [lindex $tour $index]
                set last [lindex $tour $last_index]
                set next [lindex $tour $last_index+1]
                set saving [expr {[scan_step_cost $previous $first] + [scan_step_cost $last $next] - [scan_step_cost $previous $next]}]
                set segment [lrange $tour $index $last_index]
                set rest [lreplace $tour $index $last_index]
                set moved 0
                for {set place 0} {$place < [llength $rest] - 1} {incr place} {
                    if {$place == $index - 1} continue
                    set before [lindex $rest $place]
                    set after [lindex $rest $place+1]
                    set added [expr {[scan_step_cost $before $first] + [scan_step_cost $last $after] - [scan_step_cost $before $after]}]
                    if {$added < $saving - 0.01} {
                        set tour [linsert $rest $place+1 {*}$segment]
                        set moved 1
                        set improved 1
                        break
                    }
                }
                if {!$moved} {
                    incr index
                }
            }
        }
    }
    return $tour
}

# REORDER
# Once the tree exists the chains are cut again by leaf net. As at stitching, the flops
# go to four columns of four chains, but taken leaf by leaf, so that a leaf is split only
# where a chain must end for balance. Each chain then visits its leaves one at a time,
# every flop of a leaf before the next. A step between leaves costs its length in um plus
# skew_weight um for every ps by which the next leaf's clock arrives later, because a
# later capture clock is what makes a shift hop miss hold.
proc reorder_scan_chains {report {skew_weight 1.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The arrivals at the clock pins still differ by leaf on an ideal clock, so an SDC read
    # before the tree was built would go unnoticed without this check.
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            error "clock [get_property $clock name] is ideal: the reorder needs the propagated tree"
        }
    }

    # Chains as stitched
    set old_chains [trace_scan_chains]
    scan_chain_figures before $old_chains

    # Chain ends
    # The first SI of chain i stays on the net that scan_in[i] reaches through its port
    # buffer. The pin that leads to scan_out[i] moves to the new last flop.
    set heads {}
    set tails {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set first [lindex $old_chains $chain 0]
        lappend heads [[$first findITerm SI] getNet]
        set pin [$block findBTerm scan_out\[$chain\]]
        set net [$pin getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![scan_repeater $driver] || [llength [net_loads $net]] != 1} break
            set pin [input_iterm_of $driver]
            set net [$pin getNet]
        }
        lappend tails $pin
    }

    # Flops and leaves
    set arrivals [scan_clock_arrivals]
    set flops {}
    set leaf_members {}
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        set name [$inst getName]
        if {![dict exists $arrivals $name]} {
            error "no clock arrival for scan flop $name"
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [flop_center $inst] x y
        dict set flops $name [list $inst $x $y $leaf]
        dict lappend leaf_members $leaf $name
    }
    set leaf_arrival {}
    set leaf_x {}
    set leaf_y {}
    dict for {leaf names} $leaf_members {
        set sum_arrival 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach name $names {
            lassign [dict get $flops $name] inst x y
            set sum_arrival [expr {$sum_arrival + [dict get $arrivals $name]}]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $names]
        dict set leaf_arrival $leaf [expr {$sum_arrival / $count}]
        dict set leaf_x $leaf [expr {$sum_x / $count}]
        dict set leaf_y $leaf [expr {$sum_y / $count}]
    }
    set total [dict size $flops]
    set values [dict values $leaf_arrival]
    puts [format "scan reorder: %d scan flops on %d leaf nets, leaf arrivals %.1f to %.1f ps" $total \
        [dict size $leaf_members] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

    # Chain sizes
    set sizes {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend sizes [expr {$total / 16 + ($chain < $total % 16 ? 1 : 0)}]
    }

    # Columns, then chains, by leaf position
    set by_x [lsort -real -index 1 [lmap leaf [dict keys $leaf_members] {list $leaf [dict get $leaf_x $leaf]}]]
    set sequence {}
    foreach entry $by_x {
        lappend sequence {*}[dict get $leaf_members [lindex $entry 0]]
    }
    set members_of {}
    set taken 0
    for {set column 0} {$column < 4} {incr column} {
        set column_sizes [lrange $sizes [expr {4 * $column}] [expr {4 * $column + 3}]]
        set column_count [tcl::mathop::+ {*}$column_sizes]
        set column_flops [lrange $sequence $taken [expr {$taken + $column_count - 1}]]
        incr taken $column_count
        set groups {}
        foreach name $column_flops {
            dict lappend groups [lindex [dict get $flops $name] 3] $name
        }
        set by_y [lsort -real -index 1 [lmap leaf [dict keys $groups] {list $leaf [dict get $leaf_y $leaf]}]]
        set column_sequence {}
        foreach entry $by_y {
            lappend column_sequence {*}[dict get $groups [lindex $entry 0]]
        }
        set start 0
        foreach size $column_sizes {
            lappend members_of [lrange $column_sequence $start [expr {$start + $size - 1}]]
            incr start $size
        }
    }

    # Leaf tours
    # The leaves of a chain are first taken greedily from the port buffer on, and the tour
    # is then improved locally. It ends at the scan_out buffer, to keep the last hop short.
    set ::scan_reorder::skew_weight $skew_weight
    set new_chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set groups {}
        foreach name [lindex $members_of $chain] {
            dict lappend groups [lindex [dict get $flops $name] 3] $name
        }
        array unset ::scan_reorder::x
        array unset ::scan_reorder::y
        array unset ::scan_reorder::arrival
        dict for {leaf names} $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach name $names {
                lassign [dict get $flops $name] inst x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set ::scan_reorder::x($leaf) [expr {$sum_x / [llength $names] / $dbu}]
            set ::scan_reorder::y($leaf) [expr {$sum_y / [llength $names] / $dbu}]
            set ::scan_reorder::arrival($leaf) [dict get $leaf_arrival $leaf]
        }
        set head_driver [net_driver [lindex $heads $chain]]
        if {$head_driver ne "NULL"} {
            lassign [flop_center $head_driver] head_x head_y
        } else {
            lassign [pin_location [$block findBTerm scan_in\[$chain\]]] head_x head_y
        }
        set tail [lindex $tails $chain]
        if {[$tail getObjectType] eq "dbBTerm"} {
            lassign [pin_location $tail] tail_x tail_y
        } else {
            lassign [flop_center [$tail getInst]] tail_x tail_y
        }
        foreach {node x y} [list head $head_x $head_y tail $tail_x $tail_y] {
            set ::scan_reorder::x($node) [expr {$x / double($dbu)}]
            set ::scan_reorder::y($node) [expr {$y / double($dbu)}]
            set ::scan_reorder::arrival($node) ""
        }

        set tour [list head]
        set left [dict keys $groups]
        while {[llength $left]} {
            set best ""
            foreach leaf $left {
                set cost [scan_step_cost [lindex $tour end] $leaf]
                if {$best eq "" || $cost < $best_cost} {
                    set best $leaf
                    set best_cost $cost
                }
            }
            lappend tour $best
            set left [lsearch -all -inline -not -exact $left $best]
        }
        lappend tour tail
        set greedy_cost [scan_tour_cost $tour]
        set tour [improve_leaf_tour $tour]
        puts [format "scan reorder: chain %2d %3d leaves, tour cost %.0f greedy, %.0f improved" \
            $chain [dict size $groups] $greedy_cost [scan_tour_cost $tour]]

        # Flops of each leaf in nearest neighbour order, entered at the flop nearest the last one
        set current_x $head_x
        set current_y $head_y
        set order {}
        foreach leaf [lrange $tour 1 end-1] {
            set remaining [dict get $groups $leaf]
            while {[llength $remaining]} {
                set best_distance ""
                foreach candidate $remaining {
                    lassign [dict get $flops $candidate] inst x y
                    set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best_distance $distance
                        set name $candidate
                    }
                }
                lappend order $name
                lassign [dict get $flops $name] inst current_x current_y
                set remaining [lsearch -all -inline -not -exact $remaining $name]
            }
        }
        lappend new_chains [lmap name $order {lindex [dict get $flops $name] 0}]
    }

    # Membership
    check_scan_membership $new_chains
    set lengths [lmap members $new_chains {llength $members}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "reordered chains run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }

    # Stitching
    # Every SI leaves its net first. Buffers that fed only SI pins then drive nothing and
    # are removed once the new chains are in place.
    set old_nets {}
    foreach members $old_chains {
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            lappend old_nets [$scan_input getNet]
            $scan_input disconnect
        }
    }
    for {set chain 0} {$chain < 16} {incr chain} {
        set previous [lindex $heads $chain]
        foreach inst [lindex $new_chains $chain] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set tail [lindex $tails $chain]
        if {[$tail getNet] ne $previous} {
            $tail disconnect
            $tail connect $previous
        }
    }

    # Unloaded repeaters
    # A net can be listed twice, so destroyed nets are remembered and passed over.
    set removed 0
    set destroyed {}
    set old_nets [lsort -unique $old_nets]
    while {[llength $old_nets]} {
        set old_nets [lassign $old_nets net]
        if {$net eq "NULL" || [dict exists $destroyed $net] || [llength [net_loads $net]]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            if {![llength [$net getITerms]]} {
                dict set destroyed $net 1
                odb::dbNet_destroy $net
            }
            continue
        }
        if {![scan_repeater $driver]} continue
        set input [[input_iterm_of $driver] getNet]
        odb::dbInst_destroy $driver
        dict set destroyed $net 1
        odb::dbNet_destroy $net
        incr removed
        lappend old_nets $input
    }
    puts "scan reorder: $removed repeaters left without a load removed"

    # Check against the netlist
    set traced [trace_scan_chains]
    for {set chain 0} {$chain < 16} {incr chain} {
        if {[lmap inst [lindex $traced $chain] {$inst getName}] ne [lmap inst [lindex $new_chains $chain] {$inst getName}]} {
            error "scan chain $chain as traced differs from its new order"
        }
    }
    scan_chain_figures after $new_chains

    # Chain report
    file mkdir [file dirname $report]
    set file [open $report w]
    for {set chain 0} {$chain < 16} {incr chain} {
        set members [lindex $new_chains $chain]
        set length [llength $members]
        puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length [expr {$length % 2 ? "inverting" : "non-inverting"}]"
        foreach inst $members {
            puts $file "  [$inst getName]"
        }
    }
    close $file
    return $new_chains
}
