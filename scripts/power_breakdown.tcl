package require json
source [file join [file dirname [info script]] load_design.tcl]

set work $::env(OWN_WORK)
set tables $::env(OWN_TABLES)
set runs $::env(OWN_RUNS)
set scope $::env(OWN_SCOPE)
file mkdir $tables
set started [clock seconds]

# Power is read at the typical corner on the parasitics that the power runs extracted, so the figures
# are those of the own power table.
read_corner_libraries TT
set design $::env(OWN_DESIGN)
set block [load_design $design]
read_sdc $::env(OWN_FUNC_SDC)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $work/[file rootname [file tail $design]].spef
    need_file $spef
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]
foreach run $runs {
    set activity($run) [glob -nocomplain $work/$run.vcd $work/$run.vcd.gz]
    if {[llength $activity($run)] != 1} {
        puts "FAIL no single activity file for the $run run in $work"
        exit 1
    }
}

# clock network from the ports: buffers above the first gate, the gates, buffers below them
proc follow_clock {net side} {
    global clock_side gated_sinks
    set reached {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[string match ICG* $cell]} {
            if {[$iterm getMTerm] ne [$master findMTerm CLK]} continue
            set clock_side([$inst getName]) gate
            set below [follow_clock [[$inst findITerm GCLK] getNet] below]
            set gated_sinks([$inst getName]) $below
            lappend reached {*}$below
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set clock_side([$inst getName]) $side
            lappend reached {*}[follow_clock [[$inst findITerm Y] getNet] $side]
        } else {
            lappend reached $inst
        }
    }
    return $reached
}
foreach clock {clk axil_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL no clock port $clock in $design"
        exit 1
    }
    follow_clock [$port getNet] above
}

# Cells added by the flow are classes of their own. Registers, clock gates and SRAMs carry the unit in
# their names, and the flattened logic goes to the units whose registers, SRAMs or clock gates it feeds.
proc named_unit {inst} {
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
        return $unit
    }
    return ""
}

proc flow_class {inst} {
    global clock_side
    set name [$inst getName]
    if {[info exists clock_side($name)] && $clock_side($name) ne "gate"} {
        return "clock tree (flow)"
    }
    foreach {pattern class} {
        {^hold[0-9]} "hold buffers (flow)"
        {^(split|rebuffer|wire|max_cap|max_length|input|output|load_slew|clone|gate_clone)[0-9_]} "repair buffers (flow)"
        {^remap[0-9]} "repair logic (flow)"
        {^scan_(en_buffer|out_buffer|lockup)_} "scan buffers and lock-up latch (flow)"
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return ""
}

proc sink_unit {inst} {
    global gated_sinks unit_of
    set name [$inst getName]
    if {[info exists unit_of($name)]} {
        return $unit_of($name)
    }
    set unit [named_unit $inst]
    if {$unit eq "" && [info exists gated_sinks($name)]} {
        set units [lsort -unique [lmap sink $gated_sinks($name) {sink_unit $sink}]]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several units"}]
    }
    if {$unit eq "" && [flow_class $inst] ne ""} {
        set unit [flow_class $inst]
    }
    set unit_of($name) $unit
    return $unit
}

proc cone_units {inst} {
    global cone
    set name [$inst getName]
    if {[info exists cone($name)]} {
        return $cone($name)
    }
    set cone($name) {}
    set units {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[llength [$net getBTerms]] > 0} {
            lappend units "output ports"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
                || [named_unit $load] ne ""} {
                lappend units [sink_unit $load]
            } else {
                lappend units {*}[cone_units $load]
            }
        }
    }
    set cone($name) [lsort -unique $units]
}

interp recursionlimit {} 100000
set scene [sta::cmd_scene]
set cells {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    set name [$inst getName]
    set cell [$master getName]
    set class [flow_class $inst]
    if {$class ne ""} {
        set unit $class
    } elseif {[named_unit $inst] ne "" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
        set unit [sink_unit $inst]
    } else {
        set units [cone_units $inst]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several units"}]
    }
    if {$unit eq ""} {
        puts "FAIL $name ($cell) falls in no unit or class"
        exit 1
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        set kind sequential
    } elseif {[string match ICG* $cell]} {
        set kind gate
    } else {
        set kind combinational
    }
    set side [expr {[info exists clock_side($name)] ? $clock_side($name) : ""}]
    lappend cells [list [sta::find_instance $name] $unit $kind $side]
    if {[regexp {^(SDF|DFF)} $cell]} {
        lappend flops [list [sta::find_instance $name] $unit [sta::find_pin $name/CLK]]
    }
}
puts "[llength $cells] standard cells in units and classes after [expr {[clock seconds] - $started}] s"

proc mw {watts} {
    expr {$watts * 1e3}
}

