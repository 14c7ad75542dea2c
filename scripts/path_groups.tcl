# setup endpoints of a layout at the slow corner under PATHS_SLACK_PS of slack, grouped by unit and by the
# stage that limits each
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_ODB) $::env(PATHS_SDC)
if {![string match 3_* $::env(PATHS_ODB)]} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/route.guide] && [string match 5_* $::env(PATHS_ODB)]} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]
set threshold $::env(PATHS_SLACK_PS)
set report $::env(REPORTS_DIR)/path_groups.rpt

# late or early clock arrival at a register's clock pin, 0 for a port or an ideal clock
proc clock_arrival {pin side} {
    if {$pin eq "" || [get_ports -quiet [get_full_name $pin]] ne ""} { return 0.0 }
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\((?:clk|axil_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 0.0 }
    expr {$side eq "late" ? $late : $early}
}

# The limiting stage of a path is named in this order: a macro at either end, launch skew of more than
# 20 ps, a net of more than 16 loads taking a fifth of the data time, adder cells (XOR, XNOR, MAJ and full
# adders) making half the cells (a carry chain) or a quarter of them (the adder tree of a multiplier behind
# its partial products), else logic depth.
proc limiting_stage {path_end} {
    set points [get_property $path_end points]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch 0.0
    if {[get_ports -quiet [get_full_name $start]] eq ""} {
        set launch [clock_arrival [get_pins -quiet [get_full_name [$start instance]]/CLK] late]
    }
    set skew [expr {$launch - [clock_arrival [get_property $path_end endpoint_clock_pin] early]}]
    set data [expr {[get_property $path_end arrival] - $launch}]
    foreach pin [list $start $end] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
        if {[get_property [$pin instance] is_macro]} {
            return [list "macro read" $skew $data]
        }
    }
    if {$skew > 20.0} {
        return [list "launch skew" $skew $data]
    }
    set adders 0
    set cells 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        incr cells
        set cell [get_property [$pin instance] ref_name]
        if {[regexp {^(XOR|XNOR|MAJ|FA|HA)} $cell]} { incr adders }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 16} {
            set arrival [get_property $point arrival]
            if {$previous ne "" && $arrival - $previous > 0.2 * $data} {
                return [list "fan-out" $skew $data]
            }
        }
        set previous [get_property $point arrival]
    }
    if {$cells > 0 && 2 * $adders >= $cells} {
        return [list "carry chain" $skew $data]
    }
    if {$cells > 0 && 4 * $adders >= $cells} {
        return [list "multiplier" $skew $data]
    }
    return [list "logic depth" $skew $data]
}

set ends [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -corner slow]
set groups [dict create]
foreach path_end $ends {
    set end [get_full_name [get_property $path_end endpoint]]
    set unit [lindex [split $end .] 0]
    if {[get_ports -quiet $end] ne ""} { set unit port }
    lassign [limiting_stage $path_end] stage skew data
    set key [list $unit $stage]
    set slack [get_property $path_end slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack $end $skew $data]
    }
    lassign [dict get $groups $key] count worst worst_end worst_skew worst_data
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_end $end
        set worst_skew $skew
        set worst_data $data
    }
    dict set groups $key [list $count $worst $worst_end $worst_skew $worst_data]
}

set file [open $report w]
puts $file [format "setup endpoints under %s ps of slack at the slow corner: %d (period %.2f ps, %s)" $threshold [llength $ends] \
    $period $::env(PATHS_ODB)]
puts $file [format "%-16s %-12s %6s %9s %9s %9s  %s" unit stage count "worst ps" "skew ps" "data ps" "worst endpoint"]
foreach key [lsort [dict keys $groups]] {
    lassign $key unit stage
    lassign [dict get $groups $key] count worst worst_end skew data
    puts $file [format "%-16s %-12s %6d %9.1f %9.1f %9.1f  %s" $unit $stage $count $worst $skew $data $worst_end]
}
puts $file ""
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 \
    >> $report
close $file
puts "Path groups: [llength $ends] setup endpoints under $threshold ps, table in $report"
