source flow/setup.tcl

# Every register that the clone stage copied, with its fanout and slack when cloned (from
# the clone stage's report, on placement estimates) beside the loads of each copy and the
# worst slack at the copies' outputs on the final database, extracted, at SS.
set database [env_or_default TIMD_CLONE_DB $build_dir/final.odb]
set spef [env_or_default TIMD_CLONE_SPEF $build_dir/final.spef]
set clone_table [env_or_default TIMD_CLONE_TABLE $build_dir/reports/clone.txt]
set output [env_or_default TIMD_CLONE_REPORT $build_dir/reports/clone_final.txt]

read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
# A database without extraction (before routing) is judged on placement estimates.
if {$spef eq "none"} {
    setup_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    read_spef -corner slow $spef
    set parasitics "extraction"
}
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads behind buffers and inverters, as the clone stage counts them.
proc sink_count {inst} {
    set count 0
    set front [list [[output_iterm $inst] getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL"} continue
        incr count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            if {[regexp {^(BUFx|HB[0-9]x|INVx)} [[$load getMaster] getName]]} {
                lappend front [[output_iterm $load] getNet]
            } else {
                incr count
            }
        }
    }
    return $count
}

proc output_slack {inst} {
    set pin [sta::find_pin "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"]
    return [get_property $pin slack_max]
}

set copies_of {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)(\$|_)clone[0-9]+$} [$inst getName] -> register]} {
        dict lappend copies_of $register $inst
    }
}

set rows 0
set worst_now ""
set most_loads 0
set report [open $output w]
puts $report "# $database, slack at SS on $parasitics"
puts $report [format "%-64s %6s %6s %-28s %9s %9s" register sinks copies "loads (register, copies)" \
    slack_ps final_ps]
set table [open $clone_table]
gets $table
while {[gets $table line] >= 0} {
    # Names keep their escaped brackets, so the line is split on blanks, not read as a list.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 7} {
        error "$clone_table: unparsed line: $line"
    }
    lassign $fields name master sinks copies loads slack_before after
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        error "the clone report names $name, which is not in $database"
    }
    set group [concat [list $register] [expr {[dict exists $copies_of $name] ? [dict get $copies_of $name] : {}}]]
    if {[llength $group] - 1 != $copies} {
        error "$name has [expr {[llength $group] - 1}] copies in $database, $copies in the clone report"
    }
    set counts [lmap inst $group {sink_count $inst}]
    set slack [tcl::mathfunc::min {*}[lmap inst $group {output_slack $inst}]]
    set most_loads [tcl::mathfunc::max $most_loads {*}$counts]
    if {$worst_now eq "" || $slack < $worst_now} {
        set worst_now $slack
    }
    set shown [join [lrange $counts 0 5] ,][expr {[llength $counts] > 6 ? ",..." : ""}]
    puts $report [format "%-64s %6d %6d %-28s %9.1f %9.1f" $name $sinks $copies $shown $slack_before $slack]
    incr rows
}
close $table
close $report
puts "clone report: $rows cloned registers, most loads $most_loads, worst final slack [format %.1f $worst_now] ps; $output"
