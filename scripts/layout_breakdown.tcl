source [file join [file dirname [info script]] load_design.tcl]

set tables $::env(OWN_TABLES)
file mkdir $tables
set started [clock seconds]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_pin_of {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# The branch of a clock pin is the clock gate nearest above it through buffers and inverters, or
# "ungated" where the walk reaches a clock port first.
proc branch_of_net {net} {
    global branch_cache
    set key [$net getName]
    if {[info exists branch_cache($key)]} {
        return $branch_cache($key)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set branch [expr {[llength [$net getBTerms]] > 0 ? "ungated" : "undriven"}]
    } else {
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        set input [$source findITerm A]
        if {[string match ICG* $cell]} {
            set branch [string map {\\[ [ \\] ]} [$source getName]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [$input getNet] ne "NULL"} {
            set branch [branch_of_net [$input getNet]]
        } else {
            set branch "through $cell"
        }
    }
    set branch_cache($key) $branch
    return $branch
}

proc branch_of {inst} {
    set iterm [clock_pin_of $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        return "none"
    }
    branch_of_net [$iterm getNet]
}

proc pin_branch {name} {
    global block
    if {$name eq "-"} {
        return "untimed"
    }
    set slash [string last / $name]
    if {$slash < 0} {
        return "port"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string range $name 0 $slash-1]]
    }
    if {$inst eq "NULL"} {
        return "unknown"
    }
    branch_of $inst
}

set chain_file $tables/hold_chains.txt

# one mode and corner a session: hold slack of every chain's endpoint, and at SS in the functional
# mode the worst setup endpoints and the tree's skew
if {[info exists ::env(OWN_CORNER)]} {
    set mode $::env(OWN_MODE)
    set corner $::env(OWN_CORNER)
    read_corner_libraries $corner
    set block [load_design $::env(OWN_DESIGN)]
    if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
        need_file $::env(OWN_SPEF)
        read_spef $::env(OWN_SPEF)
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    set sdc [expr {$mode eq "func" ? $::env(OWN_FUNC_SDC) : $::env(OWN_SHIFT_SDC)}]
    need_file $sdc
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    need_file $chain_file
    set file [open $chain_file]
    set out [open $tables/hold_${mode}_$corner.txt w]
    set timed 0
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] endpoint kind head
        if {$mode eq "shift" && $kind ne "scan input"} continue
        set object [sta::find_pin $endpoint]
        if {$object eq "NULL"} {
            puts "FAIL no pin $endpoint in the timer"
            exit 1
        }
        if {$kind eq "other"} {
            set ends [find_timing_paths -through $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach path_end $ends {
            if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            puts $out [join [list $endpoint untimed - - -] \t]
            continue
        }

        # the chain's delay on the worst path, from the first hold buffer's input to the endpoint
        set head_name [get_full_name [sta::find_pin $head]]
        set end_name [get_full_name $object]
        set head_arrival ""
        set end_arrival ""
        foreach point [get_property $worst points] {
            set name [get_full_name [get_property $point pin]]
            if {$name eq $head_name} {
                set head_arrival [get_property $point arrival]
            } elseif {$name eq $end_name} {
                set end_arrival [get_property $point arrival]
            }
        }
        if {$head_arrival eq "" || $end_arrival eq ""} {
            puts "FAIL the worst hold path to $endpoint does not pass its chain at $head"
            exit 1
        }
        puts $out [join [list $endpoint [format %.2f [get_property $worst slack]] \
            [format %.2f [expr {$end_arrival - $head_arrival}]] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]] \t]
        incr timed
    }
    close $file
    close $out
    puts "hold $mode $corner: $timed chain endpoints timed after [expr {[clock seconds] - $started}] s"

    if {$mode eq "func" && $corner eq "SS"} {
        set ends [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack] 0 19]
        # Reports free the path ends, so their figures are taken first.
        set rows {}
        foreach path_end $ends {
            lappend rows [list [get_property $path_end endpoint] [get_property $path_end slack] \
                [get_property $path_end startpoint] [get_property $path_end endpoint_clock_pin] \
                [expr {[$path_end target_clk_delay] * 1e12}]]
        }
        set out [open $tables/setup_SS.txt w]
        foreach row $rows {
            lassign $row endpoint slack start capture_pin capture
            set launch_pin ""
            set launch 0.0
            if {![$start is_top_level_port]} {
                set launch_pin [[$start instance] find_pin CLK]
                if {$launch_pin eq "NULL"} {
                    set launch_pin [[$start instance] find_pin clk]
                }
                set path [sta::vertex_worst_arrival_path_rf [sta::Pin_vertices $launch_pin] rise max]
                set launch [expr {[$path arrival] * 1e12}]
            }
            report_checks -to $endpoint -path_delay max -format full_clock_expanded -digits 3 > $tables/setup_path.rpt
            set file [open $tables/setup_path.rpt]
            set report [read $file]
            close $file
            if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit]} {
                puts "FAIL no clock reconvergence line in the setup report of [get_full_name $endpoint]"
                exit 1
            }
            puts $out [join [list [get_full_name $endpoint] [format %.2f $slack] \
                [expr {$launch_pin eq "" ? [get_full_name $start] : [get_full_name $launch_pin]}] \
                [get_full_name $capture_pin] [format %.2f $launch] [format %.2f $capture] $credit] \t]
        }
        file delete $tables/setup_path.rpt
        close $out

        # Skew of the register clock pins, first with the SDC's late derate on every pin as the own
        # clock-tree check reads it, then with no derates. The SRAMs' own derates are left, since no
        # clock passes through a macro.
        set out [open $tables/skew_SS.txt w]
        foreach derates {late none} {
            if {$derates eq "none"} {
                foreach side {-early -late} {
                    set_timing_derate $side -cell_delay 1.0
                    set_timing_derate $side -net_delay 1.0
                }
            }
            sta::worst_slack_cmd max
            foreach clock {clk axil_clk} {
                set latencies [late_clock_arrivals $clock]
                if {[llength $latencies] == 0} {
                    exit 1
                }
                set sorted [lsort -real $latencies]
                puts $out [join [list $derates $clock [llength $sorted] [format %.2f [lindex $sorted 0]] \
                    [format %.2f [lindex $sorted end]]] \t]
            }
        }
        close $out
        puts "setup and skew at SS written after [expr {[clock seconds] - $started}] s"
    }
    exit 0
}

