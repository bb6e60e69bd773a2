source flow/setup.tcl
read_cell_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# REPEATERS
# Buffers and inverters are known from their Liberty function, so a tree counts through
# every kind (BUF, HB, INV) whatever its name.
set repeaters {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cells [get_lib_cells -quiet */$master_name]
    if {[llength $cells] && ([[lindex $cells 0] is_buffer] || [[lindex $cells 0] is_inverter])} {
        dict set repeaters $master_name 1
    }
}

proc outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

# LOADS
# Every flip-flop counts, clock gates and macros aside. Its load count is the number of
# input pins and ports behind its output nets, passing through buffers and inverters.
set report [open $::env(CHECK_LOADS) w]
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    incr registers
    set loads 0
    set passed 0
    set front [lmap iterm [outputs $inst] {$iterm getNet}]
    while {[llength $front]} {
        set front [lassign $front net]
        incr loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $repeaters [[$load getMaster] getName]] && [llength [outputs $load]]} {
                incr passed
                lappend front {*}[lmap output [outputs $load] {$output getNet}]
            } else {
                incr loads
            }
        }
    }
    puts $report "[$inst getName]\t[$master getName]\t$loads\t$passed"
}
close $report
puts "registers $registers"
puts "repeater masters [dict size $repeaters]"
