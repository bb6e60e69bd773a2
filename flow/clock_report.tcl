source flow/setup.tcl

set fanout_limit [env_or_default CLOCK_FANOUT_LIMIT 24]
set slew_limit [env_or_default CLOCK_SLEW_LIMIT 60]
set database [env_or_default CLOCK_DB $build_dir/cts.odb]

read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
setup_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE WALK
# Every load below the clk port is one of: a buffer or delay cell (walked through), a clock
# gate (walked through, and its output becomes the branch's gate), a register or SRAM clock
# pin (a sink), or anything else, which is an error because the walk cannot class it.
proc driven_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set sinks {}             ;# {kind pin gate depth}
set leaf_sinks {}        ;# net -> register clock pins
set drivers {}           ;# {kind inst fanout}
set unclassed {}
set tree_cells 0
set dummy_loads 0
set clock_net [[$block findBTerm clk] getNet]
set pending [list [list $clock_net "" 0]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gate depth
    foreach iterm [driven_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend sinks [list sram $iterm $gate $depth]
        } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
            lappend sinks [list gate $iterm $gate $depth]
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend drivers [list gate $inst [llength [driven_loads $below]]]
                lappend pending [list $below $inst [expr {$depth + 1}]]
            }
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name]} {
            incr tree_cells
            set below [output_net $inst]
            if {$below eq "NULL"} {
                incr dummy_loads
                continue
            }
            set kind [expr {$gate eq "" ? "buffer" : "gated buffer"}]
            lappend drivers [list $kind $inst [llength [driven_loads $below]]]
            lappend pending [list $below $gate [expr {$depth + 1}]]
        } elseif {$pin_name eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            set kind [expr {$gate eq "" ? "ungated flop" : "gated flop"}]
            lappend sinks [list $kind $iterm $gate $depth]
            dict lappend leaf_sinks $net $iterm
        } else {
            lappend unclassed "[$inst getName]/$pin_name ($master_name)"
        }
    }
}
if {[llength $unclassed] > 0} {
    puts "unclassed clock loads: [llength $unclassed]"
    foreach name [lrange $unclassed 0 19] {
        puts "  $name"
    }
    error "the clock tree walk found loads it cannot class"
}

# ARRIVALS
# Late arrival and slew at the slow corner, which is the largest of the corners loaded.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc late_arrival {iterm} {
    set pin [sta_pin $iterm]
    return [get_property $pin arrival_max_rise]
}
proc late_slew {iterm} {
    set pin [sta_pin $iterm]
    return [get_property $pin slew_max_rise]
}

proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 0 0 0]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

set kinds {{ungated flop} gate {gated flop} sram}
foreach kind $kinds {
    dict set arrivals $kind {}
    dict set depths $kind {}
}
set slews {}
set gate_arrival {}
set gate_sinks {}
foreach sink $sinks {
    lassign $sink kind iterm gate depth
    set arrival [late_arrival $iterm]
    dict lappend arrivals $kind $arrival
    dict lappend depths $kind $depth
    set slew [late_slew $iterm]
    lappend slews [list $slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$kind eq "gate"} {
        dict set gate_arrival [[$iterm getInst] getName] $arrival
    }
    if {$gate ne ""} {
        dict lappend gate_sinks [$gate getName] $arrival
    }
}

# INSERTION BY BRANCH KIND
puts ""
puts "tree cells: $tree_cells buffers, $dummy_loads of them dummy loads, and [dict size $gate_arrival] clock gates"
puts "clock insertion at the slow corner (late arrival, ps)"
puts [format "%-14s %7s %7s %7s %7s %7s %6s" kind count min mean max spread levels]
foreach kind $kinds {
    lassign [summary [dict get $arrivals $kind]] count low mean high
    lassign [summary [dict get $depths $kind]] - shallow - deep
    puts [format "%-14s %7d %7.1f %7.1f %7.1f %7.1f %3d-%-2d" $kind $count $low $mean $high \
        [expr {$high - $low}] $shallow $deep]
}
set all_registers [concat [dict get $arrivals {ungated flop}] [dict get $arrivals {gated flop}] \
    [dict get $arrivals sram]]
lassign [summary $all_registers] count low mean high
puts [format "%-14s %7d %7.1f %7.1f %7.1f %7.1f" "every sink" $count $low $mean $high [expr {$high - $low}]]

