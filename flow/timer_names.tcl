# PINS AND INSTANCES BY THE TIMER'S NAMES
# The timer prints a flat name without the escapes that the database keeps: the database's
# g_bank\[1\].u_pred_bank\/_5_ is printed g_bank[1].u_pred_bank/_5_, and a clock buffer that
# the tree builder named after a net, clkbuf_2_1_0_u_fetch\/u_t_lines\/g_slot\[1\]..., is
# printed clkbuf_2_1_0_u_fetch/u_t_lines/g_slot[1].... sta::find_pin and sta::find_instance
# find no object under such a printed name once it holds a bracket, and return NULL. The
# lookups below match the name with its escapes removed, which finds both kinds, and stop
# the stage unless exactly one object answers (the optional forms allow none).

proc timer_name {name} {
    return [string map {\\ ""} $name]
}

# A cell pin or top-level port (what: pin), or an instance (what: instance), by name; ""
# if there is none.
proc timer_find {what name} {
    set plain [timer_name $name]
    if {$what eq "pin"} {
        set found [get_pins -quiet $plain]
        if {[llength $found] == 0} {
            set found [get_ports -quiet $plain]
        }
    } else {
        set found [get_cells -quiet $plain]
    }
    if {[llength $found] > 1} {
        error "$what $plain: [llength $found] objects answer the name"
    }
    return [lindex $found 0]
}
proc timer_require {what name} {
    set object [timer_find $what $name]
    if {$object eq ""} {
        error "$what [timer_name $name] not found"
    }
    return $object
}
proc timer_pin_or_none {name} { return [timer_find pin $name] }
proc timer_pin {name} { return [timer_require pin $name] }
proc timer_instance_or_none {name} { return [timer_find instance $name] }
proc timer_instance {name} { return [timer_require instance $name] }

# A new master for an instance, named as the database or the timer names it. The resizer's
# replace_cell answers 0, and changes nothing, for a cell whose ports differ; here that
# stops the stage.
proc swap_master {name cell} {
    if {![replace_cell [timer_instance $name] $cell]} {
        error "instance [timer_name $name]: $cell does not replace its master"
    }
}

# The pin of a database terminal (dbITerm).
proc iterm_pin {iterm} {
    return [timer_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The net of a pin or of a top-level port, "" if it has none (an output left open). get_nets -of_objects takes
# no port, so a port's net is found by its database name.
proc timer_net {object} {
    switch [sta::object_type $object] {
        Pin {
            # The timer answers NULL for a pin without a net.
            set net [get_nets -quiet -of_objects $object]
            return [expr {$net eq "NULL" ? "" : $net}]
        }
        Port {
            set db_net [[sta::sta_to_db_port $object] getNet]
            if {$db_net eq "NULL"} {
                return ""
            }
            set found [get_nets -quiet [timer_name [$db_net getName]]]
            if {[llength $found] != 1} {
                error "net [timer_name [$db_net getName]]: [llength $found] objects answer the name"
            }
            return [lindex $found 0]
        }
        default {
            error "timer_net: $object is a [sta::object_type $object], not a pin or port"
        }
    }
}

# Every pin or port over a max transition at one corner, as a list of {object slew}, slews
# in the timer's unit. The report's lines are read one by one; a line that names a violation
# and does not parse stops the stage, as does a pin that the name does not find.
proc slew_violations {bound corner} {
    set_max_transition $bound [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set log [sta::redirect_string_end]
    set violations {}
    foreach line [split $log \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name limit slew]} {
            error "slew report: unparsed line: $line"
        }
        lappend violations [list [timer_pin $name] $slew]
    }
    return $violations
}
