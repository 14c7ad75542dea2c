# The abstract must leave the monitor's keep-out square open on M1 to M4 and the implant layers, and
# block every routing layer elsewhere: LEF CORE_BOX KEEPOUT_SIZE
lassign $argv lef core size
lassign $core core_x0 core_y0 core_x1 core_y1
set square [list [expr {$core_x1 - $size}] [expr {$core_y1 - $size}] $core_x1 $core_y1]
set open_layers {M1 M2 M3 M4 LVTN LVTP RVTN RVTP SLVTN SLVTP}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

if {![file exists $lef]} {
    puts "FAIL $lef does not exist"
    exit 1
}
set file [open $lef]
set text [read $file]
close $file
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
    puts "FAIL $lef has no obstructions"
    exit 1
}

# rectangles by layer
set rects [dict create]
set layer ""
foreach line [split $obstructions \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict lappend rects $layer [list $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
        puts "FAIL unread obstruction line: $line"
        exit 1
    }
}

set failures 0
lassign $square sx0 sy0 sx1 sy1
foreach layer $open_layers {
    if {![dict exists $rects $layer]} continue
    foreach rect [dict get $rects $layer] {
        lassign $rect x0 y0 x1 y1
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
            puts "FAIL keep-out: $layer obstruction $rect covers the square $square"
            incr failures
        }
    }
}
foreach layer $blocked_layers {
    if {![dict exists $rects $layer]} {
        puts "FAIL keep-out: $layer has no obstruction in the abstract"
        incr failures
    }
}
if {$failures == 0} {
    puts "keep-out: square $square open on [join $open_layers {, }]; M1 to M9 obstructed elsewhere"
    puts "PASS keepout"
}
exit [expr {$failures > 0}]