proc add {array_name key values} {
    upvar $array_name sums
    if {![info exists sums($key)]} {
        set sums($key) {0.0 0.0 0.0 0.0}
    }
    set total {}
    foreach sum $sums($key) value $values {
        lappend total [expr {$sum + $value}]
    }
    set sums($key) $total
}

proc table_line {label count values} {
    lassign $values internal switching leakage total
    format "%-40s %7s %9.4f %9.4f %9.4f %9.4f" $label $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]
}

set heading [format "%-40s %7s %9s %9s %9s %9s" "" cells internal switching leakage total]
foreach run $runs {
    read_vcd -scope $scope $activity($run)
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated != 0} {
        puts "FAIL the $run activity leaves pins without activity:\n$annotation"
        exit 1
    }
    with_output_to_variable text { report_power -format json -digits 6 }
    set report [json::json2dict $text]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        foreach kind {internal switching leakage total} {
            if {![dict exists $report $group $kind]} {
                puts "FAIL the power report has no $kind power of the group $group"
                exit 1
            }
        }
    }

    # every standard cell once, into its unit and its part of the clock network
    array unset unit_sum
    array unset unit_count
    array unset kind_sum
    array unset clock_sum
    array unset clock_count
    set all {0.0 0.0 0.0 0.0}
    foreach entry $cells {
        lassign $entry inst unit kind side
        set power [sta::instance_power $inst $scene]
        add unit_sum $unit $power
        add kind_sum "$unit|$kind" $power
        incr unit_count($unit)
        set all [lmap sum $all value $power {expr {$sum + $value}}]
        if {$side ne ""} {
            add clock_sum $side $power
            incr clock_count($side)
        }
    }
    set cells_total [expr {[dict get $report Total total] - [dict get $report Macro total] - [dict get $report Pad total]}]
    if {abs([lindex $all 3] - $cells_total) > 1e-3 * $cells_total} {
        puts [format "FAIL the cells of the $run run add up to %.4f mW against %.4f mW in the power report" \
            [mw [lindex $all 3]] [mw $cells_total]]
        exit 1
    }
    set clock_total 0.0
    foreach side {above gate below} {
        if {[info exists clock_sum($side)]} {
            set clock_total [expr {$clock_total + [lindex $clock_sum($side) 3]}]
        }
    }
    set clock_group [dict get $report Clock total]
    if {abs($clock_total - $clock_group) > 1e-3 * $clock_group} {
        puts [format "FAIL the traced clock network of the $run run draws %.4f mW, the clock group %.4f mW" \
            [mw $clock_total] [mw $clock_group]]
        exit 1
    }

    # The clock pin's internal power of a flip-flop has no accessor of its own, so each flip-flop is
    # powered again with its clock pin's toggle rate doubled. That term is linear in the rate, while
    # the output's internal power is weighted by the ratio of its related pins' rates and stays put.
    # Pins behind a clock gate take their rate from the activity file and are set one by one. The
    # timer gives the pins of the ungated tree the clock's own rate whatever is set on them, so the
    # clocks are defined again at half their period for the second pass and restored after it.
    # Every rate is read before the first is set, because a read after a set propagates the activity
    # through the whole design again.
    set flops_before {}
    set rates {}
    foreach entry $flops {
        lassign $entry inst unit pin
        lappend flops_before [lindex [sta::instance_power $inst $scene] 0]
        lappend rates [get_property $pin activity]
    }
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [list [get_name $clock] [get_property $clock period] [get_property $clock sources]]
    }
    foreach entry $flops rate $rates {
        lassign $entry inst unit pin
        lassign $rate density duty origin
        if {$origin ne "clock"} {
            sta::set_power_pin_activity $pin [expr {2.0 * $density}] $duty
        }
    }
    foreach clock $clocks {
        lassign $clock name period sources
        create_clock -name $name -period [expr {$period / 2.0}] -waveform [list 0 [expr {$period / 4.0}]] $sources
    }
    set_propagated_clock [all_clocks]
    array unset clock_pin_sum
    set clock_pins 0.0
    foreach entry $flops before $flops_before {
        lassign $entry inst unit pin
        set extra [expr {[lindex [sta::instance_power $inst $scene] 0] - $before}]
        if {$extra < -1e-15} {
            puts "FAIL doubling the clock rate of [get_full_name $inst] lowered its internal power"
            exit 1
        }
        set clock_pin_sum($unit) [expr {([info exists clock_pin_sum($unit)] ? $clock_pin_sum($unit) : 0.0) + $extra}]
        set clock_pins [expr {$clock_pins + $extra}]
    }
    set figures($run,clock_pins) $clock_pins
    foreach clock $clocks {
        lassign $clock name period sources
        create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]] $sources
    }
    set_propagated_clock [all_clocks]

    # tables of the run
    set file [open $tables/power_$run.txt w]
    puts $file "standard-cell power of the $run run in mW at TT, parasitics $parasitics, activity $activity($run), macros left out"
    puts $file ""
    puts $file "by group and kind"
    puts $file $heading
    foreach group {Clock Sequential Combinational} {
        set values [lmap kind {internal switching leakage total} {dict get $report $group $kind}]
        puts $file [table_line [string tolower $group] "" $values]
        set figures($run,[string tolower $group]) [lindex $values 3]
    }
    set values [lmap kind {internal switching leakage total} \
        {expr {[dict get $report Total $kind] - [dict get $report Macro $kind] - [dict get $report Pad $kind]}}]
    puts $file [table_line "standard cells" [llength $cells] $values]
    set figures($run,cells) [lindex $values 3]
    foreach kind {internal switching leakage} value [lrange $values 0 2] {
        set figures($run,$kind) $value
    }
    puts $file [format "%-40s %7s %9s %9s %9s %9.4f" "macros, left out" "" "" "" "" [mw [dict get $report Macro total]]]
    puts $file ""

    puts $file "clock network"
    puts $file $heading
    foreach {side label} {above "tree above the gates" gate "clock gates" below "tree below the gates"} {
        set values [expr {[info exists clock_sum($side)] ? $clock_sum($side) : {0.0 0.0 0.0 0.0}}]
        set count [expr {[info exists clock_count($side)] ? $clock_count($side) : 0}]
        puts $file [table_line $label $count $values]
        set figures($run,$side) [lindex $values 3]
    }
    puts $file [table_line "clock group" "" [lmap kind {internal switching leakage total} {dict get $report Clock $kind}]]
    puts $file [format "%-40s %7d %9.4f %9s %9s %9.4f" "flip-flop clock pins (in sequential)" [llength $flops] \
        [mw $clock_pins] "" "" [mw $clock_pins]]
    puts $file ""

    puts $file "by unit, the flow's cells as classes of their own"
    puts $file [format "%-40s %7s %10s %10s %9s %9s %9s %9s %9s %9s %6s" "" cells flip-flops "clock pins" gates \
        logic internal switching leakage total share]
    foreach unit [lsort [array names unit_sum]] {
        lappend order [list $unit [lindex $unit_sum($unit) 3]]
    }
    foreach pair [lsort -real -decreasing -index 1 $order] {
        set unit [lindex $pair 0]
        lassign $unit_sum($unit) internal switching leakage total
        set parts {}
        foreach kind {sequential gate combinational} {
            lappend parts [expr {[info exists kind_sum($unit|$kind)] ? [mw [lindex $kind_sum($unit|$kind) 3]] : 0.0}]
        }
        set pins [expr {[info exists clock_pin_sum($unit)] ? [mw $clock_pin_sum($unit)] : 0.0}]
        puts $file [format "%-40s %7d %10.4f %10.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %5.1f%%" $unit $unit_count($unit) \
            [lindex $parts 0] $pins [lindex $parts 1] [lindex $parts 2] [mw $internal] [mw $switching] [mw $leakage] \
            [mw $total] [expr {100.0 * $total / $cells_total}]]
        set unit_figures($unit,$run) $total
    }
    unset order
    close $file
    puts [format "power %s: standard cells %.3f mW, clock %.3f mW (above the gates %.3f, gates %.3f, below %.3f), flip-flop clock pins %.3f mW, after %d s" \
        $run [mw $cells_total] [mw $clock_group] [mw $figures($run,above)] [mw $figures($run,gate)] \
        [mw $figures($run,below)] [mw $clock_pins] [expr {[clock seconds] - $started}]]
}

