source [file join [file dirname [info script]] load_design.tcl]

set limit_pct 32.0
set block [load_design $::env(OWN_DESIGN)]

# count by threshold voltage, from the cell name's suffix
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> vt]} {
        puts "FAIL [$inst getName] has cell [$master getName], of no known threshold voltage"
        exit 1
    }
    dict incr counts $vt
    incr total
}
if {$total == 0} {
    puts "FAIL no standard cell in $::env(OWN_DESIGN)"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "standard cells %d: LVT %d, RVT %d, SLVT %d, SRAM %d (taps, fill and decap not counted)" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM]]
puts [format "slvt_share %.1f%% of standard cells, limit %.0f%%" $share $limit_pct]
if {$share <= $limit_pct} {
    puts "PASS slvt_share"
} else {
    puts "FAIL slvt_share"
    exit 1
}
