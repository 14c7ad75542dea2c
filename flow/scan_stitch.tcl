global stitch_block clock_sources stitch_cells
set stitch_block [ord::get_db_block]
set block $stitch_block
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set clock_sources [dict create]
set stitch_cells {}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 940 "No master $name."
    }
    return $master
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::stitch_block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port of a clock net
proc clock_source {net} {
    set start $net
    if {[dict exists $::clock_sources $start]} {
        return [dict get $::clock_sources $start]
    }
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set source [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$source eq ""} {
        utl::error FLW 941 "The clock net [$start getName] leads to no clock port."
    }
    dict set ::clock_sources $start $source
    return $source
}

# tied nets
proc is_tied {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc remove_if_idle {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne ""} {
            remove_if_idle [$driver getInst]
        }
    }
}

proc new_instance {master name x y} {
    set inst [odb::dbInst_create $::stitch_block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::stitch_cells $inst
    return $inst
}

# scan flip-flops by place and domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $domain]
}
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 942 "$total scan flip-flops for $chains chains."
}

# Order by domain, the largest first, so that at most one chain changes domain between two domains.
# Within a domain the flip-flops run down and up columns of equal count, two columns to a chain.
set length [expr {double($total) / $chains}]
set domains {}
foreach flop $flops {
    dict lappend domains [lindex $flop 3] $flop
}
set domain_order [lsort -integer -decreasing -index 1 [lmap {name members} $domains { list $name [llength $members] }]]

# gate that drives a flip-flop's clock, or the domain's own name for an ungated one
proc branch_of {inst domain} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return $domain
}

proc root_of {groupvar i} {
    upvar $groupvar group
    while {[lindex $group $i] != $i} {
        set i [lindex $group $i]
    }
    return $i
}

# groups of one branch whose members are linked by steps within the cap
proc clusters_within {members cap} {
    set count [llength $members]
    set group {}
    for {set i 0} {$i < $count} {incr i} {
        lappend group $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $members $i] - xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $members $j] - xj yj
            if {abs($xi - $xj) + abs($yi - $yj) <= $cap} {
                lset group [root_of group $i] [root_of group $j]
            }
        }
    }
    set clusters [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend clusters [root_of group $i] [lindex $members $i]
    }
    dict values $clusters
}

# nearest neighbour first, from the member nearest the given point
proc tour {members x y} {
    set order {}
    while {[llength $members] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach member $members {
            lassign $member - mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set next [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $next
        lassign $next - x y
    }
    return $order
}

# SCAN_ORDER=branches keeps the flip-flops of each clock gate together where they lie within
# SCAN_NEIGHBOUR_CAP (in um) of each other, so that neighbours in a chain share a branch of the tree and
# their shift paths need no hold buffers. The groups follow the columns below by their centres.
set by_branch [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "branches"}]
if {$by_branch} {
    set cap [expr {round($::env(SCAN_NEIGHBOUR_CAP) * [$block getDbUnitsPerMicron])}]
    set branch_groups 0
}
set order {}
foreach entry $domain_order {
    set members [lsort -integer -index 1 [dict get $domains [lindex $entry 0]]]
    set columns [expr {max(2, 2 * int(round([llength $members] / $length)))}]
    if {$by_branch} {
        set branches [dict create]
        foreach flop $members {
            dict lappend branches [branch_of [lindex $flop 0] [lindex $flop 3]] $flop
        }
        set groups {}
        foreach branch [lsort [dict keys $branches]] {
            foreach cluster [clusters_within [dict get $branches $branch] $cap] {
                set cx [expr {[tcl::mathop::+ {*}[lmap flop $cluster { lindex $flop 1 }]] / [llength $cluster]}]
                set cy [expr {[tcl::mathop::+ {*}[lmap flop $cluster { lindex $flop 2 }]] / [llength $cluster]}]
                lappend groups [list $cluster $cx $cy [llength $cluster]]
            }
        }
        incr branch_groups [llength $groups]
        set members [lsort -integer -index 1 $groups]
    }
    set size [llength $members]
    set x 0
    set y 0
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $size / $columns}]
        set last [expr {($column + 1) * $size / $columns - 1}]
        set slice [lsort -integer -index 2 [lrange $members $first $last]]
        if {$column % 2 == 0} {
            set slice [lreverse $slice]
        }
        if {!$by_branch} {
            lappend order {*}$slice
            continue
        }
        foreach group $slice {
            set visited [tour [lindex $group 0] $x $y]
            lappend order {*}$visited
            lassign [lindex $visited end] - x y
        }
    }
}

