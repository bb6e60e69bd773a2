# Test of flow/timer_names.tcl on tests/cases/flow/timer_names.v: every pin, port and instance
# is found again by the name that the timer prints and by its database name, the slew
# report's violations are all read back, and a missing or ambiguous name stops the lookup.
# With TIMD_TEST_FAULT=find_pin the lookups are replaced by sta::find_pin and
# sta::find_instance, which find no printed name with a bracket, and the test must fail.
source flow/setup.tcl
source flow/timer_names.tcl

source tests/flow/expect.tcl

if {[env_or_default TIMD_TEST_FAULT ""] eq "find_pin"} {
    proc timer_find {what name} {
        set object [expr {$what eq "pin" ? [sta::find_pin $name] : [sta::find_instance $name]}]
        return [expr {$object eq "NULL" ? "" : $object}]
    }
}

# flow/setup.tcl has read the Liberty of both corners.
read_cell_libraries
read_verilog tests/cases/flow/timer_names.v
link_design timer_names

# Two buffers named as the tree builder names them, after a net: one from the database's
# (escaped) net name, one from the printed name.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_net [$block findNet {u_fetch\/u_t_lines\/g_slot\[1\].g_group\[3\].col_clk}]
expect "the netlist's clock net is in the database" [expr {$clock_net ne "NULL"}]
foreach name [list "clkbuf_2_1_0_[$clock_net getName]" "clkbuf_1_0_0_[timer_name [$clock_net getName]]"] {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $clock_net
}

# Every pin and port by its printed name and every cell pin by its database name.
set pins [get_pins *]
set ports [get_ports *]
expect "the design has 18 cell pins and 4 ports" [expr {[llength $pins] == 18 && [llength $ports] == 4}]
foreach pin [concat $pins $ports] {
    set name [get_full_name $pin]
    set found [catch {timer_pin $name} result]
    expect "printed name $name" [expr {!$found && $result eq $pin}]
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set found [catch {iterm_pin $iterm} result]
        expect "database name $name" [expr {!$found && [sta::sta_to_db_pin $result] eq $iterm}]
    }
    set found [catch {timer_instance [$inst getName]} result]
    expect "instance [$inst getName]" [expr {!$found && [sta::sta_to_db_inst $result] eq $inst}]
}

# The slew report: with a bound of 1 ps every connected pin and port is over it, and each
# comes back once, as the object that the timer counts.
set_input_transition 50 [all_inputs]
set violations [slew_violations 1 slow]
set read {}
set nets_ok 1
set open_pins {}
foreach item $violations {
    lassign $item pin slew
    dict set read [get_full_name $pin] $slew
    # The net of each, cell pin or port, has that pin or port on it.
    set net [timer_net $pin]
    if {$net eq ""} {
        dict set open_pins [get_full_name $pin] 1
        continue
    }
    set on_net [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    if {[llength $net] != 1 || [lsearch -exact $on_net $pin] < 0} {
        puts "net of [get_full_name $pin]: '[get_full_name $net]'"
        set nets_ok 0
    }
}
expect "slew: the net of each pin and port over the bound" $nets_ok
# The tree builder's buffers' outputs are left open here, and have no net.
expect "slew: no net only at the open outputs ([dict keys $open_pins])" \
    [expr {[lsort [dict keys $open_pins]] eq [lsort [list clkbuf_1_0_0_u_fetch/u_t_lines/g_slot\[1\].g_group\[3\].col_clk/Y clkbuf_2_1_0_u_fetch/u_t_lines/g_slot\[1\].g_group\[3\].col_clk/Y]]}]
expect "slew: [llength $violations] violations read, [sta::max_slew_violation_count] counted" \
    [expr {[llength $violations] == [sta::max_slew_violation_count] && [dict size $read] == [llength $violations]}]
expect "slew: the tree builder's buffer input is read" \
    [dict exists $read clkbuf_2_1_0_u_fetch/u_t_lines/g_slot\[1\].g_group\[3\].col_clk/A]
set violations [slew_violations 1000 slow]
expect "slew: none over 1000 ps" [expr {[llength $violations] == 0}]

# A new master by the database's name, and one whose ports differ.
set swapped [$block findInst {g_bank\[1\].u_pred_bank\/_5_}]
swap_master [$swapped getName] BUFx2_ASAP7_75t_SL
expect "swap by the database's name" [expr {[[$swapped getMaster] getName] eq "BUFx2_ASAP7_75t_SL"}]
expect "a swap to other ports stops the stage" [catch {swap_master [$swapped getName] NAND2xp33_ASAP7_75t_R}]

# Bad names: missing, and a pattern that several pins answer.
expect "a missing pin stops the lookup" [catch {timer_pin u_fetch/_9_/A}]
expect "a missing pin is none in the optional form" [expr {[timer_pin_or_none u_fetch/_9_/A] eq ""}]
expect "a missing instance stops the lookup" [catch {timer_instance u_fetch/_9_}]
expect "an ambiguous name stops the lookup" [catch {timer_pin u_fetch/*/A}]
expect "g_bank1 and g_bank\[1\] stay apart" \
    [expr {[timer_instance g_bank1.u_pred_bank/_5_] ne [timer_instance g_bank\[1\].u_pred_bank/_5_]}]

verdict "TIMER NAMES"