set design $::env(OWN_DESIGN)
set block [load_design $design]
set dbu [$block getDbUnitsPerMicron]

# clock network: buffers and inverters from the clock ports down to the sinks, above or below the
# first clock gate on the way
set tree [dict create]
foreach clock {clk axil_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL no clock port $clock in $design"
        exit 1
    }
    set nets [list [list [$port getNet] above]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net side
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match ICG* $cell]} {
                if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
                set below below
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
                dict set tree [$inst getName] $side
                set below $side
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] $below]
                }
            }
        }
    }
}

# cell classes
set repair_pattern {^(split|rebuffer|wire|max_cap|max_length|input|output|load_slew|clone|gate_clone)[0-9_]}
set class_order {
    "logic: flip-flops" "logic: latches" "logic: combinational" "logic: tie cells" "logic: clock gates"
    "clock tree above the gates" "clock tree below the gates" "clock tree balance buffers"
    "hold buffers" "repair buffers" "repair logic (remap)" "scan buffers and lock-up latches" "taps"
    "SRAM macros" "fill and decap"
}
foreach class $class_order {
    set count($class) 0
    set area($class) 0.0
}
set repair_prefixes [dict create]
set hold_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} {
        set class "SRAM macros"
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $cell]} {
        set class "fill and decap"
    } elseif {[string match TAPCELL* $cell]} {
        set class "taps"
    } elseif {[string match *_balance* $name] && [dict exists $tree $name]} {
        set class "clock tree balance buffers"
    } elseif {[dict exists $tree $name]} {
        set class "clock tree [dict get $tree $name] the gates"
    } elseif {[regexp {^clk(buf|load)} $name]} {
        puts "FAIL $name ($cell) is named as a tree cell but lies on no clock net"
        exit 1
    } elseif {[string match ICG* $cell]} {
        set class "logic: clock gates"
    } elseif {[regexp {^hold[0-9]} $name]} {
        if {![regexp {^(BUF|HB)} $cell]} {
            puts "FAIL hold buffer $name is a $cell"
            exit 1
        }
        set class "hold buffers"
        lappend hold_insts $inst
    } elseif {[regexp $repair_pattern $name -> prefix]} {
        set class "repair buffers"
        dict incr repair_prefixes "$prefix*"
    } elseif {[regexp {^remap[0-9]} $name]} {
        set class "repair logic (remap)"
    } elseif {[regexp {^scan_(en_buffer|out_buffer|lockup)_} $name]} {
        set class "scan buffers and lock-up latches"
    } elseif {[regexp {^(_[0-9]+_|u_|clockgate\$)} $name]} {
        if {[regexp {^(SDF|DFF)} $cell]} {
            set class "logic: flip-flops"
        } elseif {[regexp {^(DHL|DLL)} $cell]} {
            set class "logic: latches"
        } elseif {[string match TIE* $cell]} {
            set class "logic: tie cells"
        } else {
            set class "logic: combinational"
        }
    } else {
        puts "FAIL $name ($cell) matches no class of cell"
        exit 1
    }
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set file [open $tables/cells.txt w]
puts $file [format "%-36s %8s %12s" class cells "area um2"]
set cells_total 0
set area_total 0.0
foreach class $class_order {
    puts $file [format "%-36s %8d %12.2f" $class $count($class) $area($class)]
    if {$class ni {taps "SRAM macros" "fill and decap"}} {
        incr cells_total $count($class)
        set area_total [expr {$area_total + $area($class)}]
    }
}
puts $file [format "%-36s %8d %12.2f" "standard cells without taps and fill" $cells_total $area_total]
puts $file ""
puts $file "repair buffers by name: [join [lmap {prefix n} $repair_prefixes {format "%s %d" $prefix $n}] {, }]"
close $file
puts [format "cells by class written after %d s: %d standard cells without taps and fill, %.2f um2" \
    [expr {[clock seconds] - $started}] $cells_total $area_total]

