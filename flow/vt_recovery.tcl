# The cells of each threshold voltage share footprint and pins, so a swap leaves the routed wires as
# they are.
set block [ord::get_db_block]
set margin $::env(VT_RECOVERY_MARGIN)
set report [open $::env(REPORTS_DIR)/5_vt_recovery.rpt w]

# extracted parasitics of the routed wires
set spef $::env(RESULTS_DIR)/5_2_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

proc vt_of {master} {
    regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt
    return $vt
}

proc vt_counts {block} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc worst_slack {kind} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc worst_slacks {} {
    list [worst_slack max] [worst_slack min]
}

# standard-cell leakage at the slow corner in uW
proc leakage {} {
    with_output_to_variable text { report_power -corner slow }
    set total 0.0
    foreach group {Sequential Combinational Clock} {
        regexp "\n$group +\\S+ +\\S+ +(\\S+)" $text -> watts
        set total [expr {$total + $watts * 1e6}]
    }
    return $total
}

proc note {report text} {
    puts $text
    puts $report $text
}

# worst slack of an instance's signal pins: DIRECTION in, out or both, KIND max or min
proc pin_slack {inst direction kind} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {min($worst, [get_property $pin slack_$kind])}]
    }
    return $worst
}

proc swap_vt {inst vt} {
    set name [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$name] 0]
}

lassign [worst_slacks] setup_before hold_before
set counts_before [vt_counts $block]
set leakage_before [leakage]

# The buffers and gates of the clock trees keep their cells, so that the trees stay balanced.
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
}

# Registers are judged at both sides, the scan input included. Their own hold check must stay above
# the floor, because the hold time changes with the threshold voltage.
set hold_floor [expr {min($hold_before, $margin / 4.0)}]
if {[info exists ::env(VT_RECOVERY_HOLD_FLOOR)] && $::env(VT_RECOVERY_HOLD_FLOOR) ne ""} {
    set hold_floor [expr {min($hold_before, $::env(VT_RECOVERY_HOLD_FLOOR))}]
}
proc keeps_margin {inst margin hold_floor} {
    if {![[$inst getMaster] isSequential]} {
        return [expr {[pin_slack $inst out max] >= $margin}]
    }
    expr {[pin_slack $inst both max] >= $margin && [pin_slack $inst in min] >= $hold_floor}
}

# VT_RECOVERY_SKIP, where set, names instances (glob patterns) that keep their cells: the spare flip-flops,
# which stand on no timed path and so would all be swapped.
set skip_patterns {}
if {[info exists ::env(VT_RECOVERY_SKIP)]} {
    set skip_patterns $::env(VT_RECOVERY_SKIP)
}
proc skipped {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# VT_RECOVERY_KEEP_UNITS, where set, names units whose registers of the clock VT_RECOVERY_KEEP_CLOCK keep
# their setup slack: no cell of their fan-in cones is swapped, and a swap beside such a path that costs an
# endpoint slack goes back below. A metal-only change of those units then finds the slack that the
# netlist had.
set keep_cells [dict create]
set keep_endpoints {}
if {[info exists ::env(VT_RECOVERY_KEEP_UNITS)] && $::env(VT_RECOVERY_KEEP_UNITS) ne ""} {
    set unit_pattern "^([join $::env(VT_RECOVERY_KEEP_UNITS) |])\\."
    foreach pin [all_registers -clock [get_clocks $::env(VT_RECOVERY_KEEP_CLOCK)] -data_pins] {
        if {[regexp $unit_pattern [get_full_name [$pin instance]]]} {
            lappend keep_endpoints $pin
        }
    }
    set queue {}
    foreach pin $keep_endpoints {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend queue [$iterm getNet]
    }
    set seen_nets [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
            if {[dict exists $keep_cells [$inst getName]]} continue
            dict set keep_cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}
proc endpoint_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        lappend slacks [get_property $pin slack_max]
    }
    return $slacks
}
set timed {}
foreach pin $keep_endpoints {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend timed $pin
    }
}
set keep_endpoints $timed
set keep_before [endpoint_slacks $keep_endpoints]
if {[llength $keep_endpoints] > 0} {
    note $report "kept: [llength $keep_endpoints] endpoints of $::env(VT_RECOVERY_KEEP_UNITS), [dict size $keep_cells] cells in their cones"
}