# summary of the runs
set file [open $tables/power_summary.txt w]
puts $file "standard-cell power in mW at TT, parasitics $parasitics, layout $design"
puts $file ""
puts $file [format "%-40s [join [lmap run $runs {format %10s $run}] { }]" ""]
foreach {key label} {
    cells "standard cells" clock "clock group" sequential "sequential group" combinational "combinational group"
    internal "internal" switching "switching" leakage "leakage"
    above "clock tree above the gates" gate "clock gates" below "clock tree below the gates"
    clock_pins "flip-flop clock pins (internal)"
} {
    puts $file [format "%-40s [join [lmap run $runs {format %10.4f [mw $figures($run,$key)]}] { }]" $label]
}
puts $file ""
puts $file "by unit, and the flow's cells"
set first [lindex $runs 0]
set units [lsort -unique [lmap name [array names unit_figures] {lindex [split $name ,] 0}]]
foreach unit [lsort -command [list apply {{run a b} {
    upvar #0 unit_figures figures
    expr {$figures($a,$run) < $figures($b,$run) ? 1 : ($figures($a,$run) > $figures($b,$run) ? -1 : 0)}
}} $first] $units] {
    puts $file [format "%-40s [join [lmap run $runs {format %10.4f [mw $unit_figures($unit,$run)]}] { }]" $unit]
}
close $file
puts "power breakdown written to $tables after [expr {[clock seconds] - $started}] s"
