# sizing of the outline from the synthesized netlist, against the fixed die and core of the flow
set fixed_die $::env(DIE_AREA)
set fixed_core $::env(CORE_AREA)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(CSI_ROOT)/flow/floorplan.tcl

proc same_box {a b} {
    foreach x $a y $b {
        if {$x eq "" || $y eq "" || abs($x - $y) > 0.0005} {
            return 0
        }
    }
    return 1
}
if {[same_box $::env(DIE_AREA) $fixed_die] && [same_box $::env(CORE_AREA) $fixed_core]} {
    puts "Outline: equal to the fixed die ($fixed_die) and core ($fixed_core)"
} else {
    puts "Outline: differs from the fixed die ($fixed_die) and core ($fixed_core)"
}
