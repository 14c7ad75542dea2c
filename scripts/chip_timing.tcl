set release $::env(OWN_RELEASE)
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set work $::env(OWN_WORK)
set scripts [file dirname [file normalize [info script]]]
set repository [file dirname $scripts]
set releases [expr {[info exists ::env(OWN_RELEASES)] ? $::env(OWN_RELEASES) : "$scripts/chip_releases.tsv"}]
source $scripts/load_design.tcl
source $scripts/block_top.tcl
set session "chip_timing $release $mode $corner"
file mkdir $work

proc fail {message} {
    puts "FAIL $::session: $message"
    exit 1
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# bus bits as ranges, for the report
proc ranges {names} {
    set buses [dict create]
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} { dict lappend buses $base $bit } else { dict set buses $name {} }
    }
    set found {}
    dict for {base indices} $buses {
        if {![llength $indices]} { lappend found $base; continue }
        set indices [lsort -integer -decreasing $indices]
        set high [lindex $indices 0]
        set low $high
        foreach bit [lrange $indices 1 end] {
            if {$bit == $low - 1} { set low $bit; continue }
            lappend found [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
            set high $bit
            set low $bit
        }
        lappend found [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
    }
    return $found
}

# the release's views folder
set views ""
set file [open $releases]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $release} { set views [lindex $fields 1] }
}
close $file
if {$views eq ""} { fail "$releases has no release $release" }
set view $repository/$views/csi_engine[expr {$mode eq "shift" ? "_shift" : ""}]_$corner.lib
if {![file exists $view]} { fail "$view does not exist" }

# the top's constraints from the port table
set sdc $work/top_${release}_${mode}_$corner.sdc
set port_table [expr {[info exists ::env(OWN_PORT_TABLE)] ? $::env(OWN_PORT_TABLE) : "$repository/doc/interface.rst"}]
if {[catch {exec python3 $scripts/chip_constraints.py $release $mode $corner $sdc --ports $port_table \
                --releases $releases 2>@1} message]} {
    fail "no constraints: $message"
}

# a top that holds one instance of the block, its ports the Liberty cell's pins
read_liberty $view
set lib_pins [get_lib_pins -quiet csi_engine/*]
if {![llength $lib_pins]} { fail "$view has no cell csi_engine" }
set names {}
set declarations {}
foreach lib_pin $lib_pins {
    if {[$lib_pin is_bus_bit]} continue
    set name [get_name $lib_pin]
    set range ""
    if {[$lib_pin is_bus]} {
        set members {}
        set iterator [$lib_pin member_iterator]
        while {[$iterator has_next]} { lappend members [[$iterator next] name] }
        $iterator finish
        regexp {\[(\d+)\]$} [lindex $members 0] -> first
        regexp {\[(\d+)\]$} [lindex $members end] -> last
        set range "\[$first:$last\] "
    }
    lappend names $name
    lappend declarations "  [get_property $lib_pin direction] $range$name;"
}
link_block_top $work/top_${release}_${mode}_$corner.v u_engine $names $declarations
if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }

# The views give these ports no arc, so a chip timer leaves them untimed. Any change to the set fails.
set without_arcs {
    "not read inside the block" {s_axil_awaddr[1:0] s_axil_araddr[1:0] s_axil_wdata[31:24] s_axil_wstrb[3]}
    "tied low" {s_axil_bresp[1:0] s_axil_rresp[1:0]}
    "held by case analysis" {scan_en}
}

set reasons [dict create]
dict for {reason ranges} $without_arcs {
    foreach range $ranges {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $range -> base high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} { dict set reasons "$base\[$bit\]" $reason }
        } else {
            dict set reasons $range $reason
        }
    }
}

# ports that the view gives no arc
set data_ports {}
foreach pin [get_pins -of_objects [get_cells u_engine]] {
    set name [get_name $pin]
    if {$name ni {clk axil_clk}} { lappend data_ports $name }
}
set with_arcs [dict create]
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_engine]]] {
    dict set with_arcs [get_name [get_property $edge from_pin]] 1
    dict set with_arcs [get_name [get_property $edge to_pin]] 1
}
set failures 0
set arcless {}
foreach name $data_ports {
    if {[dict exists $with_arcs $name]} {
        if {[dict exists $reasons $name]} {
            puts "FAIL $session: $name has an arc in the view, though named as [dict get $reasons $name]"
            incr failures
        }
    } else {
        lappend arcless $name
        if {![dict exists $reasons $name]} {
            puts "FAIL $session: $name has no arc in the view"
            incr failures
        }
    }
}
foreach name [dict keys $reasons] {
    if {$name ni $data_ports} {
        puts "FAIL $session: $name is named as [dict get $reasons $name], but the view has no such pin"
        incr failures
    }
}

# unconstrained endpoints and ports
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops }
set unconstrained {}
foreach line [split $setup_report \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend unconstrained [string map {u_engine/ ""} $name] }
}
set timed 0
foreach name $data_ports {
    set port [get_ports $name]
    if {[finite [get_property $port slack_max]] && [finite [get_property $port slack_min]]} {
        if {$name ni $arcless} { incr timed }
    } else {
        lappend unconstrained $name
    }
}
set unconstrained [lsort -unique $unconstrained]
foreach name $unconstrained {
    if {![dict exists $reasons $name]} {
        puts "FAIL $session: $name is unconstrained"
        incr failures
    }
}
if {$timed == 0} { fail "no port is timed" }

# worst setup and hold
set worst {}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no $delay path" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend worst [format "%.2f ps at %s" $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        puts "FAIL $session: [expr {$delay eq "max" ? "setup" : "hold"}] violated"
        report_checks -path_delay $delay -slack_max 0 -group_path_count 10 -format full_clock_expanded
        incr failures
    }
}

# every port's worst setup and hold, for the comparison with the hand-off constraints
write_port_slacks $work/${mode}_${corner}_chip.txt

puts "$session: setup [lindex $worst 0], hold [lindex $worst 1], $timed of [llength $data_ports] ports timed,\
    unconstrained: [join [ranges [lsort -unique [concat $arcless $unconstrained]]] {, }]"
if {$failures} {
    puts "FAIL $session"
    exit 1
}
puts "PASS $session"