# GATE FAMILIES
# Gates whose names differ only in their indices form one family.
set families {}
dict for {name arrival} $gate_arrival {
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} family
    dict lappend families $family $name
}
puts ""
puts "clock gate families (late arrival, ps)"
puts [format "%-58s %5s %15s %23s" family gates "gate CLK min-max" "sinks min / mean / max"]
dict for {family names} $families {
    set at_gate {}
    set below {}
    foreach name $names {
        lappend at_gate [dict get $gate_arrival $name]
        if {[dict exists $gate_sinks $name]} {
            lappend below {*}[dict get $gate_sinks $name]
        }
    }
    lassign [summary $at_gate] gates gate_low - gate_high
    lassign [summary $below] - sink_low sink_mean sink_high
    puts [format "%-58s %5d %7.1f-%-7.1f %7.1f %7.1f %7.1f" $family $gates $gate_low $gate_high \
        $sink_low $sink_mean $sink_high]
}

# SRAM CLOCK PINS
puts ""
foreach sink $sinks {
    lassign $sink kind iterm gate depth
    if {$kind eq "sram"} {
        puts [format "%-32s %7.1f ps, slew %5.1f ps" [[$iterm getInst] getName] [late_arrival $iterm] \
            [late_slew $iterm]]
    }
}

# LEAVES
# The earliest and latest leaf nets show whether a spread comes from the upper tree (the
# arrival at the leaf driver's input) or from the leaf net itself.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set leaves {}
dict for {net pins} $leaf_sinks {
    set at_sinks [lmap pin $pins {late_arrival $pin}]
    lassign [summary $at_sinks] count low mean high
    set driver [net_driver $net]
    set driver_input NULL
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            set driver_input $iterm
        }
    }
    lassign [pin_location $driver] x y
    lappend leaves [list $mean [$net getName] [[$driver getInst] getName] [late_arrival $driver_input] \
        $low $high [llength [driven_loads $net]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set leaves [lsort -real -index 0 $leaves]
puts ""
puts "leaf nets by mean register arrival (ps): driver input, sinks min / mean / max"
puts [format "%-44s %7s %7s %7s %7s %6s %15s" driver input min mean max loads location]
foreach leaf [concat [lrange $leaves 0 5] [lrange $leaves end-9 end]] {
    lassign $leaf mean net driver input low high loads x y
    puts [format "%-44s %7.1f %7.1f %7.1f %7.1f %6d (%6.1f,%6.1f)" $driver $input $low $mean $high $loads $x $y]
}

# ARRIVAL MAP
# Mean register arrival over 40 um tiles, south row first.
set tile [expr {40 * $dbu}]
set tiles {}
foreach sink $sinks {
    lassign $sink kind iterm
    if {$kind eq "gate"} continue
    lassign [pin_location $iterm] x y
    dict lappend tiles "[expr {$y / $tile}] [expr {$x / $tile}]" [late_arrival $iterm]
}
set die [$block getDieArea]
puts ""
puts "mean register arrival by 40 um tile (ps), rows from the south"
for {set row 0} {$row <= [$die yMax] / $tile} {incr row} {
    set line [format "y %3d:" [expr {$row * 40}]]
    for {set column 0} {$column <= [$die xMax] / $tile} {incr column} {
        if {[dict exists $tiles "$row $column"]} {
            lassign [summary [dict get $tiles "$row $column"]] - - mean
            append line [format " %5.0f" $mean]
        } else {
            append line "     ."
        }
    }
    puts $line
}

# FANOUT
puts ""
puts "fanout of tree drivers (limit $fanout_limit)"
set over {}
foreach kind {buffer {gated buffer} gate} {
    set counts {}
    foreach driver $drivers {
        lassign $driver driver_kind inst fanout
        if {$driver_kind ne $kind} continue
        lappend counts $fanout
        if {$fanout > $fanout_limit} {
            lappend over [format "%s %s (%s) drives %d" $kind [$inst getName] [[$inst getMaster] getName] $fanout]
        }
    }
    lassign [summary $counts] count - mean high
    puts [format "%-14s %6d drivers, mean %5.1f, worst %3d" $kind $count $mean $high]
}

# SLEW
# The sign-off limit holds at the typical corner. This session holds slow and fast only, so
# the slow-corner slew is reported as an upper bound of the typical one.
set slews [lsort -real -index 0 -decreasing $slews]
set slew_over 0
foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
        incr slew_over
    }
}
puts ""
puts [format "clock slew at sink pins, slow corner: %d pins over %s ps" $slew_over $slew_limit]
foreach entry [lrange $slews 0 4] {
    puts [format "  %6.1f %s" {*}$entry]
}

# VERDICT
if {[llength $over] > 0} {
    foreach line [lrange $over 0 19] {
        puts "  $line"
    }
    error "[llength $over] clock drivers exceed the fanout limit of $fanout_limit"
}
puts "clock fanout: every driver within $fanout_limit"
