# Two sides must give every port the same setup and hold slack at each corner, within the limit. A port
# that only one side times fails too.
lassign $argv label work limit corners reference other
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

foreach corner $corners {
    set expected [read_table $work/${corner}_$reference.txt]
    set measured [read_table $work/${corner}_$other.txt]
    set worst 0.0
    set where ""
    set compared 0
    dict for {port slacks} $expected {
        if {![dict exists $measured $port]} {
            puts "FAIL $corner: $port is missing from the $other side"
            incr failures
            continue
        }
        foreach kind {setup hold} expected_slack $slacks measured_slack [dict get $measured $port] {
            set open [lmap slack [list $expected_slack $measured_slack] {expr {$slack eq "inf"}}]
            if {$open eq {1 1}} continue
            if {1 in $open} {
                puts "FAIL $corner: $kind at $port is timed on one side only ($expected_slack $reference, $measured_slack $other)"
                incr failures
                continue
            }
            incr compared
            set gap [expr {$measured_slack - $expected_slack}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
                set where "$kind at $port"
            }
        }
    }
    if {$compared == 0} {
        puts "FAIL $label $corner: no port is timed on either side"
        incr failures
    }
    puts [format "%s %s: %d port checks, largest gap %+.2f ps (%s), limit %.1f ps" \
        $label $corner $compared $worst $where $limit]
    if {abs($worst) > $limit} {
        puts "FAIL $label $corner"
        incr failures
    }
}
if {$failures == 0} {
    puts "PASS $label"
}
exit [expr {$failures > 0}]
