# The views must give a top the slack that the flat block gives at every port, in setup and hold, within
# the limit. A port that only one side times fails too.
lassign $argv work limit
set failures 0

proc read_table {path} {
    if {![file exists $path]} {
        puts "FAIL no table $path"
        exit 1
    }
    set file [open $path]
    set table [dict create]
    foreach line [split [string trim [read $file]] \n] {
        dict set table [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    if {[dict size $table] == 0} {
        puts "FAIL $path is empty"
        exit 1
    }
    return $table
}

foreach corner {SS TT FF} {
    set flat [read_table $work/${corner}_flat.txt]
    set view [read_table $work/${corner}_view.txt]
    set worst 0.0
    set where ""
    set compared 0
    dict for {port slacks} $flat {
        if {![dict exists $view $port]} {
            puts "FAIL $corner: $port is missing from the view"
            incr failures
            continue
        }
        foreach kind {setup hold} flat_slack $slacks view_slack [dict get $view $port] {
            set open [lmap slack [list $flat_slack $view_slack] {expr {$slack eq "inf"}}]
            if {$open eq {1 1}} continue
            if {1 in $open} {
                puts "FAIL $corner: $kind at $port is timed on one side only ($flat_slack flat, $view_slack view)"
                incr failures
                continue
            }
            incr compared
            set gap [expr {$view_slack - $flat_slack}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
                set where "$kind at $port"
            }
        }
    }
    puts [format "views_match %s: %d port checks, largest gap %+.2f ps (%s), limit %.1f ps" \
        $corner $compared $worst $where $limit]
    if {abs($worst) > $limit} {
        puts "FAIL views_match $corner"
        incr failures
    }
}
if {$failures == 0} {
    puts "PASS views_match"
}
exit [expr {$failures > 0}]
