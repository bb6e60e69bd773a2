source flow/setup.tcl
load_stage pdn

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name. The
# synchronizer's flops have an asynchronous clear, which no scan flop offers, so they stay.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [lrange [$block getInsts] 0 end] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # Until the chains are stitched after placement, SI takes the flop's own output, so
    # that no SI is left floating and untimed.
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
connect_supplies

puts "scan swap: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
    puts "  kept $name"
}
if {[llength $kept] != 2} {
    error "expected exactly the synchronizer's two flops to stay, found [llength $kept]"
}

write_db $build_dir/scan_swap.odb
