set results build/flow/results/asap7/csi_engine/base
if {[info exists ::env(FLOW_RESULTS)]} {
    set results $::env(FLOW_RESULTS)
}
set config flow/config.mk
if {[info exists ::env(CHECK_LAYOUT_CONFIG)]} {
    set config $::env(CHECK_LAYOUT_CONFIG)
}
set stage placed
if {[info exists ::env(CHECK_LAYOUT_STAGE)]} {
    set stage $::env(CHECK_LAYOUT_STAGE)
}
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

# flow settings, with the files that the settings include from the flow's folder; a later value counts
set settings [dict create]
proc read_settings {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {[regexp {^\s*include\s+\$\(CSI_ROOT\)/(\S+)\s*$} $line -> included]} {
            read_settings [file join [file dirname [file dirname [file normalize $path]]] $included]
        } elseif {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set ::settings $name $value
        }
    }
}
read_settings $config
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "setting $name is missing from $::config"
        return ""
    }
    dict get $::settings $name
}

set dbu 1000
proc microns {value} {
    expr {double($value) / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# macros with halos
proc blocked_area {block halo_x halo_y} {
    set core [$block getCoreArea]
    set boxes {}
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    set macros 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set macros [expr {$macros + [microns [$box getDX]] * [microns [$box getDY]]}]
        set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set xa [lindex $xs $i]
            set xb [lindex $xs $i+1]
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + [microns [expr {$xb - $xa}]] * [microns [expr {$yb - $ya}]]}]
                    break
                }
            }
        }
    }
    list $macros [expr {$area - $macros}]
}

if {$stage eq "floorplan"} {
    read_db $results/2_floorplan.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    lassign [setting MACRO_HALO] halo_x halo_y
    set keepout [setting KEEPOUT_SIZE]

    # utilization after the scan swap
    set cells 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} continue
        if {[string match DFFHQN* [$master getName]]} {
            incr flops
        }
        set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign [blocked_area $block [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]] macros halos
    set core_area [expr {[microns [$core getDX]] * [microns [$core getDY]]}]
    set free [expr {$core_area - $macros - $halos - $keepout * $keepout}]
    set utilization [expr {$cells / $free}]
    set target [setting CORE_UTILIZATION_TARGET]
    set tolerance [setting UTILIZATION_TOLERANCE]
    set figures [format "cells with taps %.1f um2, core %.1f, macros %.1f, halos %.1f, keep-out %.1f, utilization %.2f %%" \
        $cells $core_area $macros $halos [expr {$keepout * $keepout}] [expr {100 * $utilization}]]
    if {$flops > 0} {
        fail "floorplan: $flops flip-flops are not scan flip-flops"
    }
    if {abs($utilization - $target) > $tolerance} {
        fail "floorplan: $figures, outside [expr {100 * $target}] +- [expr {100 * $tolerance}] %"
    } else {
        pass "floorplan: $figures"
    }

    # outline
    set ratio [expr {double([$die getDX]) / [$die getDY]}]
    set aspect [setting DIE_ASPECT_RATIO]
    set outline [format "die %.3f x %.3f um, ratio %.4f" [microns [$die getDX]] [microns [$die getDY]] $ratio]
    if {abs($ratio / $aspect - 1) > 0.02} {
        fail "outline: $outline, not $aspect within 2 %"
    } else {
        pass "outline: $outline"
    }
    exit [expr {$failures > 0}]
}

# A session holds one database, so the floorplan is checked by a second run of this script.
set script [file normalize [info script]]
catch {exec env CHECK_LAYOUT_STAGE=floorplan FLOW_RESULTS=$results CHECK_LAYOUT_CONFIG=$config \
    [info nameofexecutable] -exit $script 2>@1} output
foreach line [split $output "\n"] {
    if {[regexp {^ok   } $line]} {
        puts $line
    } elseif {[regexp {^FAIL (.*)$} $line -> message]} {
        fail $message
    }
}
if {![regexp {\mok   floorplan:|FAIL floorplan:} $output]} {
    fail "floorplan: the check of $results/2_floorplan.odb did not run"
}

