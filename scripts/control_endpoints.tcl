source [file join [file dirname [info script]] load_design.tcl]

# slow corner, on the routed wires
read_corner_libraries SS
set block [load_design $::env(OWN_DESIGN)]
if {![is_routed $block]} {
    puts "FAIL $::env(OWN_DESIGN) has no routed wires to extract"
    exit 1
}
file mkdir $::env(OWN_WORK)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OWN_WORK)/control_endpoints.spef
read_spef $::env(OWN_WORK)/control_endpoints.spef
set ::clock_tree_built 1
read_sdc $::env(OWN_FUNC_SDC)
set_propagated_clock [all_clocks]

# The data pins of the control units' registers in the core clock's domain, with their setup slack; those
# under the limit are where one spare gate and its detour are not expected to fit.
set units $::env(OWN_CONTROL_UNITS)
set limit $::env(OWN_CONTROL_LIMIT_PS)
set pattern "^([join $units |])\\."
set rows {}
set counts [dict create]
foreach pin [all_registers -clock [get_clocks clk] -data_pins] {
    set name [get_full_name $pin]
    if {![regexp $pattern $name -> unit]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    dict incr counts $unit
    if {$slack < $limit} {
        lappend rows [list $slack $name $unit]
    }
}

set tight [dict create]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name unit
    dict incr tight $unit
    puts [format "control_endpoint %-60s %8.1f ps" $name $slack]
}
foreach unit $units {
    set all [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
    set under [expr {[dict exists $tight $unit] ? [dict get $tight $unit] : 0}]
    puts [format "control_endpoints %-14s %5d timed data pins in the core domain, %4d under %s ps at SS" $unit $all $under $limit]
}
