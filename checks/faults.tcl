read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(CHECK_FAULT)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

switch -- $fault {
    bypass {
        # The 101st flop of chain 5 leaves the chain: its successor takes the scan data
        # that it received, so the chain is one flop shorter than the report says.
        set chain -1
        set members {}
        set report [open $::env(CHECK_CHAINS)]
        while {[gets $report line] >= 0} {
            if {[regexp {^chain (\d+) } $line -> chain]} continue
            if {$chain == 5} {
                lappend members [string trim $line]
            }
        }
        close $report
        set bypassed [$block findInst [lindex $members 100]]
        set successor [$block findInst [lindex $members 101]]
        if {$bypassed eq "NULL" || $successor eq "NULL"} {
            error "chain 5 of the report is not in the database"
        }
        set scan_data [[$bypassed findITerm SI] getNet]
        [$successor findITerm SI] disconnect
        [$successor findITerm SI] connect $scan_data
        puts "fault: [$bypassed getName] bypassed in chain 5"
    }
    loads {
        # Two buffers behind the first scan flop take 15 sink pins each from elsewhere, so
        # the flop reaches 30 more loads while driving only two more pins itself.
        set register {}
        set sinks {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {$register eq "" && [string match SDFH* [$master getName]]} {
                set register $inst
            } elseif {[llength $sinks] < 30 && [$master getType] eq "CORE" && [string match NAND2* [$master getName]]} {
                lappend sinks [$inst findITerm A]
            }
        }
        if {[llength $sinks] < 30} {
            error "not enough NAND2 cells to take loads from"
        }
        set net [output_net $register]
        set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
        for {set index 0} {$index < 2} {incr index} {
            set buffer [odb::dbInst_create $block $buffer_master fault_buffer_$index]
            set buffered [odb::dbNet_create $block fault_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            foreach pin [lrange $sinks [expr {15 * $index}] [expr {15 * $index + 14}]] {
                $pin disconnect
                $pin connect $buffered
            }
        }
        puts "fault: [$register getName] drives 30 more loads through two buffers"
    }
    slvt {
        # Two of every five standard cells become SLVT.
        set index 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> base]} continue
            if {[incr index] % 5 >= 2} continue
            set slvt [$db findMaster ${base}SL]
            if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
                incr swapped
            }
        }
        puts "fault: $swapped cells swapped to SLVT"
    }
    notch {
        foreach blockage [$block getBlockages] {
            odb::dbBlockage_destroy $blockage
        }
        puts "fault: notch blockage removed"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(CHECK_FAULT_DB)