set placed $results/3_place.odb
if {[info exists ::env(CHECK_LAYOUT_DB)]} {
    set placed $::env(CHECK_LAYOUT_DB)
}
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [setting MACRO_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepout [expr {round([setting KEEPOUT_SIZE] * $dbu)}]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# frozen outline
proc box_microns {box} {
    format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc same_box {box frozen} {
    if {[llength $frozen] != 4} {
        return 0
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] expected $frozen {
        if {![string is double -strict $expected] || $value != round($expected * $::dbu)} {
            return 0
        }
    }
    return 1
}
foreach {name box variable} [list die $die CHECK_LAYOUT_DIE core $core CHECK_LAYOUT_CORE] {
    if {![info exists ::env($variable)]} {
        fail "outline: no frozen $name box was given"
    } elseif {![same_box $box $::env($variable)]} {
        fail "outline: $name [box_microns $box] um differs from the frozen $::env($variable)"
    } else {
        pass "outline: $name [box_microns $box] um as frozen"
    }
}

# keep-out
set keepout_west [expr {[$core xMax] - $keepout}]
set keepout_south [expr {[$core yMax] - $keepout}]
set keepout_east [$core xMax]
set keepout_north [$core yMax]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_west $keepout_south $keepout_east $keepout_north]} {
        lappend intruders [$inst getName]
    }
}
set intruding_rows 0
foreach row $rows {
    if {[overlaps [$row getBBox] $keepout_west $keepout_south $keepout_east $keepout_north]} {
        incr intruding_rows
    }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_west && [$box yMin] <= $keepout_south && [$box xMax] >= $keepout_east && [$box yMax] >= $keepout_north} {
        set hard_blockage 1
    }
}
set open_layers {}
foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_west && [$box yMin] <= $keepout_south \
            && [$box xMax] >= $keepout_east && [$box yMax] >= $keepout_north} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers $layer
    }
}
set keepout_text [format "keep-out %.3f %.3f %.3f %.3f" [microns $keepout_west] [microns $keepout_south] [microns $keepout_east] [microns $keepout_north]]
if {[llength $intruders] > 0} {
    fail "$keepout_text holds [llength $intruders] cells: [lrange $intruders 0 4]"
} elseif {$intruding_rows > 0} {
    fail "$keepout_text holds $intruding_rows rows"
} elseif {!$hard_blockage} {
    fail "$keepout_text has no hard placement blockage"
} elseif {[llength $open_layers] > 0} {
    fail "$keepout_text is open on $open_layers"
} else {
    pass "$keepout_text: empty, blocked for placement and on M1 to M4"
}