# hold chains, each followed from its first buffer to the pins that it finally drives
if {[llength $hold_insts] == 0} {
    puts "FAIL no hold buffers (hold*) in $design"
    exit 1
}
proc is_hold {inst} {
    regexp {^hold[0-9]} [$inst getName]
}

proc follow_chain {inst buffers head} {
    global chains
    lappend buffers [$inst getName]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        puts "FAIL hold buffer [$inst getName] drives nothing"
        exit 1
    }
    foreach bterm [$net getBTerms] {
        lappend chains [list [$bterm getName] "output port" $head $buffers]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            follow_chain $load $buffers $head
            continue
        }
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getType] eq "BLOCK"} {
            set kind SRAM
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "SI"} {
            set kind "scan input"
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
            set kind data
        } else {
            set kind other
        }
        lappend chains [list "[$load getName]/$pin" $kind $head $buffers]
    }
}

set chains {}
foreach inst $hold_insts {
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver ne "" && [is_hold [$driver getInst]]} continue
    follow_chain $inst {} "[$inst getName]/A"
}
set file [open $chain_file w]
foreach chain $chains {
    lassign $chain endpoint kind head
    puts $file [join [list $endpoint $kind $head] \t]
}
close $file
puts "hold chains: [llength $hold_insts] buffers reach [llength $chains] endpoints"

# timing sessions of their own, one for each mode and corner, OWN_JOBS at a time
set sessions {}
foreach mode {func shift} {
    foreach corner {FF TT SS} {
        lappend sessions [list $mode $corner]
    }
}
set jobs [expr {[info exists ::env(OWN_JOBS)] ? $::env(OWN_JOBS) : 1}]
file delete {*}[glob -nocomplain $tables/hold_*_*.txt] $tables/setup_SS.txt $tables/skew_SS.txt
set running {}
proc finish_session {entry} {
    global tables
    lassign $entry session channel
    lassign $session mode corner
    if {[catch {close $channel}]} {
        set file [open $tables/timing_${mode}_$corner.log]
        set lines [lrange [split [string trim [read $file]] \n] end-4 end]
        close $file
        puts "FAIL the $mode session at $corner ended with an error:\n[join $lines \n]"
        exit 1
    }
}
foreach session $sessions {
    lassign $session mode corner
    set ::env(OWN_MODE) $mode
    set ::env(OWN_CORNER) $corner
    set command [list openroad -no_init -no_splash -threads 1 -exit [info script] >& $tables/timing_${mode}_$corner.log]
    lappend running [list $session [open "|$command" w]]
    if {[llength $running] >= $jobs} {
        finish_session [lindex $running 0]
        set running [lrange $running 1 end]
    }
}
foreach entry $running {
    finish_session $entry
}
unset ::env(OWN_MODE) ::env(OWN_CORNER)
puts "timing sessions done after [expr {[clock seconds] - $started}] s"

# results of the sessions
foreach session $sessions {
    lassign $session mode corner
    set path $tables/hold_${mode}_$corner.txt
    need_file $path
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] endpoint slack chain start path_end
        set timing($endpoint,$mode,$corner) [list $slack $chain $start $path_end]
    }
    close $file
}

proc short_cell {inst} {
    string map {_ASAP7_75t_ _} [[$inst getMaster] getName]
}

proc unescape {name} {
    string map {\\[ [ \\] ]} $name
}

