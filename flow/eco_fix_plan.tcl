source flow/setup.tcl
source flow/timer_names.tcl
# The stage runs in rounds, each on the database and extraction that the one before wrote
# (TIMD_FIX_IN), under a name of its own (TIMD_FIX_NAME) for its plan and its new cells.
set fix_in [env_or_default TIMD_FIX_IN eco]
set fix_name [env_or_default TIMD_FIX_NAME eco_fix]
# Taps (below) are taken in the first round only. A tap moves a pin onto the run's first
# net, which the timer then reads without its wire, so the plan cannot see what the tap
# costs the net's other loads: on run p12_eco_fix four taps took u_fetch/_12497_ from
# 29.7 to 39.0 fF (5.8 fF of it the pins of two BUFx12f), and its far load
# u_fetch/_16980_/A2 read a slew of 137 ps on the worst path. The second round reads that
# net extracted and takes only the edits that keep the nets' connections or give a new
# net of its own.
set fix_taps [env_or_default TIMD_FIX_TAPS 1]
load_stage $fix_in
set ::clock_tree_built 1
read_constraints $func_sdc

# LAST FIXES ON THE ROUTED WIRES
# The ECO stage repairs on placement estimates and then routes over a thousand nets again,
# so a few misses come out of its route that no earlier step saw: on run p10_eco, hold at
# FF by up to 5.6 ps at four u_ref_shift inputs (their setup slack at SS 36 to 78 ps) and
# slew at SS up to 0.3254 ns at four loads of one net. Here the timer reads the stage's
# own extraction, which gave exactly the sign-off's figures on that run. The cells that it
# asks for are written to a plan, which the eco_fix stage carries out in a session of its
# own, so that no parasitics are held beside the router.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$fix_in.spef
}
set block [ord::get_db_block]
puts [format "eco_fix_plan: before: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast]]
set plan {}

# SLEW MADE BY THE WIRE
# A stronger driver does not help where the wire makes the slew: on p10_eco the net
# u_template_store/_09840_, taken from BUFx2 to BUFx4 in the eco_vt stage, read 121.6 ps
# at its output and 312 to 325 ps at six loads 30 to 45 um east, over 36.7 fF of wire.
# A net with a load over the bound below at SS and a driver under 60% of that slew has
# its loads over 75% of the worst grouped into boxes of the span below, and each group
# with a load over the bound gets a buffer at its centre. Any other pin over the bound
# is listed. The bound lies 20 ps under the sign-off's 0.32 ns, since the net is routed
# again.
set slew_bound_ps [env_or_default TIMD_FIX_SLEW_BOUND 300]
set split_span [expr {20 * [$block getDbUnitsPerMicron]}]
set split_cell BUFx4f_ASAP7_75t_SL
set slew_nets {}
foreach item [slew_violations $slew_bound_ps slow] {
    lassign $item pin slew
    set net [timer_net $pin]
    if {$net eq ""} {
        puts "eco_fix_plan: slew left: [get_full_name $pin] $slew ps, no net"
        continue
    }
    set name [get_full_name $net]
    if {![dict exists $slew_nets $name] || [lindex [dict get $slew_nets $name] 0] < $slew} {
        dict set slew_nets $name [list $slew $net]
    }
}

# Groups of pins, each within a square of the given span, taken west to east.
proc pin_groups {iterms span} {
    set placed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $x $y $iterm]
    }
    set groups {}
    foreach item [lsort -integer -index 0 $placed] {
        lassign $item x y iterm
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] x0 y0 x1 y1 members
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
                lset groups $i [list $nx0 $ny0 $nx1 $ny1 [linsert $members end $iterm]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y $x $y [list $iterm]]
        }
    }
    return [lmap group $groups {lindex $group 4}]
}