# macros by rule
set channel {}
set ablk {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_256x32" && [regexp {u_chan_ram_p([01])_a([0-3])[./]u_macro$} $name -> point antenna]} {
        dict set channel $point $antenna $inst
    } elseif {$master eq "fakeram7_128x64" && [regexp {u_ablk_(col|fac)_ram[./]u_macro$} $name -> kind]} {
        dict set ablk $kind $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        fail "macro $name ($master) follows no rule"
    }
}
set macro_faults 0
proc macro_fault {message} {
    global macro_faults
    incr macro_faults
    fail "macro $message"
}
foreach point {0 1} {
    foreach antenna {0 1 2 3} {
        if {![dict exists $channel $point $antenna]} {
            macro_fault "u_chan_ram_p${point}_a${antenna}/u_macro is missing"
            continue
        }
        set inst [dict get $channel $point $antenna]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        # pins on the master's left edge: R0 and MX keep them west, MY and R180 turn them east
        set pins_east [expr {$orient in {MY R180}}]
        if {$point == 0} {
            set expected [expr {$antenna % 2 == 0 ? "R180" : "MX"}]
            if {[$core yMax] - [$box yMax] >= $row_height} {
                macro_fault "[$inst getName] is not flush with the north edge"
            }
        } else {
            set expected [expr {$antenna % 2 == 0 ? "MY" : "R0"}]
            if {[$box yMin] != [$core yMin]} {
                macro_fault "[$inst getName] is not flush with the south edge"
            }
        }
        if {$orient ne $expected} {
            macro_fault "[$inst getName] is $orient, not $expected"
        }
        if {$antenna == 0 && [$box xMin] != [$core xMin]} {
            macro_fault "[$inst getName] is not flush with the west edge"
        }
        # pin edge facing a channel
        set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
        if {$edge == [$core xMin] || $edge == [$core xMax]} {
            macro_fault "[$inst getName] has its pins on the core edge"
        }
        set reach [expr {$pins_east ? $edge + 2 * $halo_x : $edge - 2 * $halo_x}]
        foreach other [$block getInsts] {
            if {$other eq $inst || [[$other getMaster] getType] ne "BLOCK"} continue
            set x0 [expr {min($edge, $reach)}]
            set x1 [expr {max($edge, $reach)}]
            if {[overlaps [$other getBBox] [expr {$x0 + 1}] [$box yMin] [expr {$x1 - 1}] [$box yMax]]} {
                macro_fault "[$inst getName] has its pins against [$other getName]"
            }
        }
    }
    foreach antenna {1 2 3} {
        set west [dict get $channel $point [expr {$antenna - 1}]]
        set east [dict get $channel $point $antenna]
        if {[[$east getBBox] xMin] < [[$west getBBox] xMax]} {
            macro_fault "[$east getName] is not east of [$west getName]"
        }
    }
}
foreach {kind expected} {col R0 fac MY} {
    if {![dict exists $ablk $kind]} {
        macro_fault "u_ablk_${kind}_ram/u_macro is missing"
        continue
    }
    set inst [dict get $ablk $kind]
    if {[$inst getOrient] ne $expected} {
        macro_fault "[$inst getName] is [$inst getOrient], not $expected"
    }
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        macro_fault "[$inst getName] is not flush with the south edge"
    }
}
if {[dict size $ablk] == 2 && [[[dict get $ablk col] getBBox] xMax] > [[[dict get $ablk fac] getBBox] xMin]} {
    macro_fault "the A-block column store is not west of the factor store"
}
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        macro_fault "[$inst getName] is not fixed"
    }
    if {$x % $grid || $y % $grid || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
        macro_fault "[$inst getName] is off the manufacturing, site or row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        macro_fault "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {[overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            macro_fault "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {$macro_faults == 0} {
    pass "macros: [llength $macros] placed by rule, flush, fixed, on grid, clear of one another"
}

# pin sides
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
set pin_faults 0
set channel_south [[dict get $channel 1 0] getBBox]
set channel_north [[dict get $channel 0 0] getBBox]
set array_east [[[dict get $channel 1 3] getBBox] xMax]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
        fail "pin $name is not placed"
        incr pin_faults
        continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set fault ""
    if {[string match s_chan_* $name]} {
        if {$side ne "west" || $y < [$channel_south yMax] || $y > [$channel_north yMin]} {
            set fault "not on the west edge between the channel macro rows"
        }
    } elseif {[string match m_rpt_* $name]} {
        if {$side ne "east" || $y > $keepout_south} {
            set fault "not on the east edge below the keep-out"
        }
    } elseif {[string match scan_* $name]} {
        if {$side ne "north" || $x > $keepout_west} {
            set fault "not on the north edge west of the keep-out"
        }
    } elseif {[regexp {^(s_axil_.*|irq|clk|rst_n|axil_clk|axil_rst_n)$} $name]} {
        if {$side ne "south"} {
            set fault "not on the south edge"
        }
    } else {
        set fault "has no side"
    }
    if {$name eq "clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.1 * $dbu} {
        set fault "not at the middle of the south edge"
    }
    if {$layer ni [list [setting IO_PLACER_H] [setting IO_PLACER_V]]} {
        set fault "on $layer"
    }
    if {$fault ne ""} {
        fail "pin $name $fault ([microns $x] [microns $y])"
        incr pin_faults
    }
}
if {$pin_faults == 0} {
    pass "pins: [llength [$block getBTerms]] on their sides, clk at the middle of the south edge"
}

# scan chains
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# next chain element behind buffers
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

set chains [setting SCAN_CHAINS]
set lengths {}
set seen [dict create]
set scan_faults 0
set latches 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "scan: no port scan_in\[$chain\]"
        incr scan_faults
        continue
    }
    set net [$port getNet]
    set length 0
    set domain ""
    set latch_open ""
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            fail "scan: chain $chain forks or stops after $length flip-flops ([llength $next] successors)"
            incr scan_faults
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        if {$kind eq "latch"} {
            incr latches
            set latch_open [clock_port [[$item findITerm CLK] getNet]]
            set net [[$item findITerm Q] getNet]
            continue
        }
        set clock [clock_port [[$item findITerm CLK] getNet]]
        if {$domain ne "" && $clock ne $domain} {
            incr crossings
            if {$latch_open ne $domain} {
                fail "scan: chain $chain passes from $domain to $clock at [$item getName] without a lock-up latch"
                incr scan_faults
            }
        } elseif {$latch_open ne ""} {
            fail "scan: chain $chain has a lock-up latch before [$item getName] within $clock"
            incr scan_faults
        }
        set latch_open ""
        set domain $clock
        if {[dict exists $seen [$item getName]]} {
            fail "scan: [$item getName] is on two chains"
            incr scan_faults
            break
        }
        dict set seen [$item getName] $chain
        incr length
        set net [[$item findITerm QN] getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain ends at $ended"
        incr scan_faults
    }
    lappend lengths $length
}
# An unused spare (CHECK_UNCLOCKED_SPARES names them) has its clock pin on its group's low tie and stands
# on no chain until a change uses it.
proc unused_spare {inst} {
    if {![dict exists $::settings CHECK_UNCLOCKED_SPARES]} {
        return 0
    }
    if {![string match [dict get $::settings CHECK_UNCLOCKED_SPARES] [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [regexp {^spare_g[0-9]+_lo$} [[$clock getNet] getName]]}
}

set scan_flops 0
set plain_flops 0
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [unused_spare $inst]} {
        incr spares
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} {
            incr scan_faults
            if {$scan_faults < 10} {
                fail "scan: [$inst getName] is on no chain"
            }
        }
    } elseif {[regexp {^DFF} $master]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fail "scan: $plain_flops flip-flops have no scan input"
    incr scan_faults
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
    incr scan_faults
}
if {$scan_faults == 0} {
    pass "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] over $scan_flops flip-flops, $crossings clock crossings through $latches lock-up latches[expr {$spares > 0 ? ", $spares unused spare flip-flops left out" : ""}]"
}

