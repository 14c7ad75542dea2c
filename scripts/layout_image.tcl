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
# the cells that LAYOUT_HIGHLIGHT lists, one name a line, in a highlight colour
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    set file [open $::env(LAYOUT_HIGHLIGHT)]
    foreach name [split [string trim [read $file]] "\n"] {
        gui::highlight_inst $name 0
    }
    close $file
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image {*}$options -area $area -resolution [expr {[$die dx] / 1600.0 / $dbu}] $::env(LAYOUT_IMAGE)
