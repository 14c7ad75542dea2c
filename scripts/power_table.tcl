# The measured power of the routed block for the hand-off, as a table: WORK NETLIST COMMIT PERIOD_NS FULL_RUN
package require json
lassign $argv work netlist commit period_ns full_run

# the bench's clk period, whose half it rounds to its 1 ps step
set period_ns [expr {2 * round(1000 * $period_ns / 2) / 1000.0}]

proc read_file {path} {
    if {![file exists $path]} {
        puts stderr "FAIL $path does not exist"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# the full-load run and its case
set full_loads {
    workload  "full load, 8 ports, point A at rank 1 and B at rank 2"
    full_load "full load, 8-port points at rank 2"
}
if {![dict exists $full_loads $full_run]} {
    puts stderr "FAIL the full-load run is workload or full_load, not '$full_run'"
    exit 1
}
set loads [dict create $full_run [dict get $full_loads $full_run] \
    partial "partial load, 4-port points at rank 1" \
    idle "idle, enabled with no report pending"]
set rows {}
set totals {}
dict for {run load} $loads {
    set report [json::json2dict [read_file $work/$run.json]]
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
        if {![dict exists $report $group total]} {
            puts stderr "FAIL the $run power report has no group $group"
            exit 1
        }
        set cells [expr {$cells + 1e3 * [dict get $report $group total]}]
    }
    set clock [expr {1e3 * [dict get $report Clock total]}]
    set macros [expr {1e3 * [dict get $report Macro total]}]
    if {![regexp {\+from_ns=(\S+) \+to_ns=(\S+)} [read_file $work/$run.window] -> from to]} {
        puts stderr "FAIL $work/$run.window holds no window"
        exit 1
    }
    dict set totals $run $cells
    lappend rows [list $run $load [format %.2f $cells] [format %.2f $clock] [format %.2f $macros] \
        [format "%.1f to %.1f" $from $to] [format %.0f [expr {($to - $from) / $period_ns}]]]
}
set full [dict get $totals $full_run]

puts "==========================="
puts "csi_engine: measured power"
puts "==========================="
puts ""
puts "Power of the routed block at the typical corner (TT, 0.70 V, 25 C), from the"
puts "hand-off netlist [file tail $netlist], built at commit $commit, with extracted"
puts "parasitics and propagated clocks. Activity comes from a four-state simulation"
puts "of that netlist in each testbench run, annotated on every cell pin over the"
puts "window given, in ns from the start of the run. The full-load run is the"
puts "testbench's workload run on case $full_run. The testbench rounds the clk half"
puts "period to its 1 ps step, so clk runs at [format %.0f [expr {1000 * $period_ns}]] ps in these runs."
puts "Standard cells include the clock tree. Macro power is the SRAM models' own"
puts "figure over the same window."
puts ""
puts ".. table:: Measured power"
puts ""
set heads {run load "cells (mW)" "clock (mW)" "macros (mW)" "window (ns)" cycles}
set widths [lmap head $heads {string length $head}]
foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {widths values} {
    join [lmap width $widths value $values {format "%-*s" $width $value}] "  "
}
puts "   $rule"
puts "   [string trimright [line $widths $heads]]"
puts "   $rule"
foreach row $rows {
    puts "   [string trimright [line $widths $row]]"
}
puts "   $rule"
puts ""
puts [format "The standard cells draw %.1f%% of their full-load power at partial load\nand %.1f%% when idle." \
    [expr {100.0 * [dict get $totals partial] / $full}] [expr {100.0 * [dict get $totals idle] / $full}]]
