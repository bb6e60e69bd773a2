source flow/setup.tcl
load_stage clone

# SCAN CHAINS
# 16 chains, balanced within one flop and stitched by location: the flops are cut into
# four columns and each column into four chains, and a chain runs through its region in
# bands of 10 um, alternating direction. SDFH has only QN, so every stage inverts and a
# chain of odd length inverts its data.
set chains 16
set band 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[string match DFF* $master]} {
        puts "not in a chain: [$inst getName] ($master)"
    }
}
set total [llength $flops]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

set ordered {}
set taken 0
set by_x [lsort -integer -index 1 $flops]
for {set column 0} {$column < 4} {incr column} {
    set column_sizes [lrange $sizes [expr {4 * $column}] [expr {4 * $column + 3}]]
    set column_count [tcl::mathop::+ {*}$column_sizes]
    set by_y [lsort -integer -index 2 [lrange $by_x $taken [expr {$taken + $column_count - 1}]]]
    incr taken $column_count
    set start 0
    foreach size $column_sizes {
        set members [lrange $by_y $start [expr {$start + $size - 1}]]
        incr start $size
        set keyed {}
        foreach member $members {
            lassign $member inst x y
            set row [expr {int($y / ($band * $dbu))}]
            lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        lappend ordered [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $entry 0}]
    }
}

# STITCHING
# Chain i runs from scan_in[i] to scan_out[i]. Each SI leaves the flop's own output, which
# held it since the scan swap, for the previous flop's output. The scan outputs leave their
# tie cell for the last flop of their chain.
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $ordered $chain]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set scan_output [$block findBTerm scan_out\[$chain\]]
    set tie [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if {![llength [$tie getITerms]] || [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        foreach iterm [$tie getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
    }
    set length [llength $members]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length [expr {$length % 2 ? "inverting" : "non-inverting"}]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, 27,000 pins. The resizer's own buffering
# of that net had not ended after 25 minutes, so the tree is built here: the loads are
# split by location into groups of 22, each behind a buffer at its centre, level by level
# up to the port.
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set levels 0
set buffers 0
while {[llength $loads] > 22} {
    set drivers {}
    foreach group [split_sinks $loads [expr {int(ceil([llength $loads] / 22.0))}]] {
        set buffer [odb::dbInst_create $block $enable_buffer scan_en_buffer_$buffers]
        set net [odb::dbNet_create $block scan_en_net_$buffers]
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        place_at $buffer $group
        lappend drivers [$buffer findITerm A]
        incr buffers
    }
    set loads $drivers
    incr levels
}
connect_supplies
puts "scan enable: $buffers buffers in $levels levels"

# LEGALIZATION
# Global placement stops short of its overflow target and leaves some cells, clones and
# enable buffers over the notch, so the stitched design is legalized for the checks that
# read it.
detailed_placement
check_placement

# CHECKS
set lengths [lmap members $ordered {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $total flops in $chains chains of $shortest to $longest"
if {$longest - $shortest > 1} {
    error "chains differ by more than one flop"
}

read_constraints $func_sdc
setup_parasitics
check_constrained
estimate_parasitics -placement
report_stage_timing scan_stitch

write_db $build_dir/scan_stitch.odb
