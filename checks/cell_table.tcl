read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set report [open $::env(CHECK_TABLE) w]
set die [$block getDieArea]
puts $report "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $report "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]"
}

# MASTERS
# Count, size and number of signal pins of every master in use. A master without signal
# pins (tap, fill, decap) has no function.
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set db [ord::get_db]
dict for {name count} $counts {
    set master [$db findMaster $name]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    puts $report "master $name [$master getType] [$master isBlock] $count [$master getWidth] [$master getHeight] $signals"
}
close $report
