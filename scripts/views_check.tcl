source [file join [file dirname [info script]] load_design.tcl]
source [file join [file dirname [info script]] block_top.tcl]

set ::views_mode $::env(OWN_MODE)
set ::views_period $::env(OWN_PERIOD_PS)
set corner $::env(OWN_CORNER)
set side $::env(OWN_VIEW_SIDE)
set table $::env(OWN_WORK)/${::views_mode}_${corner}_$side.txt
file mkdir $::env(OWN_WORK)

if {$side eq "flat"} {
    # the routed block with the flow's parasitics
    read_corner_libraries $corner
    load_design $::env(OWN_DESIGN)
    need_file $::env(OWN_SPEF)
    read_spef $::env(OWN_SPEF)
} else {
    # a top that holds nothing but the block, read from its abstract and the mode's timing view
    set view $::env(OWN_VIEWS)/csi_engine[expr {$::views_mode eq "shift" ? "_shift" : ""}]_$corner.lib
    need_file $view
    need_file $::env(OWN_VIEWS)/csi_engine.lef
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(OWN_VIEWS)/csi_engine.lef
    read_liberty $view

    # the top's ports are the block's, in the order of the routed netlist
    need_file $::env(OWN_NETLIST)
    set file [open $::env(OWN_NETLIST)]
    set text [read $file]
    close $file
    set names {}
    set declarations {}
    foreach {line direction range name} [regexp -all -inline -line \
        {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        lappend names $name
        lappend declarations "  $direction $range$name;"
    }
    link_block_top $::env(OWN_WORK)/top_${::views_mode}_$corner.v block $names $declarations
}
read_sdc [file join [file dirname [info script]] views_ports.sdc]

set ports [write_port_slacks $table]
puts "views_check $::views_mode $corner $side: $ports ports timed into $table"
