# Plants one fault in a copy of the placed design (TIMD_PLACED) for check_floorplan.tcl to find:
# TIMD_FAULT=macro turns the first fakeram_256x128 to R180, TIMD_FAULT=notch moves the
# first standard cell into the notch.
source flow/setup.tcl
read_db [env_or_default TIMD_PLACED $build_dir/detail_place.odb]
set block [ord::get_db_block]
set fault [env_or_default TIMD_FAULT macro]

switch -- $fault {
    macro {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
                $inst setPlacementStatus PLACED
                $inst setOrient R180
                puts "fault: [$inst getName] turned to R180"
                break
            }
        }
    }
    notch {
        set notch [[lindex [$block getBlockages] 0] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                $inst setLocation [expr {[$notch xMin] + 10000}] [expr {[$notch yMin] + 10000}]
                puts "fault: [$inst getName] moved into the notch"
                break
            }
        }
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir $build_dir/faults
write_db $build_dir/faults/$fault.odb
