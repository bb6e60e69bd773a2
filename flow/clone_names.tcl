# REGISTER CLONE NAMES
# Sign-off finds a register's RTL name by dropping the Yosys cell type from the instance
# name, but not when _clone<N> follows the type. Such copies get no RTL partner and every
# load they drive fails the rtl check, so copies are renamed to <register>$clone<N>.
proc rename_register_clones {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        if {![regexp {^(.*\$_[A-Z0-9_]+_)_clone([0-9]+)$} $name -> register serial]} {
            if {[string match *_clone* $name]} {
                error "register $name does not follow <register>_clone<N>"
            }
            continue
        }
        set new_name "${register}\$clone$serial"
        if {[$block findInst $new_name] ne "NULL"} {
            error "cannot rename $name: $new_name exists"
        }
        $inst rename $new_name
        incr renamed
    }
    return $renamed
}
