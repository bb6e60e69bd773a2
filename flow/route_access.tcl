# PINS WITHOUT AN ACCESS POINT IN AN ECO ROUTE
# The detailed router of an ECO round can stop (DRT-1231) at a pin whose access point it
# no longer finds, on a net that the round did not touch and whose wire stands: the scan
# enable pin of a register with no new or moved cell beside it, its net unchanged. That
# net then loses its wire, and the route starts again in the same session, at most
# max_attempts times in all. Any other error, or a pin whose net has no wire already,
# stops the stage. route_script is run in the caller's scope (a call of the stage's route).
# Needs flow/timer_names.tcl.
proc route_with_access_retry {stage route_script {max_attempts 6}} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 $route_script} message options]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
            return -options $options $message
        }
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [sta::sta_to_db_inst [timer_instance $inst_name]]
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$stage: no access point at $pin_name, which is on no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] eq "NULL"} {
            error "$stage: no access point at $pin_name, whose net [$net getName] has no wire"
        }
        odb::dbWire_destroy [$net getWire]
        puts "$stage: route attempt $attempt stopped at $pin_name without an access point; its net [$net getName] loses its wire"
    }
    error "$stage: the route stopped at a pin without an access point in each of $max_attempts attempts"
}
