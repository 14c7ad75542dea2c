lassign $argv work full_run
set failures 0

proc power_of {run} {
    global work
    set path $work/$run.power
    if {![file exists $path]} {
        puts "FAIL no power figure for the $run run ($path)"
        exit 1
    }
    set file [open $path]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value] || $value <= 0.0} {
        puts "FAIL $path holds no power figure"
        exit 1
    }
    return $value
}

if {$full_run ni {workload full_load}} {
    puts "FAIL the full-load run is workload or full_load, not '$full_run'"
    exit 1
}
set full [power_of $full_run]
foreach {run key limit_pct} {idle power_idle_ratio 15.0 partial power_partial_ratio 50.0} {
    set ratio [expr {100.0 * [power_of $run] / $full}]
    puts [format "%s %.1f%% of full load on case %s (%.3f of %.3f mW standard-cell power), limit %.0f%%" \
        $key $ratio $full_run [expr {[power_of $run]}] [expr {$full}] $limit_pct]
    if {$ratio <= $limit_pct} {
        puts "PASS $key"
    } else {
        puts "FAIL $key"
        incr failures
    }
}
exit [expr {$failures > 0}]
