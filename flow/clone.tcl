source flow/setup.tcl
load_stage global_place
read_constraints $func_sdc
setup_parasitics
estimate_parasitics -placement

# REGISTER CLONING
# Phase, offset, coefficient, weight and mode-select registers and the reset tree fan out
# to every lane and tap. Synthesis and the placer drive them through buffer trees, which
# count as the register's loads. Each register whose tree reaches more than the limit is
# copied instead: the tree goes, the sinks are split into groups of nearby pins, and each
# group gets a copy of its own, with one inverter for the sinks that took the tree's
# inverted value. One load of every register is kept for its place in a scan chain.
set limit 24
set budget [expr {$limit - 1}]
set group_size [expr {$budget - 1}]
set block [ord::get_db_block]
set db [ord::get_db]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUFx|HB[0-9]x|INVx)} [[$inst getMaster] getName]]
}

# The synchronizer's flops are left to buffering: a copy of either stage would give the
# first stage a second load.
proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Direct loads of a register's output. Until the chains are stitched, the register's own
# SI hangs on its output and is not counted.
proc direct_loads {inst} {
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Sinks behind the register's buffers and inverters, as {pin inverted} pairs, and the
# repeaters passed on the way.
proc tree_of {inst} {
    set sinks {}
    set repeaters {}
    set front [list [list [[output_iterm $inst] getNet] 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            lappend sinks [list $bterm $inverted]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            if {[is_repeater $load] && [[output_iterm $load] getNet] ne "NULL"} {
                lappend repeaters $load
                set flip [string match INV* [[$load getMaster] getName]]
                lappend front [list [[output_iterm $load] getNet] [expr {$inverted ^ $flip}]]
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
    }
    return [list $sinks $repeaters]
}

proc pin_slack {inst} {
    set pin [sta::find_pin "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"]
    return [get_property $pin slack_max]
}

proc unique_name {kind base} {
    set serial 0
    while {[$::block find$kind ${base}_clone$serial] ne "NULL"} {
        incr serial
    }
    return ${base}_clone$serial
}

# Fanout and slack of every register before cloning.
set before {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set before [$inst getName] [list [llength [lindex [tree_of $inst] 0]] [pin_slack $inst]]
    }
}

set copies_of {}
set sinks_when_cloned {}
for {set pass 1} {$pass <= 6} {incr pass} {
    set over {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set tree [tree_of $inst]
        if {[llength [lindex $tree 0]] > $budget} {
            lappend over [list $inst {*}$tree]
        }
    }
    if {![llength $over]} break
    puts "clone pass $pass: [llength $over] registers reach more than $budget sinks"

    foreach entry $over {
        lassign $entry inst sinks repeaters
        set name [$inst getName]
        set net [[output_iterm $inst] getNet]
        if {![dict exists $sinks_when_cloned $name]} {
            dict set sinks_when_cloned $name [llength $sinks]
        }

        # Take the tree down, so that every sink hangs loose.
        foreach sink $sinks {
            [lindex $sink 0] disconnect
        }
        foreach repeater $repeaters {
            set output_net [[output_iterm $repeater] getNet]
            odb::dbInst_destroy $repeater
            if {$output_net ne $net && $output_net ne "NULL" && ![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
                odb::dbNet_destroy $output_net
            }
        }

        # The group nearest the register stays with it.
        set count [expr {int(ceil([llength $sinks] / double($group_size)))}]
        set groups [split_sinks $sinks $count]
        lassign [pin_location [output_iterm $inst]] own_x own_y
        set nearest 0
        set best -1
        for {set index 0} {$index < $count} {incr index} {
            lassign [centroid [lmap sink [lindex $groups $index] {lindex $sink 0}]] x y
            set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }

        set copies {}
        for {set index 0} {$index < $count} {incr index} {
            set group [lindex $groups $index]
            if {$index == $nearest} {
                set driver $inst
                set driven $net
            } else {
                set driver [odb::dbInst_create $block [$inst getMaster] [unique_name Inst $name]]
                set driven [odb::dbNet_create $block [unique_name Net [$net getName]]]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    set pin [$driver findITerm [[$iterm getMTerm] getName]]
                    $pin connect [expr {[$iterm getNet] eq $net ? $driven : [$iterm getNet]}]
                }
                [output_iterm $driver] connect $driven
                place_at $driver [lmap sink $group {lindex $sink 0}]
                lappend copies $driver
            }
            set inverted {}
            foreach sink $group {
                lassign $sink pin flip
                if {$flip} {
                    lappend inverted $pin
                } else {
                    $pin connect $driven
                }
            }
            if {[llength $inverted]} {
                set flavor [lindex [split [[$inst getMaster] getName] _] end]
                set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] [unique_name Inst ${name}_inv]]
                set inverted_net [odb::dbNet_create $block [unique_name Net [$net getName]_inv]]
                [$inverter findITerm A] connect $driven
                [$inverter findITerm Y] connect $inverted_net
                foreach pin $inverted {
                    $pin connect $inverted_net
                }
                place_at $inverter $inverted
            }
        }
        dict lappend copies_of $name {*}$copies
    }
}
connect_supplies

# REPORT
estimate_parasitics -placement
file mkdir $build_dir/reports
set report [open $build_dir/reports/clone.txt w]
puts $report [format "%-64s %7s %7s %7s %6s %9s %9s" register master sinks copies loads slack_ps after_ps]
set remaining 0
foreach inst [$block getInsts] {
    if {[is_register $inst] && [llength [direct_loads $inst]] > $budget} {
        puts "still over $budget: [$inst getName] with [llength [direct_loads $inst]] loads"
        incr remaining
    }
}
dict for {name copies} $copies_of {
    set group [concat [list [$block findInst $name]] $copies]
    set most [tcl::mathfunc::max {*}[lmap inst $group {llength [direct_loads $inst]}]]
    set slack [tcl::mathfunc::min {*}[lmap inst $group {pin_slack $inst}]]
    lassign [dict get $before $name] start slack_before
    set master [lindex [split [[[$block findInst $name] getMaster] getName] _] 0]
    puts $report [format "%-64s %7s %7d %7d %6d %9.1f %9.1f" $name $master [dict get $sinks_when_cloned $name] [llength $copies] $most $slack_before $slack]
}
close $report
puts "cloned [dict size $copies_of] registers; report in $build_dir/reports/clone.txt"
if {$remaining} {
    error "$remaining registers still drive more than $budget loads before stitching"
}

report_stage_timing clone
write_db $build_dir/clone.odb
