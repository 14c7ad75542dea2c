source [file join [file dirname [info script]] load_design.tcl]

set limit_pct 90.0
set block [load_design $::env(OWN_DESIGN)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    $iterm getNet
}

# A gate passes no enable when its ENA or SE is tied high, so its flops count as free-running.
proc tied_high {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    string match TIEHI* [[[$driver getInst] getMaster] getName]
}

# Walk from a clock pin's net to a port through buffers, inverters and clock gates. The result is
# {port gated problem}: the port reached, whether an enabled gate lies on the way, and why the walk stopped short.
proc trace_clock {net} {
    global traced
    if {$net eq "NULL"} {
        return [list "" 0 "unconnected clock pin"]
    }
    set name [$net getName]
    if {[info exists traced($name)]} {
        return $traced($name)
    }
    set bterms [$net getBTerms]
    set driver [driver_of $net]
    if {[llength $bterms] > 0} {
        set result [list [[lindex $bterms 0] getName] 0 ""]
    } elseif {$driver eq ""} {
        set result [list "" 0 "clock net $name has no driver"]
    } else {
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            lassign [trace_clock [input_net $inst CLK]] port gated problem
            if {![tied_high [input_net $inst ENA]] && ![tied_high [input_net $inst SE]]} {
                set gated 1
            }
            set result [list $port $gated $problem]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set result [trace_clock [input_net $inst A]]
        } else {
            set result [list "" 0 "clock passes through $cell [$inst getName]"]
        }
    }
    set traced($name) $result
    return $result
}

# Every edge-triggered flip-flop but the spares (spare_g*) whose clock pin is still on their group's tie
# net; lock-up latches and macros are not counted.
set flops 0
set spare_flops 0
set gated_flops 0
set per_port [dict create]
set problems [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $cell]} continue
    set clock [input_net $inst CLK]
    if {[string match spare_g* [$inst getName]] && $clock ne "NULL" && [regexp {^spare_g[0-9]+_lo$} [$clock getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    lassign [trace_clock $clock] port gated problem
    if {$port eq ""} {
        dict incr problems $problem
        continue
    }
    dict incr per_port "$port [expr {$gated ? "gated" : "free"}]"
    if {$gated} {
        incr gated_flops
    }
}
if {$flops == 0} {
    puts "FAIL no flip-flop in $::env(OWN_DESIGN)"
    exit 1
}

foreach key [lsort [dict keys $per_port]] {
    puts [format "%-16s %6d flip-flops" $key [dict get $per_port $key]]
}
foreach problem [dict keys $problems] {
    puts [format "not traced to a port: %s (%d flip-flops)" $problem [dict get $problems $problem]]
}
puts "spare flip-flops with the clock pin tied low, left out: $spare_flops"
set share [expr {100.0 * $gated_flops / $flops}]
puts [format "clock_gated_flops %.1f%% (%d of %d flip-flops behind an enabled clock gate), limit at least %.0f%%" \
    $share $gated_flops $flops $limit_pct]
if {$share >= $limit_pct && [dict size $problems] == 0} {
    puts "PASS clock_gated_flops"
} else {
    puts "FAIL clock_gated_flops"
    exit 1
}
