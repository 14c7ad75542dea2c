# Utilization of a placed or routed layout by region, for the run records: the channel macro array (its
# pin channels between facing macro columns and the band between the two macro rows) and the region east
# of it. Row area is counted where rows stand; cells are the standard cells but fill, counted where their
# centre lies, with their connected signal pins.
source [file join [file dirname [info script]] load_design.tcl]

set block [load_design $::env(OWN_DESIGN)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um2 {area} {
    expr {double($area) / $::dbu / $::dbu}
}

# the array's edges from the channel macros
set array_east [$core xMin]
set south_top [$core yMin]
set north_bottom [$core yMax]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set box [$inst getBBox]
    set array_east [expr {max($array_east, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
        lappend columns [list [$box xMin] [$box xMax]]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
if {[llength $columns] != 4} {
    puts "FAIL the layout has [llength $columns] channel macros in its south row, not 4"
    exit 1
}
set columns [lsort -integer -index 0 $columns]

# regions as boxes: name, x0 y0 x1 y1
set regions [list \
    [list band [$core xMin] $south_top $array_east $north_bottom]]
foreach {west east} {0 1 2 3} {
    set x0 [lindex $columns $west 1]
    set x1 [lindex $columns $east 0]
    lappend regions [list channel_south_$west$east $x0 [$core yMin] $x1 $south_top]
    lappend regions [list channel_north_$west$east $x0 $north_bottom $x1 [$core yMax]]
}
lappend regions [list array [$core xMin] [$core yMin] $array_east [$core yMax]]
lappend regions [list east $array_east [$core yMin] [$core xMax] [$core yMax]]
lappend regions [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        incr rows [expr {[overlap [$box xMin] [$box xMax] $x0 $x1] * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
    }
    set cells 0
    set count 0
    set pins 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && [$master getType] ne "CORE_WELLTAP"} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
        incr cells [expr {[$master getWidth] * [$master getHeight]}]
        incr count
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                incr pins
            }
        }
    }
    set share [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    set density [expr {$rows > 0 ? $pins / [um2 $rows] : 0.0}]
    puts [format "region %-17s box %8.3f %8.3f %8.3f %8.3f  rows %8.1f um2  cells %6d  %8.1f um2  %5.1f %%  pins %6d  %5.2f /um2" \
        $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
        [expr {double($y1) / $dbu}] [um2 $rows] $count [um2 $cells] $share $pins $density]
}
