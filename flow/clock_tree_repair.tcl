set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pin of a register, clock gate, latch or SRAM
proc clock_pin_of {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    foreach name {CLK clk} {
        if {[$inst findITerm $name] ne "NULL"} {
            return [get_pins "[$inst getName]/$name"]
        }
    }
    return ""
}

# {early late} clock arrival at a pin at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        utl::error FLW 953 "No rising arrival of $clock at [get_full_name $pin]."
    }
    list $early $late
}

# clock pins at both ends of the paths between the two clocks
proc crossing_pins {} {
    set pins [dict create clk {} axil_clk {}]
    foreach {from to} {clk axil_clk axil_clk clk} {
        foreach delay {min max} {
            foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                foreach {clock pin} [list $from [get_property $path_end startpoint] $to [get_property $path_end endpoint]] {
                    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
                    set clock_pin [clock_pin_of $pin]
                    if {$clock_pin ne ""} {
                        dict set pins $clock [get_full_name $clock_pin] $clock_pin
                    }
                }
            }
        }
    }
    return $pins
}

# mean arrival, midway between early and late
proc mean_arrival {pins clock corner} {
    set sum 0.0
    dict for {name pin} $pins {
        lassign [clock_arrival $pin $clock $corner] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    expr {$sum / [dict size $pins]}
}

# The two trees are balanced at the registers that cross between the clocks, since the tree builder
# balances each clock alone. The earlier tree gets buffers of the tree's own kind at its root, so that
# the delay follows the trees over the corners.
set crossing [crossing_pins]
foreach clock {clk axil_clk} {
    if {[dict size [dict get $crossing $clock]] == 0} {
        utl::error FLW 954 "No register of $clock takes part in a path between the clocks."
    }
}
proc crossing_gap {crossing corner} {
    expr {[mean_arrival [dict get $crossing clk] clk $corner] - [mean_arrival [dict get $crossing axil_clk] axil_clk $corner]}
}
set gap_before [crossing_gap $crossing slow]

# a buffer of the tree's own kind between a clock port and its tree, named by its purpose
proc root_buffer {clock purpose} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 1.0}]]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [get_nets [[$port getNet] getName]] \
        -buffer_name ${clock}_$purpose -net_name ${clock}_$purpose -location $location
}

set stage_delay 0.0
set delay_buffers 0
set gap $gap_before
while {abs($gap) > max(8.0, $stage_delay / 2.0) && $delay_buffers < 32} {
    set buffer [root_buffer [expr {$gap > 0 ? "axil_clk" : "clk"}] balance]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr delay_buffers
    estimate_parasitics -placement
    set last_gap $gap
    set gap [crossing_gap $crossing slow]
    set stage_delay [expr {abs($last_gap - $gap)}]
}
set line [format "Clock tree: clk %d and axil_clk %d registers cross; clk later by %.1f ps at the slow corner, %.1f ps after %d buffers on the earlier root; %.1f ps at the fast corner" \
    [dict size [dict get $crossing clk]] [dict size [dict get $crossing axil_clk]] $gap_before $gap $delay_buffers \
    [crossing_gap $crossing fast]]
puts $line

# registers of a clock on a timing path from a functional input or to a functional output
proc port_registers {clock} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        if {[regexp {^(clk|axil_clk|scan_in|scan_out|scan_en|test_mode)} [get_full_name $port]]} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set clock_pins [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set pins [dict create]
    foreach {side ports point} [list -from $inputs endpoint -to $outputs startpoint] {
        foreach path_end [find_timing_paths $side $ports -path_delay min_max -unconstrained \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path_end $point]
            if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
            set inst [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $inst]} {
                dict set pins $inst [dict get $clock_pins $inst]
            }
        }
    }
    return $pins
}

# With CLOCK_LATENCY_TARGETS (clock, then mean arrival in ps at the slow and at the fast corner), a clock
# whose port registers see an earlier mean arrival gets buffers at its root, so that a chip built around an
# earlier release keeps its balance.
proc latency_error {registers clock slow_target fast_target} {
    expr {abs([mean_arrival $registers $clock slow] - $slow_target) + abs([mean_arrival $registers $clock fast] - $fast_target)}
}