set split_buffers 0
dict for {name item} $slew_nets {
    lassign $item worst net
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_slew [expr {[llength $drivers] == 1 ? [get_property [lindex $drivers 0] slew_max] : ""}]
    set db_net [expr {[llength $drivers] == 1 ? [[sta::sta_to_db_pin [lindex $drivers 0]] getNet] : "NULL"}]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || ![string is double -strict $driver_slew] \
            || $driver_slew >= 0.6 * $worst} {
        puts [format "eco_fix_plan: slew left: net %s, %.1f ps at SS, driver %s ps" $name $worst $driver_slew]
        continue
    }
    set far {}
    set over {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [get_property $load slew_max]
        if {![string is double -strict $slew] || $slew <= 0.75 * $worst} continue
        set iterm [sta::sta_to_db_pin $load]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend far $iterm
        if {$slew > $slew_bound_ps} {
            dict set over $iterm 1
        }
    }
    set buffers 0
    foreach iterms [pin_groups $far $split_span] {
        set any_over 0
        foreach iterm $iterms {
            if {[dict exists $over $iterm]} {
                set any_over 1
            }
        }
        if {!$any_over} continue
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        incr split_buffers
        incr buffers
        set far_net [odb::dbNet_create $block ${fix_name}_slewnet_$split_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_cell] ${fix_name}_slewbuf_$split_buffers]
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $far_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $far_net
        }
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        lappend plan [list split [$db_net getName] $split_cell [expr {$x / [llength $iterms]}] \
            [expr {$y / [llength $iterms]}] [lmap iterm $iterms {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    puts [format "eco_fix_plan: slew: net %s, driver %.1f ps, loads up to %.1f ps at SS: %d far loads, %d buffers" \
        $name $driver_slew $worst [llength $far] $buffers]
}
puts [format "eco_fix_plan: slew: %d nets with a pin over %s ps at SS, %d buffers" \
    [dict size $slew_nets] $slew_bound_ps $split_buffers]

# HOLD
# Each register input under the margin at either corner gets the delay cell that its miss
# asks for at FF, or a smaller one, if the timer still reads 5 ps of setup at SS through
# it. The new net carries no parasitics, so the timer reads it as a wire of no delay. An
# input that no cell fits is listed.
set hold_margin_ps [env_or_default TIMD_FIX_HOLD_MARGIN 3]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set misses {}
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $hold_margin_ps] {
        set pin [$path_end pin]
        set key [get_full_name $pin]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $misses $key] || [lindex [dict get $misses $key] 1] > $slack} {
            dict set misses $key [list $pin $slack]
        }
    }
}
set hold_added 0
dict for {key item} $misses {
    lassign $item pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
        puts [format "eco_fix_plan: hold left: %s, %.1f ps, not a cell input" $key $slack]
        continue
    }
    set need [expr {$hold_margin_ps - $slack}]
    set index [expr {min(3, max(0, int(ceil(($need - 10.0) / 8.0))))}]
    set net [$iterm getNet]
    set placed ""
    for {} {$index >= 0} {incr index -1} {
        set cell [lindex $hold_cells $index]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${fix_name}_hold_[expr {$hold_added + 1}]]
        set hold_net [odb::dbNet_create $block ${fix_name}_holdnet_[expr {$hold_added + 1}]]
        $iterm disconnect
        $iterm connect $hold_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $hold_net
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup >= 5.0} {
            set placed $cell
            break
        }
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $hold_net
    }
    if {$placed eq ""} {
        puts [format "eco_fix_plan: hold left: %s, %.1f ps, no delay cell leaves 5 ps of setup at SS" $key $slack]
        continue
    }
    incr hold_added
    lappend plan [list hold [[$iterm getInst] getName] [[$iterm getMTerm] getName] $placed]
    puts [format "eco_fix_plan: hold: %s, %.1f ps: %s, setup %.1f ps at SS" $key $slack $placed $setup]
}
puts [format "eco_fix_plan: hold: %d inputs under %s ps, %d delay cells" [dict size $misses] $hold_margin_ps $hold_added]