# cut into chains that differ by one flip-flop at most
set chain_flops {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    lappend chain_flops [lrange $order $start [expr {$end - 1}]]
    set start $end
}

# stitching
set buffer_master [master_of BUFx2_ASAP7_75t_L]
set latch_master [master_of DLLx1_ASAP7_75t_L]
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 943 "No port scan_in\[$chain\] or scan_out\[$chain\]."
    }
    set in_net [$in_port getNet]
    foreach iterm [$in_net getITerms] {
        utl::error FLW 944 "scan_in\[$chain\] already drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![is_tied $out_net]} {
            utl::error FLW 945 "scan_out\[$chain\] is driven by logic, not tied low."
        }
        set inst [$iterm getInst]
        $iterm disconnect
        remove_if_idle $inst
    }

    set previous ""
    set position 0
    foreach flop [lindex $chain_flops $chain] {
        lassign $flop inst x y domain
        set scan_input [$inst findITerm SI]
        if {$previous eq ""} {
            $scan_input connect $in_net
        } else {
            lassign $previous previous_inst px py previous_domain
            set data [net_of $previous_inst QN]
            if {$domain ne $previous_domain} {
                # lock-up latch on the launching clock, open while it is low
                set latch [new_instance $latch_master "scan_lockup_${chain}_$lockups" $px $py]
                [$latch findITerm D] connect $data
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set data [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $data
                puts $report "$chain\t$position\t[$latch getName]\t$previous_domain"
                incr position
                incr lockups
            }
            $scan_input connect $data
        }
        puts $report "$chain\t$position\t[$inst getName]\t$domain"
        incr position
        set previous $flop
    }
    lassign $previous last_inst lx ly
    set buffer [new_instance $buffer_master "scan_out_buffer_$chain" $lx $ly]
    [$buffer findITerm A] connect [net_of $last_inst QN]
    [$buffer findITerm Y] connect $out_net
}
close $report

# The scan_en tree ends in one buffer at the port, since the flow buffers no input under case analysis.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

set enable_net [[$block findBTerm scan_en] getNet]
set tree_master [master_of BUFx4_ASAP7_75t_L]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
}
set enable_pins [llength $sinks]
set level 0
set buffers 0
set limit 32
while {[llength $sinks] > 1} {
    set next {}
    foreach group [split_by_place $sinks $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        set name "scan_en_buffer_${level}_$buffers"
        set buffer [new_instance $tree_master $name $x $y]
        set net [odb::dbNet_create $block "${name}_y"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set sinks $next
    set limit 16
    incr level
}
foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $enable_net
}

# The later steps size, remove and rebuild cells put in by hand unless they are kept.
global_connect
foreach inst $stitch_cells {
    $inst setDoNotTouch 1
}

set sizes [lmap chain $chain_flops { llength $chain }]
puts [format "Scan chains: %d flip-flops in %d chains of %d to %d, %d lock-up latches; scan_en drives %d pins through %d buffers in %d levels" \
    $total $chains [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $lockups $enable_pins $buffers $level]
foreach entry $domain_order {
    puts "Scan chains: [lindex $entry 1] flip-flops on [lindex $entry 0]"
}
if {$by_branch} {
    set steps {}
    foreach chain $chain_flops {
        for {set i 1} {$i < [llength $chain]} {incr i} {
            lassign [lindex $chain [expr {$i - 1}]] - x0 y0
            lassign [lindex $chain $i] - x1 y1
            lappend steps [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
        }
    }
    set over [llength [lmap step $steps { if {$step <= $::env(SCAN_NEIGHBOUR_CAP)} continue; set step }]]
    puts [format "Scan chains: %d groups of a clock gate's flip-flops; neighbours %.2f um apart on average, %.1f um at most, %d steps over %s um" \
        $branch_groups [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] [tcl::mathfunc::max {*}$steps] $over $::env(SCAN_NEIGHBOUR_CAP)]
}