# kind of the timing endpoint behind an endpoint of the kind other
proc end_kind {name} {
    global block
    set slash [string last / $name]
    if {$name eq "-"} {
        return "untimed"
    } elseif {$slash < 0} {
        return "output port"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string range $name 0 $slash-1]]
    }
    set pin [string range $name $slash+1 end]
    if {$inst eq "NULL"} {
        return "unknown"
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        return "SRAM pin"
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $pin in {D SI}} {
        return "$pin pin"
    }
    return "other pin"
}

proc least_bucket {least} {
    if {$least eq ""} {
        return "untimed"
    } elseif {$least < 0} {
        return "below 0 ps"
    } elseif {$least < 10} {
        return "0 to 10 ps"
    } elseif {$least < 20} {
        return "10 to 20 ps"
    }
    return "20 ps or more"
}

# Each endpoint's row, and tallies by endpoint kind. A buffer counts as needed where any endpoint
# behind it needs its chain.
set file [open $tables/hold_endpoints.txt w]
puts $file "each mode and corner gives slack / chain delay / slack without the chain in ps; a corner needs the chain where the slack without it is negative"
puts $file [join {endpoint kind buffers cells launch "launch branch" "path end" "capture branch" shared \
    "func FF" "func TT" "func SS" "shift FF" "shift TT" "shift SS" needs} \t]
set kinds {data "scan input" SRAM "output port" other}
set tally [dict create]
set buffer_kinds [dict create]
set buffer_needed [dict create]
foreach chain $chains {
    lassign $chain endpoint kind head buffers
    set figures {}
    set needs {}
    set least ""
    foreach session $sessions {
        lassign $session mode corner
        if {$mode eq "shift" && $kind ne "scan input"} {
            lappend figures -
            continue
        }
        if {![info exists timing($endpoint,$mode,$corner)]} {
            puts "FAIL the $mode session at $corner left out $endpoint"
            exit 1
        }
        lassign $timing($endpoint,$mode,$corner) slack delay
        if {$slack eq "untimed"} {
            lappend figures untimed
            continue
        }
        set without [expr {$slack - $delay}]
        lappend figures [format "%.1f/%.1f/%.1f" $slack $delay $without]
        if {$without < 0} {
            lappend needs "$mode $corner"
        }
        if {$least eq "" || $without < $least} {
            set least $without
        }
    }
    lassign $timing($endpoint,func,FF) - - launch path_end
    if {$launch eq "-" && $kind eq "scan input"} {
        lassign $timing($endpoint,shift,FF) - - launch path_end
    }
    set launch_branch [pin_branch $launch]
    if {$kind eq "output port"} {
        set capture_branch port
    } elseif {$kind eq "other"} {
        set capture_branch [expr {$path_end eq "-" ? "untimed" : [pin_branch $path_end]}]
    } else {
        set capture_branch [pin_branch $endpoint]
    }
    set shared [expr {$launch_branch eq $capture_branch ? "shared" : "not shared"}]
    set need {}
    foreach mode {func shift} {
        set corners {}
        foreach entry $needs {
            lassign $entry needing corner
            if {$needing eq $mode} {
                lappend corners $corner
            }
        }
        if {[llength $corners]} {
            lappend need "$mode [join $corners { }]"
        }
    }
    set need [expr {[llength $need] ? [join $need ", "] : "none"}]
    set cells [lmap buffer $buffers {short_cell [$block findInst $buffer]}]
    set types {}
    foreach cell [lsort -unique $cells] {
        lappend types "[llength [lsearch -all $cells $cell]] $cell"
    }
    puts $file [join [concat [list [unescape $endpoint] $kind [llength $buffers] [join $types ", "] $launch \
        $launch_branch [expr {$kind eq "other" ? $path_end : "-"}] $capture_branch $shared] $figures [list $need]] \t]

    dict incr tally "endpoints|$kind"
    dict incr tally "$shared|$kind"
    dict incr tally "need $need|$kind"
    if {$kind eq "other"} {
        dict incr tally "behind [end_kind $path_end]|$kind"
    }
    dict incr tally "least [least_bucket $least]|$kind"
    dict incr tally "length [llength $buffers]|$kind"
    foreach buffer $buffers {
        dict lappend buffer_kinds $buffer $kind
        if {[llength $needs]} {
            dict set buffer_needed $buffer 1
        }
    }
}
close $file
foreach inst $hold_insts {
    set name [$inst getName]
    if {![dict exists $buffer_kinds $name]} {
        puts "FAIL hold buffer $name lies on no chain to an endpoint"
        exit 1
    }
    set served [lsort -unique [dict get $buffer_kinds $name]]
    set kind [expr {[llength $served] == 1 ? [lindex $served 0] : "other"}]
    dict incr tally "buffers|$kind"
    dict incr tally "cell [short_cell $inst]|$kind"
    if {[dict exists $buffer_needed $name]} {
        dict incr tally "needed buffers|$kind"
    } else {
        dict incr tally "unneeded buffers|$kind"
    }
}