# SETUP
# The worst path to each failing endpoint at SS goes to flow/eco_fix_setup.py, which
# names the edits that the path shows a cause for (see that script): a pin taken off a
# winding run of buffers onto the run's first net, a buffer at the midpoint of a long
# wire, a larger size for a slow buffer, SLVT for a logic cell of another flavor. Each
# edit makes a path faster, so it is taken only where the paths through the pins that it
# speeds up keep more hold slack at FF and at SS than the delay that it can remove (for
# a tap, the run's delay; for a midpoint buffer, half the wire's; for a resize, half the
# stage's; for a swap, 35% of it) plus 5 ps. The edits are made here too, so that the
# next round reads them, though the nets of a tap or a new buffer carry no parasitics
# until the route.
proc hold_through {pins} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -through $pins \
                -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [$path_end slack] * 1e12)}]
        }
    }
    return $worst
}
proc db_pin {name} {
    return [sta::sta_to_db_pin [timer_pin $name]]
}
proc db_inst {name} {
    return [sta::sta_to_db_inst [timer_instance $name]]
}
proc pin_name {iterm} {
    return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set dbu [$block getDbUnitsPerMicron]
set repeat_cell BUFx12f_ASAP7_75t_SL
set taps 0
set repeats 0
set resizes 0
set vts 0
set edited {}
set named 0
# Four rounds: an edit can bring forward another path to the same endpoint, which the
# next round reads (up to five paths an endpoint, each through other pins).
for {set round 1} {$round <= 4} {incr round} {
set paths_file $build_dir/${fix_name}_setup_paths_$round.json
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 2000 \
    -endpoint_path_count 5 -unique_paths_to_endpoint -format json > $paths_file
set setup_lines [split [string trim [exec python3 flow/eco_fix_setup.py $paths_file]] \n]
foreach line $setup_lines {
    if {$line eq ""} continue
    set key [lrange $line 0 [dict get {tap 2 repeat 4 resize 1 vt 1} [lindex $line 0]]]
    if {[dict exists $edited $key]} continue
    dict set edited $key 1
    incr named
    switch [lindex $line 0] {
        tap {
            lassign $line kind inst_name pin_name driver_name driver_pin gain
            if {!$fix_taps} {
                puts [format "eco_fix_plan: setup left: tap %s/%s (%.1f ps through the run), no taps in this round" \
                    $inst_name $pin_name $gain]
                continue
            }
            set iterm [db_pin $inst_name/$pin_name]
            set driver [db_pin $driver_name/$driver_pin]
            set hold [hold_through [timer_pin $inst_name/$pin_name]]
            if {$hold < $gain + 5} {
                puts [format "eco_fix_plan: setup left: tap %s/%s, hold %.1f ps under %.1f ps" \
                    $inst_name $pin_name $hold [expr {$gain + 5}]]
                continue
            }
            set net [$driver getNet]
            $iterm disconnect
            $iterm connect $net
            incr taps
            lappend plan [list tap {*}[pin_name $iterm] {*}[pin_name $driver]]
            puts [format "eco_fix_plan: setup: tap %s/%s onto %s (%.1f ps through the run), hold %.1f ps" \
                $inst_name $pin_name [$net getName] $gain $hold]
        }
        repeat {
            lassign $line kind driver_name driver_pin load_name load_pin wire x y
            set driver [db_pin $driver_name/$driver_pin]
            set load [db_pin $load_name/$load_pin]
            set net [$driver getNet]
            if {[$load getNet] ne $net} {
                puts "eco_fix_plan: setup left: repeat $driver_name to $load_name, not one net any more"
                continue
            }
            # The loads nearer the far load than the driver go behind the buffer.
            lassign [$driver getAvgXY] ok dx dy
            lassign [$load getAvgXY] ok lx ly
            set far {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] ok ix iy
                if {abs($ix - $lx) + abs($iy - $ly) < abs($ix - $dx) + abs($iy - $dy)} {
                    lappend far $iterm
                }
            }
            set far_pins [lmap iterm $far {iterm_pin $iterm}]
            set hold [hold_through $far_pins]
            if {$hold < $wire / 2 + 5} {
                puts [format "eco_fix_plan: setup left: repeat %s to %s, hold %.1f ps under %.1f ps" \
                    $driver_name $load_name $hold [expr {$wire / 2 + 5}]]
                continue
            }
            incr repeats
            set bx [expr {round($x * $dbu)}]
            set by [expr {round($y * $dbu)}]
            set far_net [odb::dbNet_create $block ${fix_name}_repeatnet_$repeats]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repeat_cell] ${fix_name}_repeat_$repeats]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $far_net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $far_net
            }
            $buffer setLocation $bx $by
            lappend plan [list repeat [$net getName] $repeat_cell $bx $by [lmap iterm $far {pin_name $iterm}]]
            puts [format "eco_fix_plan: setup: repeat on %s (%.1f ps of wire to %s), %d loads behind it, hold %.1f ps" \
                [$net getName] $wire $load_name [llength $far] $hold]
        }
        resize {
            lassign $line kind inst_name stage
            set inst [db_inst $inst_name]
            set master [[$inst getMaster] getName]
            if {![regexp {^BUFx[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> flavor]} {
                error "setup: $inst_name is $master, not a buffer"
            }
            set output [timer_pin $inst_name/Y]
            set hold [hold_through $output]
            if {$hold < $stage / 2 + 5} {
                puts [format "eco_fix_plan: setup left: resize %s, hold %.1f ps under %.1f ps" \
                    $inst_name $hold [expr {$stage / 2 + 5}]]
                continue
            }
            set cell BUFx6f$flavor
            swap_master $inst_name $cell
            incr resizes
            lappend plan [list resize [$inst getName] $cell]
            puts [format "eco_fix_plan: setup: %s from %s to %s (stage %.1f ps), hold %.1f ps" \
                $inst_name $master $cell $stage $hold]
        }
        vt {
            lassign $line kind inst_name stage
            set inst [db_inst $inst_name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
                error "setup: $inst_name is $master, not of the low or regular threshold"
            }
            set cell ${stem}SL
            if {[[ord::get_db] findMaster $cell] eq "NULL"} {
                puts "eco_fix_plan: setup left: vt $inst_name, no $cell"
                continue
            }
            set output [get_pins -quiet -of_objects [timer_instance $inst_name] -filter "direction==output"]
            set hold [hold_through $output]
            if {$hold < 0.35 * $stage + 5} {
                puts [format "eco_fix_plan: setup left: vt %s, hold %.1f ps under %.1f ps" \
                    $inst_name $hold [expr {0.35 * $stage + 5}]]
                continue
            }
            swap_master $inst_name $cell
            incr vts
            lappend plan [list vt [$inst getName] $cell]
            puts [format "eco_fix_plan: setup: %s from %s to %s (stage %.1f ps), hold %.1f ps" \
                $inst_name $master $cell $stage $hold]
        }
        default {
            error "setup: unknown edit: $line"
        }
    }
}
puts [format "eco_fix_plan: setup round %d: setup %.1f ps at SS (changed nets without parasitics)" \
    $round [sta::worst_slack -max -corner slow]]
}
puts [format "eco_fix_plan: setup: %d edits named, %d taps, %d midpoint buffers, %d resizes, %d Vt swaps" \
    $named $taps $repeats $resizes $vts]