if {[info exists ::env(CLOCK_LATENCY_TARGETS)] && $::env(CLOCK_LATENCY_TARGETS) ne ""} {
    set sizes {}
    foreach size {2 3 4 5 6f 8 10 12} {
        foreach vt {SL L R} {
            lappend sizes BUFx${size}_ASAP7_75t_$vt
        }
    }
    foreach {clock slow_target fast_target} $::env(CLOCK_LATENCY_TARGETS) {
        set registers [port_registers $clock]
        if {[dict size $registers] == 0} {
            utl::error FLW 956 "No port register of $clock."
        }
        set before [mean_arrival $registers $clock slow]
        set arrival $before
        set buffers {}
        while {$slow_target - $arrival > 1.0 && [llength $buffers] < 16} {
            lappend buffers [root_buffer $clock latency]
            estimate_parasitics -placement
            set arrival [mean_arrival $registers $clock slow]
        }

        # each buffer at the root, those of the balance above included, in turn takes the size and threshold
        # voltage that brings the means nearest the targets at both corners
        if {[llength $buffers] > 0} {
            foreach inst [$block getInsts] {
                if {[string match ${clock}_balance* [$inst getName]]} {
                    lappend buffers [get_cells [$inst getName]]
                }
            }
        }
        foreach buffer $buffers {
            [$block findInst [get_full_name $buffer]] setDoNotTouch 0
        }
        set error [latency_error $registers $clock $slow_target $fast_target]
        foreach pass {1 2} {
            foreach buffer $buffers {
                set best_master [get_property $buffer ref_name]
                foreach size $sizes {
                    replace_cell $buffer [lindex [get_lib_cells */$size] 0]
                    estimate_parasitics -placement
                    set trial [latency_error $registers $clock $slow_target $fast_target]
                    if {$trial < $error} {
                        set best_master $size
                        set error $trial
                    }
                }
                replace_cell $buffer [lindex [get_lib_cells */$best_master] 0]
                estimate_parasitics -placement
            }
        }
        foreach buffer $buffers {
            [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        }
        set added [llength [lsearch -all -glob [lmap buffer $buffers { get_full_name $buffer }] ${clock}_latency*]]
        set latency_line [format "Clock latency: %s at %d port registers %.1f ps at the slow corner, targets %.1f and %.1f, %.1f and %.1f ps at the slow and fast corners after %d buffers at the root" \
            $clock [dict size $registers] $before $slow_target $fast_target [mean_arrival $registers $clock slow] \
            [mean_arrival $registers $clock fast] $added]
        puts $latency_line
        append line "\n$latency_line"
    }
}

# Each SRAM clock pin hangs on the register tree behind its wrapper's gate, so it must arrive within the
# span of the register clock pins, widened by CLOCK_SRAM_MARGIN ps where that is set.
set sram_margin [expr {[info exists ::env(CLOCK_SRAM_MARGIN)] && $::env(CLOCK_SRAM_MARGIN) ne "" ? $::env(CLOCK_SRAM_MARGIN) : 0.0}]
set span {}
foreach corner {slow fast} {
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        lassign [clock_arrival $pin clk $corner] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    dict set span $corner [list $earliest $latest]
}
set sram_lines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach corner {slow fast} {
        lassign [dict get $span $corner] earliest latest
        lassign [clock_arrival [get_pins [$inst getName]/clk] clk $corner] early late
        lappend sram_lines [format "%-28s %-4s %7.1f %7.1f   registers %7.1f %7.1f" [$inst getName] $corner $early $late $earliest $latest]
        if {$early < $earliest - $sram_margin || $late > $latest + $sram_margin} {
            utl::error FLW 955 "The clock of SRAM [$inst getName] arrives at $early to $late ps at the $corner corner, outside the registers' $earliest to $latest ps."
        }
    }
}

# Constraints again, so that the port budgets count from the built tree. The flow times the functional
# mode with scan_en free, so that hold repair also covers the shift paths along the chains and through
# the lock-up latches. Sign-off times each mode with scan_en held.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree as built
set file [open $report w]
puts $file $line
puts $file "SRAM clock pins, early and late arrival in ps, against the span of the clk registers:"
puts $file [join $sram_lines "\n"]
close $file
report_clock_latency -include_internal_latency >> $report
foreach {from to} {clk axil_clk axil_clk clk} {
    report_checks -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] \
        -format full_clock_expanded -digits 1 >> $report
}

repair_timing_helper
detailed_placement
check_placement -verbose

with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
puts "Clock tree: after repair [string trim $setup], [string trim $tns]; hold [string trim $hold]"