set swapped [dict create]
foreach {from to registers} {SL L 0 L R 0 L R 1} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {[vt_of $master] ne $from || [dict exists $clock_cells [$inst getName]]} continue
        if {[$master isSequential] != $registers} continue
        if {$registers && ![string match SDFH* [$master getName]]} continue
        if {[dict exists $keep_cells [$inst getName]] || [skipped [$inst getName] $skip_patterns]} continue
        lappend candidates [list [pin_slack $inst both max] [$inst getName] $inst]
    }
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
        lassign $candidate slack name inst
        if {$slack < $margin} break
        swap_vt $inst $to
        if {[keeps_margin $inst $margin $hold_floor]} {
            dict set swapped [get_full_name [get_cells [$inst getName]]] [list $inst $from]
            incr kept
        } else {
            swap_vt $inst $from
        }
    }
    note $report [format "%-3s to %-2s %s: %5d of %5d candidates" $from $to \
        [expr {$registers ? "registers" : "logic"}] $kept [llength $candidates]]
}

# A path can lose slack beside a swapped cell as well: a new load changes its driver's delay, and a
# slower side input or clock leaf changes the slew that the path's cells see. Swapped cells that share
# a net with a cell of such a path go back until the worst slack is that of the start, or the margin,
# whichever is lower.
proc neighbours_on_path {path_end swapped} {
    set cells [list [[get_property $path_end endpoint_clock_pin] instance]]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend cells [$pin instance]
        }
    }
    set names [dict create]
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set net [$pin net]
            if {$net eq "NULL"} continue
            foreach other [get_pins -quiet -of_objects $net] {
                set name [get_full_name [$other instance]]
                if {[dict exists $swapped $name]} {
                    dict set names $name 1
                }
            }
        }
    }
    dict keys $names
}

# VT_RECOVERY_SETUP_FLOOR, where set, is the setup slack in ps that the swaps may spend the worst path down
# to, in place of its slack before them; VT_RECOVERY_HOLD_FLOOR above does the same for hold.
set setup_floor [expr {min($setup_before, $margin)}]
if {[info exists ::env(VT_RECOVERY_SETUP_FLOOR)] && $::env(VT_RECOVERY_SETUP_FLOOR) ne ""} {
    set setup_floor [expr {min($setup_before, $::env(VT_RECOVERY_SETUP_FLOOR))}]
}
proc restore_swaps {names} {
    upvar 1 swapped swapped
    set count 0
    foreach name [lsort -unique $names] {
        swap_vt {*}[dict get $swapped $name]
        dict unset swapped $name
        incr count
    }
    return $count
}

set restored 0
for {set round 0} {$round < 20} {incr round} {
    set failing {}
    foreach {kind floor} [list max $setup_floor min $hold_floor] {
        lappend failing {*}[find_timing_paths -path_delay $kind -slack_max [expr {$floor - 1e-3}] \
            -group_path_count 200 -endpoint_path_count 1]
    }
    if {[llength $failing] == 0} break
    set names {}
    foreach path_end $failing {
        lappend names {*}[neighbours_on_path $path_end $swapped]
    }
    if {[llength $names] == 0} break
    incr restored [restore_swaps $names]
}
note $report "restored beside paths under the floor: $restored"

# The kept endpoints: a swap that took slack from one goes back, round by round, until none has less than
# before the swaps.
set restored 0
for {set round 0} {$round < 20 && [llength $keep_endpoints] > 0} {incr round} {
    set names {}
    foreach pin $keep_endpoints before $keep_before after [endpoint_slacks $keep_endpoints] {
        if {$after < $before - 1e-3} {
            foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
                lappend names {*}[neighbours_on_path $path_end $swapped]
            }
        }
    }
    if {[llength $names] == 0} break
    incr restored [restore_swaps $names]
}
if {[llength $keep_endpoints] > 0} {
    set lost 0.0
    foreach before $keep_before after [endpoint_slacks $keep_endpoints] {
        set lost [expr {max($lost, $before - $after)}]
    }
    note $report [format "restored beside kept endpoints: %d; largest slack lost at a kept endpoint %.3f ps" $restored $lost]
}

lassign [worst_slacks] setup_after hold_after
set counts_after [vt_counts $block]
note $report [format "leakage at the slow corner %.0f -> %.0f uW" $leakage_before [leakage]]
note $report [format "setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $setup_before $setup_after $hold_before $hold_after]
foreach vt {SL L R} {
    note $report [format "%-2s cells %6d -> %6d" $vt [dict get $counts_before $vt] [dict get $counts_after $vt]]
}
close $report
# A swap changes the input load of cells beside the paths as well, which can move the worst slack by a few
# femtoseconds where no swapped cell lies on its path, so the floors hold to 0.01 ps.
if {$setup_after < $setup_floor - 0.01 || $hold_after < $hold_floor - 0.01} {
    utl::error FLW 960 "Leakage recovery left setup at $setup_after or hold at $hold_after ps."
}
