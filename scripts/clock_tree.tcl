source [file join [file dirname [info script]] load_design.tcl]

set corner $::env(OWN_CORNER)
set work $::env(OWN_WORK)
file mkdir $work

# The plan times the core clock with 27 ps of uncertainty and no skew allowance, and the sign-off's clock
# check keeps port registers within 5% of the period of the mean arrival on ASAP7. Every register of a clock
# is held to that 5% (45.2 ps at 904.22 ps) as a spread, and the two clocks, which share edges, to it
# between their means.
read_corner_libraries $corner
set block [load_design $::env(OWN_DESIGN)]
read_sdc $::env(OWN_FUNC_SDC)
set period_ps [get_property [get_clocks clk] period]
set limit_ps [expr {0.05 * $period_ps}]

# parasitics: extracted from the wires where the layout is routed, else estimated from the placement
set routed [is_routed $block]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/clock_tree_$corner.spef
    read_spef $work/clock_tree_$corner.spef
    puts "parasitics extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from the placement (no routed wires)"
}
set_propagated_clock [all_clocks]

# tree cells: buffers and inverters whose input lies on a clock net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# report_clock_skew fails with -clocks in this OpenROAD, so it reports both clocks at once.
report_clock_skew

set failures 0
set means [dict create]
foreach clock {clk axil_clk} {
    set latencies [late_clock_arrivals $clock]
    if {[llength $latencies] == 0} {
        puts "FAIL clock $clock reaches no register"
        incr failures
        continue
    }

    # a tree has buffers between the port and the registers
    set buffers 0
    set port_net [[$block findBTerm $clock] getNet]
    set nets [list $port_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $cell]} {
                if {![string match ICG* $cell]} {
                    incr buffers
                } elseif {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    set port_loads [expr {[llength [$port_net getITerms]]}]

    set sorted [lsort -real $latencies]
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    set sum 0.0
    foreach value $latencies {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $latencies]}]
    dict set means $clock $mean
    set skew [expr {$maximum - $minimum}]
    puts [format "clock_tree %s %s: %d register clock pins, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps, %d tree buffers, %d loads on the port net" \
        $clock $corner [llength $latencies] $minimum $maximum $mean $skew $buffers $port_loads]
    if {$buffers == 0} {
        puts "FAIL clock $clock has no tree: the port drives its registers directly"
        incr failures
    }
    if {$skew > $limit_ps} {
        puts [format "FAIL clock %s skew %.1f ps above %.1f ps" $clock $skew $limit_ps]
        incr failures
    }
}

if {[dict size $means] == 2} {
    set offset [expr {abs([dict get $means clk] - [dict get $means axil_clk])}]
    puts [format "clock_tree %s: mean insertion of clk and axil_clk %.1f ps apart" $corner $offset]
    if {$offset > $limit_ps} {
        puts [format "FAIL mean insertion of the two clocks %.1f ps apart, above %.1f ps" $offset $limit_ps]
        incr failures
    }
}
puts [format "clock_skew limit %.1f ps (5%% of %.2f ps), at %s" $limit_ps $period_ps $corner]
if {$failures == 0} {
    puts "PASS clock_tree $corner"
} else {
    puts "FAIL clock_tree $corner"
    exit 1
}
