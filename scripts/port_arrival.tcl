source [file join [file dirname [info script]] load_design.tcl]

# one corner a session, on the routed wires
set corner $::env(OWN_CORNER)
read_corner_libraries $corner
set block [load_design $::env(OWN_DESIGN)]
set work $::env(OWN_WORK)
file mkdir $work
if {![is_routed $block]} {
    puts "FAIL $::env(OWN_DESIGN) has no routed wires to extract"
    exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/port_arrival_$corner.spef
read_spef $work/port_arrival_$corner.spef

# The functional constraints source the sign-off's helper, whose registers and arrivals are used as they
# are, so that this table counts what at_mean_arrival counts.
set ::clock_tree_built 1
read_sdc $::env(OWN_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach command {::clock_arrival::measure ::clock_arrival::at_vertex} {
    if {[info commands $command] eq ""} {
        puts "FAIL the constraints did not load $command from the sign-off's helper"
        exit 1
    }
}

# functional ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match scan_in* $name] || [string match scan_out* $name]} continue
    if {$name in [concat {scan_en test_mode} $clock_ports]} continue
    switch [get_property $port direction] {
        input {lappend inputs $port}
        output {lappend outputs $port}
    }
}

# instances on a timing path from a functional input or to a functional output
set on_port_paths [dict create]
foreach {side ports point} [list -from $inputs endpoint -to $outputs startpoint] {
    foreach path_end [find_timing_paths $side $ports -path_delay min_max -unconstrained \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path_end $point]
        if {![$pin is_top_level_port]} {
            dict set on_port_paths [get_full_name [$pin instance]] 1
        }
    }
}
puts "port_arrival $corner: [llength $inputs] functional inputs, [llength $outputs] outputs, [dict size $on_port_paths] instances on their paths"

set table [open $work/port_arrival_$corner.txt w]
set failures 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [::clock_arrival::measure $clock] name registers means
    if {[dict size $means] != 1} {
        puts "FAIL $clock: the helper gave [dict size $means] corners of arrival, not one"
        incr failures
        continue
    }
    set all_mean [expr {[lindex [dict values $means] 0] * 1e12}]

    # port registers at their rising arrival, as at_mean_arrival ranks them
    set arrivals {}
    dict for {pin corners} $registers {
        set cell [get_full_name [$pin instance]]
        if {![dict exists $on_port_paths $cell]} continue
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            puts "FAIL $clock: no rising arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        lappend arrivals [expr {[lindex [dict values [dict get $rising $name]] 0] * 1e12}]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL $clock reaches no port register"
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    puts $table [format "arrival %s %s port_registers %d mean %.3f min %.3f max %.3f all_registers %d all_mean %.3f" \
        $corner $clock [llength $arrivals] $mean $minimum $maximum [dict size $registers] $all_mean]
    puts [format "port_arrival %s %s: %d port registers, mean %.1f ps (min %.1f, max %.1f), all %d registers, mean %.1f ps" \
        $corner $clock [llength $arrivals] $mean $minimum $maximum [dict size $registers] $all_mean]
}

# block pins in microns, exact to the database unit
set units [$block getDefUnits]
set digits [expr {int(round(log10($units)))}]
if {10 ** $digits != $units} {
    puts "FAIL $units database units per micron give no exact decimal coordinates"
    exit 1
}
set pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [[$box getTechLayer] getName]]
            foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                lappend shape [format %.*f $digits [expr {double($value) / $units}]]
            }
            lappend shapes $shape
        }
    }
    if {[llength $shapes] == 0} {
        puts "FAIL pin [$bterm getName] has no shape"
        incr failures
    }
    puts $table "pin [$bterm getName] [string tolower [$bterm getIoType]] [join [lsort $shapes] { }]"
    incr pins
}
close $table
puts "port_arrival $corner: $pins block pins"

if {$failures} {
    puts "FAIL port_arrival $corner"
    exit 1
}
