set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(LAYOUT_DEF)

# the supply nets hide the cells below them
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image {*}$options -area $area -resolution [expr {[$die dx] / 1600.0 / $dbu}] $::env(LAYOUT_IMAGE)

# The cells that LAYOUT_HIGHLIGHT lists, one name a line, as marks of at least ten pixels in the picture,
# for the drawing step that puts them on a grey copy of it.
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    set block [ord::get_db_block]
    set pixel [expr {[$die dx] / 1600.0}]
    set file [open $::env(LAYOUT_HIGHLIGHT)]
    set marks [open $::env(LAYOUT_MARKS) w]
    puts $marks "fill #ffe000 stroke #000000 stroke-width 1"
    foreach name [split [string trim [read $file]] "\n"] {
        set box [[$block findInst $name] getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $pixel}]
        set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) / $pixel}]
        set half [expr {max(5.0, [$box getDX] / $pixel / 2.0)}]
        puts $marks [format "rectangle %d,%d %d,%d" [expr {round($x - $half)}] [expr {round($y - 5)}] \
            [expr {round($x + $half)}] [expr {round($y + 5)}]]
    }
    close $file
    close $marks
}
