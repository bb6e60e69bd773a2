# Shared by the tests in tests/flow: each check prints ok or FAIL and counts its failures.
set failures 0
proc expect {what ok} {
    if {$ok} {
        puts "ok: $what"
    } else {
        puts "FAIL: $what"
        incr ::failures
    }
}
# The verdict line, and the exit status that the Makefile reads.
proc verdict {name} {
    if {$::failures > 0} {
        puts "$name FAIL: $::failures"
        exit 1
    }
    puts "$name PASS"
}