# scan enables
set enable_faults 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    if {[unused_spare $inst]} continue
    set net [[$inst findITerm SE] getNet]
    set source ""
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        # buffers, and inverters that the repair may leave in pairs
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} break
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source ne "scan_en" || $inversions % 2 != 0} {
        incr enable_faults
        if {$enable_faults < 10} {
            fail "scan: the scan enable of [$inst getName] does not come from scan_en"
        }
    }
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_faults == 0} {
    pass "scan: every scan enable on the scan_en tree; the port drives $enable_loads pins"
}

# routing layers
set layer_faults 0
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    fail "layers: signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
    incr layer_faults
}
set power_layers [setting POWER_ONLY_LAYERS]
if {$power_layers ne "M8 M9"} {
    fail "layers: power-only layers are $power_layers"
    incr layer_faults
}
set signal_range {}
# Layers of a routed net's wire segments and patches. A path that starts on a pin and goes straight into a
# via is no wire on the pin's layer.
proc wire_layers {wire} {
    set layers [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && [lindex $previous 0] eq $layer && [lindex $previous 1] ne $point} {
                dict set layers $layer 1
            }
            set previous [list $layer $point]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous ""
        }
    }
    dict keys $layers
}

set top [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set bottom [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach layer [wire_layers $wire] {
                set level [[$tech findLayer $layer] getRoutingLevel]
                if {$level > $top || $level < $bottom} {
                    fail "layers: net [$net getName] has wire on $layer"
                    incr layer_faults
                    break
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $power_layers && !$supply} {
                fail "layers: signal net [$net getName] has a special wire on $layer"
                incr layer_faults
            }
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsort -unique $layers] ne "M9"} {
            fail "layers: supply pin [$bterm getName] is on [lsort -unique $layers], not M9 alone"
            incr layer_faults
        }
        lappend supply_pins [$bterm getName]
    } else {
        foreach layer $layers {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level > $top || $level < $bottom} {
                fail "layers: signal pin [$bterm getName] is on $layer"
                incr layer_faults
            }
        }
    }
}
if {[llength $supply_pins] < 2} {
    fail "layers: the block has supply pins [list $supply_pins]"
    incr layer_faults
}
if {$layer_faults == 0} {
    pass "layers: signals on M2 to M7, M8 and M9 carry supply alone, supply pins [lsort $supply_pins] on M9"
}

if {$failures > 0} {
    puts "Layout check: $failures failures"
    exit 1
}
puts "Layout check: passed"