# REGISTER COPY OF u_desc_in/header[58]
# equiv leaves 149 registers undecided on every layout with this copy, and passed on the
# clone stage's database with the copy left out (runs/pass3.rst, runs/pass7.rst): the
# register is bit 2 of range_lo[0], which every write clears, so it holds only its
# power-up value until then, and the check cannot pair a copy that differs from the
# original only in that value. Its function loads go onto the original's output through
# a buffer at their centre; the copy keeps its place in the scan chain and nothing else.
# The clone stage copies this register in the netlists of both the RTL of commit 318b938
# (release 1.0) and the current RTL. A design without the copy is named as such, and the
# step goes on.
set merged_copies {{u_desc_in/header[58]$_SDFFCE_PN0P_$clone0} {u_desc_in/header[58]$_SDFFCE_PN0P_}}
set merge_cell BUFx4f_ASAP7_75t_SL
foreach {copy_name original_name} $merged_copies {
    if {[timer_instance_or_none $copy_name] eq ""} {
        puts "eco_fix_plan: merge: $copy_name is not in this design"
        continue
    }
    set copy [db_inst $copy_name]
    set original [db_inst $original_name]
    set copy_out ""
    set original_out ""
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set copy_out $iterm }
    }
    foreach iterm [$original getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set original_out $iterm }
    }
    if {$copy_out eq "" || $original_out eq ""} {
        error "merge: no output net on $copy_name or $original_name"
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [[$copy_out getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    # A round after the first finds the copy with no function load left.
    if {[llength $loads] == 0} {
        puts "eco_fix_plan: merge: $copy_name drives no function load"
        continue
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lappend plan [list merge [$copy getName] [$original getName] $merge_cell $x $y \
        [lmap iterm $loads {pin_name $iterm}]]
    puts "eco_fix_plan: merge: [llength $loads] loads of $copy_name onto $original_name through $merge_cell"
}


# PLAN
set file [open $build_dir/${fix_name}_plan.txt w]
foreach line $plan {
    puts $file $line
}
close $file
puts "eco_fix_plan: [llength $plan] edits written"
