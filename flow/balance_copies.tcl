# COPY BALANCE
# The clone stage puts each register copy at the centre of its group of sinks, so the
# whole wire from the logic that feeds the register to a far group lies before the copy,
# on its D path. Where that path fails and the copy's output paths have slack, the copy
# moves back along the line towards the original register, which sits at that logic, by
# the share of the distance that gives both sides the same slack. The wire's delay per
# micron is the copy's own: its D arrival less the original's, over the distance between
# them, and the output side is taken to gain the same delay per micron that the D side
# loses. The buffers between the logic and the group's D pins that feed nothing else are
# taken out, so that the caller's repair_design buffers the D net on its new span. A copy
# whose D wire takes under 10 ps stays: the move could gain no more than that, about what
# legalization costs, and would take the copy away from its sinks.
# Sourced with parasitics estimated on placement; the caller runs repair_design again.

proc copy_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return NULL
}

proc worst_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match BUFx* [[$inst getMaster] getName]]}]
}

# The buffers between a register group's D logic and its D pins that feed nothing else:
# from the copy's D pin up through buffers to the logic's own net, then down every branch.
# A buffer is taken when each of its loads is a D pin of the group or a buffer taken.
proc group_d_buffers {inst group} {
    set net [[$inst findITerm D] getNet]
    while {[is_buffer [net_driver $net]]} {
        set net [[[net_driver $net] findITerm A] getNet]
    }
    return [lindex [pure_buffers_below $net $group] 1]
}

# Whether every load of the net is a group D pin or a pure buffer, and the pure buffers.
proc pure_buffers_below {net group} {
    set pure 1
    set taken {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $group [$load getName]]} continue
        if {[is_buffer $load]} {
            lassign [pure_buffers_below [[$load findITerm Y] getNet] $group] below_pure below_taken
            lappend taken {*}$below_taken
            if {$below_pure} {
                lappend taken $load
                continue
            }
        }
        set pure 0
    }
    return [list $pure $taken]
}

proc buffer_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[is_buffer $inst]} {
            incr count
        }
    }
    return $count
}

proc balance_copies {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    set checked 0
    set copies_of {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {^(.*)_clone[0-9]+$} $name -> original_name]} {
            continue
        }
        set original [$block findInst $original_name]
        if {$original eq "NULL"} {
            continue
        }
        incr checked
        dict lappend copies_of $original_name $name
        set d_pin [sta::find_pin $name/D]
        set q_pin [copy_output_pin $inst]
        if {$q_pin eq "NULL"} {
            continue
        }
        set d_slack [get_property $d_pin slack_max]
        set q_slack [get_property $q_pin slack_max]
        if {$d_slack >= 0 || $q_slack <= $d_slack} {
            continue
        }
        set wire_delay [expr {[worst_arrival $d_pin] - [worst_arrival [sta::find_pin $original_name/D]]}]
        if {$wire_delay < 10.0} {
            continue
        }
        set share [expr {min(1.0, ($q_slack - $d_slack) / (2.0 * $wire_delay))}]
        lassign [$inst getLocation] x y
        lassign [$original getLocation] ox oy
        set new_x [expr {round($x + $share * ($ox - $x))}]
        set new_y [expr {round($y + $share * ($oy - $y))}]
        lappend moves [list $inst $new_x $new_y [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] $d_slack $q_slack $wire_delay $share $ox $oy]
    }

    # Every register of a moved copy's group, original and copies, by name.
    set groups {}
    foreach move $moves {
        set original_name [regsub {_clone[0-9]+$} [[lindex $move 0] getName] {}]
        if {![dict exists $groups $original_name]} {
            set group [dict create $original_name 1]
            foreach name [dict get $copies_of $original_name] {
                dict set group $name 1
            }
            dict set groups $original_name $group
        }
    }
    set buffers {}
    foreach move $moves {
        set inst [lindex $move 0]
        set original_name [regsub {_clone[0-9]+$} [$inst getName] {}]
        lappend buffers {*}[group_d_buffers $inst [dict get $groups $original_name]]
    }
    # remove_buffers takes every buffer of the block when it is given none, so the count is
    # checked.
    set buffers [lsort -unique $buffers]
    if {[llength $buffers]} {
        set before [buffer_count $block]
        remove_buffers {*}[lmap buffer $buffers {sta::find_instance [$buffer getName]}]
        set removed [expr {$before - [buffer_count $block]}]
        if {$removed > [llength $buffers]} {
            error "balance: [llength $buffers] D-side buffers named, $removed removed"
        }
        puts "balance: [llength $buffers] D-side buffers named, $removed removed"
    }
    set total 0.0
    foreach move $moves {
        lassign $move inst new_x new_y distance d_slack q_slack wire_delay share ox oy
        $inst setLocation $new_x $new_y
        set total [expr {$total + $distance}]
        puts [format "balance: %-64s D %7.1f ps, output %7.1f ps, D wire %6.1f ps, moved %6.1f um" [$inst getName] $d_slack $q_slack $wire_delay $distance]
    }
    puts [format "balance: %d of %d register copies moved, %.1f um on average" \
        [llength $moves] $checked [expr {[llength $moves] ? $total / [llength $moves] : 0.0}]]
}
