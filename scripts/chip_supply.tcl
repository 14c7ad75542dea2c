source [file join [file dirname [info script]] load_design.tcl]

set abstract $::env(CHIP_LEF)
set document $::env(CHIP_DOC)
set title $::env(CHIP_BUMP_TABLE)
set top_def $::env(CHIP_WORK)/top.def
set monitor_lef [expr {[info exists ::env(CHIP_MONITOR_LEF)] ? $::env(CHIP_MONITOR_LEF) :
    [file join [file dirname [info script]] .. tests cases monitor monitor.lef]}]
set pad 16.0
foreach path [list $abstract $document $top_def $monitor_lef] {
    need_file $path
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# bump table of the integration manual: net, x list, y list, in um from the block's lower left corner
set file [open $document]
set lines [split [read $file] \n]
close $file
# the caption may go on after a comma with the unit
set starts {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^\s*\.\. table:: (.*?)\s*$} [lindex $lines $index] -> caption]
            && ($caption eq $title || [string first "$title, " $caption] == 0)} {
        lappend starts $index
    }
}
if {[llength $starts] != 1} {
    puts "FAIL supply: [llength $starts] tables titled \"$title\" in $document"
    exit 1
}
set borders {}
for {set index [expr {[lindex $starts 0] + 1}]} {$index < [llength $lines] && [llength $borders] < 3} {incr index} {
    if {[regexp {^\s*=+(\s+=+)*\s*$} [lindex $lines $index]]} {
        lappend borders $index
    }
}
if {[llength $borders] != 3} {
    puts "FAIL supply: table \"$title\" has no header and body"
    exit 1
}
lassign $borders top header_end bottom
set columns [regexp -all -inline -indices {=+} [lindex $lines $top]]
proc cells {line columns} {
    set cells {}
    foreach column $columns {
        lassign $column from to
        if {$column eq [lindex $columns end]} {
            set to end
        }
        lappend cells [string trim [string range $line $from $to]]
    }
    return $cells
}
set heading [cells [lindex $lines [expr {$top + 1}]] $columns]
if {$heading ne {net x y}} {
    puts "FAIL supply: table \"$title\" has the columns \"$heading\", not \"net x y\""
    exit 1
}
set bumps {}
foreach line [lrange $lines [expr {$header_end + 1}] [expr {$bottom - 1}]] {
    if {[string trim $line] eq ""} continue
    lassign [cells $line $columns] net xs ys
    set number {^-?[0-9]+(\.[0-9]+)?$}
    set x_values [lmap value [split $xs ,] {string trim $value}]
    set y_values [lmap value [split $ys ,] {string trim $value}]
    if {$net ni {VDD VSS} || [llength [lsearch -all -not -regexp $x_values $number]] > 0
            || [llength [lsearch -all -not -regexp $y_values $number]] > 0} {
        puts "FAIL supply: unread line of table \"$title\": $line"
        exit 1
    }
    foreach x $x_values {
        foreach y $y_values {
            lappend bumps [list $net $x $y]
        }
    }
}
if {[llength $bumps] == 0} {
    puts "FAIL supply: table \"$title\" holds no bump"
    exit 1
}

# the block's straps and the routed top
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
read_lef $monitor_lef
read_def $top_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster csi_engine]
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    set mterm [$engine findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "supply: the abstract has no $name pin"
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                fail "supply: $name pin shape on [[$box getTechLayer] getName], not M9"
                continue
            }
            dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                {expr {double($value) / $dbu}}]
        }
    }
}

# Each bump's pad centre line, 16 um long along the strap, must lie on a strap of the bump's net and
# touch none of the other net.
foreach bump $bumps {
    lassign $bump net x y
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set low [expr {$y - $pad / 2}]
    set high [expr {$y + $pad / 2}]
    set landed 0
    foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $low && $high <= $y1} {
            set landed 1
        }
    }
    if {!$landed} {
        fail "supply: $net bump at $x $y has no $net strap under its pad centre line"
    }
    foreach strap [dict get $straps $other] {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $high && $low <= $y1} {
            fail "supply: $net bump at $x $y lies on the $other strap $strap"
        }
    }
}

# no top supply wiring over the block
set outline [[$block findInst block] getBBox]
set shapes 0
set over 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            incr shapes
            if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin]
                    && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
                incr over
                fail [format "supply: %s wire %.3f %.3f %.3f %.3f of the top runs over the block" [$net getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
            }
        }
    }
}

puts "supply: [llength $bumps] bumps of table \"$title\" on [llength [dict get $straps VDD]] VDD and\
    [llength [dict get $straps VSS]] VSS straps; $shapes supply shapes in the top, $over over the block"
if {$failures == 0} {
    puts "PASS chip_supply"
}
exit [expr {$failures > 0}]
