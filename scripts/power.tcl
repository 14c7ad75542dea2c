package require json
source [file join [file dirname [info script]] load_design.tcl]

set work $::env(OWN_WORK)
set runs $::env(OWN_RUNS)
file mkdir $work
set started [clock seconds]

# Power is read at the typical corner, as sign-off reads it.
read_corner_libraries TT
set design $::env(OWN_DESIGN)
set block [load_design $design]
read_sdc $::env(OWN_FUNC_SDC)

# Parasitics are extracted once for each layout where it is routed, else estimated from the placement.
set routed [is_routed $block]
if {$routed} {
    set spef $work/[file rootname [file tail $design]].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $design]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
    set parasitics "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]
puts "design and parasitics ($parasitics) ready after [expr {[clock seconds] - $started}] s"

foreach run $runs {
    set scope $::env(OWN_SCOPE)
    set activity [glob -nocomplain $work/$run.vcd $work/$run.vcd.gz $work/$run.saif]
    if {[llength $activity] != 1} {
        puts "FAIL no single activity file for the $run run in $work"
        exit 1
    }
    if {[file extension $activity] eq ".saif"} {
        read_saif -scope $scope $activity
    } else {
        read_vcd -scope $scope $activity
    }
    report_activity_annotation > $work/$run.annotation
    set file [open $work/$run.annotation]
    set annotation [read $file]
    close $file
    if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated != 0} {
        puts "FAIL the $run activity leaves pins without activity:\n$annotation"
        exit 1
    }

    # Macro power is left out: the group Macro holds the ten SRAMs, and there are no pads.
    report_power -format json -digits 4 > $work/$run.json
    set file [open $work/$run.json]
    set report [json::json2dict [read $file]]
    close $file
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $report $group total]} {
            puts "FAIL the power report has no group $group"
            exit 1
        }
        set power($group) [expr {[dict get $report $group total] * 1e3}]
    }
    set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
    if {!($cells > 0.0)} {
        puts "FAIL the $run run gives no standard-cell power"
        exit 1
    }
    puts [format "power %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW left out, parasitics %s, after %d s" \
        $run $cells $power(Sequential) $power(Combinational) $power(Clock) $power(Macro) $parasitics \
        [expr {[clock seconds] - $started}]]
    set file [open $work/$run.power w]
    puts $file [format "%.6f" $cells]
    close $file
}
