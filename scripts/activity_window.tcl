# Prints the plusargs of a power window from the bench's figures in an RTL run's log.
# Searches are measured from 2,000 cycles after the pair completes, past the first A pass, for 20,000
# cycles; the idle run's own window is 20,000 cycles.
lassign $argv run log period_ns
set figures [dict create]
set file [open $log]
while {[gets $file line] >= 0} {
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        dict set figures $name $value
    }
    if {[string match "BENCH FAIL*" $line]} {
        puts stderr "FAIL the $run run fails on the RTL: $line"
        exit 1
    }
}
close $file

proc figure {name} {
    global figures run
    if {![dict exists $figures $name]} {
        puts stderr "FAIL the $run run printed no $name"
        exit 1
    }
    dict get $figures $name
}

if {$run eq "idle"} {
    set from [figure idle_start_ns]
    set to [figure idle_end_ns]
} else {
    set from [expr {[figure search_start_ns] + 2000 * $period_ns}]
    set to [expr {$from + 20000 * $period_ns}]
    if {$to > [figure search_end_ns]} {
        puts stderr "FAIL the $run search ends at [figure search_end_ns] ns, inside the window"
        exit 1
    }
}
puts [format "+from_ns=%.3f +to_ns=%.3f" $from $to]
