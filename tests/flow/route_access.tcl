# Test of flow/route_access.tcl on tests/cases/flow/timer_names.v, with route scripts that
# stand in for the detailed router and raise its DRT-1231 error through the logger: the
# net of the named pin loses its wire and the route runs again; a pin whose net has no
# wire, any other error, and a route that stops every time each stop the stage.
# With TIMD_TEST_FAULT=no_retry the route runs once, unguarded, and the test must fail.
source flow/setup.tcl
source flow/timer_names.tcl
source flow/route_access.tcl

source tests/flow/expect.tcl
if {[env_or_default TIMD_TEST_FAULT ""] eq "no_retry"} {
    proc route_with_access_retry {stage route_script {max_attempts 6}} {
        uplevel 1 $route_script
    }
}

read_cell_libraries
read_verilog tests/cases/flow/timer_names.v
link_design timer_names
set block [ord::get_db_block]

# A stand-in route: it stops with DRT-1231 at each pin of its list in turn, then ends.
proc fake_route {} {
    incr ::calls
    if {[llength $::stops] > 0} {
        set pin [lindex $::stops 0]
        set ::stops [lrange $::stops 1 end]
        utl::error DRT 1231 "Pin $pin does not have access point"
    }
}
proc wire_net {inst_name pin_name} {
    set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] eq "NULL"} {
        odb::dbWire_create $net
    }
    return $net
}

# One stop at a plain name and one at a bracketed name, in the router's escaped form.
set plain [wire_net {u_fetch\/_7_} A]
set bracketed [wire_net {g_bank1.u_pred_bank\/_5_} A]
set calls 0
set stops [list u_fetch/_7_/A {g_bank1.u_pred_bank/_5_/A}]
set failed [catch {route_with_access_retry test fake_route} message]
expect "two stops, then a route: no error ($message)" [expr {!$failed}]
expect "three calls of the route ($calls)" [expr {$calls == 3}]
expect "the named pins' nets lost their wires" \
    [expr {[$plain getWire] eq "NULL" && [$bracketed getWire] eq "NULL"}]

set calls 0
set stops [list {g_bank\[1\].u_pred_bank/_5_/A}]
wire_net {g_bank\[1\].u_pred_bank\/_5_} A
set failed [catch {route_with_access_retry test fake_route} message]
expect "a stop at a bracketed name in the database's escapes: no error ($message)" [expr {!$failed && $calls == 2}]

set calls 0
set stops [list u_fetch/_7_/A]
set failed [catch {route_with_access_retry test fake_route} message]
expect "a stop at a pin whose net has no wire stops the stage ($message)" \
    [expr {$failed && [string match "*has no wire*" $message] && $calls == 1}]

set calls 0
set failed [catch {route_with_access_retry test {incr ::calls; error "DRT-9999 other"}} message]
expect "another error passes through ($message)" [expr {$failed && $message eq "DRT-9999 other" && $calls == 1}]

set calls 0
set failed [catch {route_with_access_retry test {wire_net {u_fetch\/_7_} A; set ::stops [list u_fetch/_7_/A]; fake_route} 3} message]
expect "a route that stops every time ends the stage after 3 attempts ($message)" \
    [expr {$failed && [string match "*each of 3 attempts*" $message] && $calls == 3}]

verdict "ROUTE ACCESS"