proc tally_line {label key} {
    global tally kinds
    set counts [lmap kind $kinds {expr {[dict exists $tally "$key|$kind"] ? [dict get $tally "$key|$kind"] : 0}}]
    format "%-50s %7d %7d %7d %7d %7d %7d" $label {*}$counts [tcl::mathop::+ {*}$counts]
}

# worst setup endpoints at SS, and the tree's skew
need_file $tables/setup_SS.txt
set file [open $tables/setup_SS.txt]
set setup_lines {}
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] endpoint slack launch_pin capture_pin launch capture credit
    set difference [expr {$launch - $capture}]
    lappend setup_lines [format "%-52s %7.2f %8.2f %8.2f %8.2f %6.2f  %-34s %s" $endpoint $slack $launch $capture \
        $difference $credit [pin_branch $launch_pin] [pin_branch $capture_pin]]
}
close $file
need_file $tables/skew_SS.txt
set file [open $tables/skew_SS.txt]
set skew_lines {}
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] derates clock pins minimum maximum
    lappend skew_lines [format "%-10s %-9s %6d %8.2f %8.2f %8.2f" $derates $clock $pins $minimum $maximum \
        [expr {$maximum - $minimum}]]
}
close $file

set file [open $tables/layout_summary.txt w]
puts $file "layout $design"
puts $file "parasitics [expr {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne "" ? $::env(OWN_SPEF) : "estimated from the placement"}]"
puts $file ""
set cells_file [open $tables/cells.txt]
puts $file [string trim [read $cells_file]]
close $cells_file
puts $file ""
puts $file "hold buffers (hold*) by the kind of endpoint that they reach, the mode and corner that need them, and the least slack without the chain over both modes and the three corners; a buffer on the way to endpoints of several kinds counts as other"
puts $file [format "%-50s %7s %7s %7s %7s %7s %7s" "" data scan SRAM port other total]
puts $file [tally_line "endpoints" endpoints]
puts $file [tally_line "  launch and capture on one gated branch" shared]
puts $file [tally_line "  launch and capture on different branches" "not shared"]
foreach key [lsort -unique -dictionary [lmap name [dict keys $tally] {lindex [split $name |] 0}]] {
    if {[string match "length *" $key]} {
        puts $file [tally_line "  buffers on the way: [lindex $key 1]" $key]
    }
}
foreach key [lsort -unique [lmap name [dict keys $tally] {lindex [split $name |] 0}]] {
    if {[string match "behind *" $key]} {
        puts $file [tally_line "  timing endpoint behind it: [string range $key 7 end]" $key]
    }
}
foreach key [lsort -unique [lmap name [dict keys $tally] {lindex [split $name |] 0}]] {
    if {$key eq "need none"} {
        puts $file [tally_line "  needed nowhere" $key]
    } elseif {[string match "need *" $key]} {
        puts $file [tally_line "  needed at [string range $key 5 end]" $key]
    }
}
foreach bucket {"below 0 ps" "0 to 10 ps" "10 to 20 ps" "20 ps or more" untimed} {
    puts $file [tally_line "  least slack without the chain $bucket" "least $bucket"]
}
puts $file [tally_line "buffers" buffers]
puts $file [tally_line "  on the way to an endpoint that needs them" "needed buffers"]
puts $file [tally_line "  needed by no endpoint" "unneeded buffers"]
foreach key [lsort -unique [lmap name [dict keys $tally] {lindex [split $name |] 0}]] {
    if {[string match "cell *" $key]} {
        puts $file [tally_line "  [lindex $key 1]" $key]
    }
}
puts $file ""
puts $file "20 worst setup endpoints at SS, functional mode, in ps: launch clock arrival late and capture arrival early with the derates, their difference, and the reconvergence credit that the timer gives back"
puts $file [format "%-52s %7s %8s %8s %8s %6s  %-34s %s" endpoint slack launch capture "l - c" credit "launch branch" "capture branch"]
puts $file [join $setup_lines \n]
puts $file ""
puts $file "register clock arrival at SS, functional mode, in ps"
puts $file [format "%-10s %-9s %6s %8s %8s %8s" derates clock pins min max skew]
puts $file [join $skew_lines \n]
close $file
puts "layout breakdown written to $tables after [expr {[clock seconds] - $started}] s"
