# Usage: openroad -no_init -exit flow/check_scan_enable.tcl, with TIMD_PLACED naming a
# database with its scan chains and TIMD_SHIFT_SDC the shift-mode constraints.
source flow/setup.tcl

read_db [env_or_default TIMD_PLACED $build_dir/scan_stitch.odb]
read_constraints [env_or_default TIMD_SHIFT_SDC constraints/timd_shift.sdc]

# ENABLE PINS
# Every scan flop's SE and every clock gate's SE must be reached by a timed path, for setup
# and for hold. A pin held constant or left unconstrained has no finite slack.
set enable_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
        incr enable_cells
    }
}
set enable_pins [get_pins -hierarchical */SE]
set untimed 0
set worst_setup 1e30
set worst_hold 1e30
foreach pin $enable_pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e6 || abs($hold) > 1e6} {
        if {$untimed < 10} {
            puts "MISS [get_full_name $pin] is not timed (setup $setup, hold $hold)"
        }
        incr untimed
        continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}

set count [llength $enable_pins]
if {$enable_cells == 0 || $count != $enable_cells} {
    puts "SCAN ENABLE FAIL: $count SE pins found for $enable_cells scan flops and clock gates"
    exit 1
}
if {$untimed > 0} {
    puts "SCAN ENABLE FAIL: $untimed of $count enable pins are not timed from scan_en"
    exit 1
}
puts [format "SCAN ENABLE PASS: %d enable pins timed, worst setup %.1f ps, worst hold %.1f ps" \
    $count $worst_setup $worst_hold]
