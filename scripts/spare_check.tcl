package require json
source [file join [file dirname [info script]] load_design.tcl]

set limit_um 20.0
foreach setting {SPARE_GROUP SPARE_GROUP_EXTRA SPARE_EXTRA_EVERY SPARE_TIE_HIGH SPARE_TIE_LOW} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
        puts "FAIL the flow's settings give no $setting"
        exit 1
    }
}

read_corner_libraries TT
set design $::env(OWN_DESIGN)
set block [load_design $design]
read_sdc $::env(OWN_FUNC_SDC)
set dbu [$block getDefUnits]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# expected cells of a group, as the spare step makes them: kind {master count}
proc kinds {text} {
    set kinds [dict create]
    foreach item $text {
        lassign [split $item :] kind master count
        dict set kinds $kind [list $master $count]
    }
    return $kinds
}

set group_kinds [kinds $::env(SPARE_GROUP)]
set extra_kinds [kinds $::env(SPARE_GROUP_EXTRA)]
set extra_every $::env(SPARE_EXTRA_EVERY)
set tie_kinds [dict create tiehi [list $::env(SPARE_TIE_HIGH) 1] tielo [list $::env(SPARE_TIE_LOW) 1]]

# spares by group and kind, and the logic cells that they must reach
set groups [dict create]
set logic {}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    incr cell_count
    set cell_area [expr {$cell_area + [area $master]}]
    set name [$inst getName]
    if {[string match spare_g* $name]} {
        if {![regexp {^spare_g([0-9]{2})_(tiehi|tielo|([a-z0-9]+)_[0-9]+)$} $name -> group kind base]} {
            fail "unknown spare: $name ([$master getName]) follows no spare name"
            continue
        }
        if {$base ne ""} {
            set kind $base
        }
        dict lappend groups [scan $group %d] [list $kind $inst]
        continue
    }
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} continue
    lappend logic [list $inst {*}[centre $inst]]
}
if {[dict size $groups] == 0} {
    puts "FAIL no spare cell in $design"
    exit 1
}

# kinds and counts of each group
set totals [dict create]
foreach group [lsort -integer [dict keys $groups]] {
    set expected [dict merge $group_kinds [expr {$group % $extra_every == 0 ? $extra_kinds : {}}] $tie_kinds]
    set found [dict create]
    foreach member [dict get $groups $group] {
        lassign $member kind inst
        set master [[$inst getMaster] getName]
        if {![dict exists $expected $kind] || [lindex [dict get $expected $kind] 0] ne $master} {
            fail "unexpected spare: [$inst getName] is $master, which group [format %02d $group] does not hold"
            continue
        }
        dict incr found $kind
        dict lappend totals $kind $inst
    }
    dict for {kind cell} $expected {
        lassign $cell master count
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have < $count} {
            fail [format "missing kind: spare_g%02d has %d of %d %s (%s)" $group $have $count $kind $master]
        } elseif {$have > $count} {
            fail [format "unexpected spare: spare_g%02d has %d of %d %s (%s)" $group $have $count $kind $master]
        }
    }
}

# spares that a metal-only change has taken, one instance a line
set used [dict create]
if {[info exists ::env(OWN_SPARES_USED)] && $::env(OWN_SPARES_USED) ne ""} {
    set file [open $::env(OWN_SPARES_USED)]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set used $name 0
    }
    close $file
}

# Every input of a spare is on its group's tie nets, with a clock pin low, and no output drives a net,
# but on a spare that a change has taken, whose output must drive one.
foreach group [dict keys $groups] {
    set high [format spare_g%02d_hi $group]
    set low [format spare_g%02d_lo $group]
    foreach member [dict get $groups $group] {
        lassign $member kind inst
        set name [$inst getName]
        if {[dict exists $used $name]} {
            dict set used $name 1
            set drives 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set drives 1
                }
            }
            if {!$drives} {
                fail "taken spare: $name drives no net"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "tiehi" && $net_name eq $high || $kind eq "tielo" && $net_name eq $low} continue
                if {$kind in {tiehi tielo}} {
                    fail "tie net: $name $pin drives '$net_name', not its group's tie net"
                } elseif {$net ne "NULL"} {
                    fail "connected output: $name $pin drives $net_name"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$pin eq "CLK" && $net_name ne $low} {
                    fail "untied input: $name CLK is on '$net_name', not $low"
                } elseif {$net_name ni [list $high $low]} {
                    fail "untied input: $name $pin is on '$net_name', not $high or $low"
                }
            }
        }
    }
}

dict for {name found} $used {
    if {!$found} {
        fail "taken spare: $name is no spare cell of the layout"
    }
}
if {[dict size $used] > 0} {
    puts "taken spares: [dict size $used], [join [lsort [dict keys $used]] {, }]"
}

# count, area and leakage at TT by kind
set scene [sta::cmd_scene]
set spare_count 0
set spare_area 0.0
set spare_leakage 0.0
puts [format "%-6s %-22s %6s %10s %12s" kind cell count "area um2" "leakage nW"]
foreach kind [concat [dict keys $group_kinds] [dict keys $extra_kinds] [dict keys $tie_kinds]] {
    set cells [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : {}}]
    set kind_area 0.0
    set kind_leakage 0.0
    foreach inst $cells {
        set kind_area [expr {$kind_area + [area [$inst getMaster]]}]
        set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
        set kind_leakage [expr {$kind_leakage + [lindex $power 2]}]
    }
    set master [lindex [dict get [dict merge $group_kinds $extra_kinds $tie_kinds] $kind] 0]
    puts [format "%-6s %-22s %6d %10.3f %12.3f" $kind $master [llength $cells] $kind_area [expr {$kind_leakage * 1e9}]]
    incr spare_count [llength $cells]
    set spare_area [expr {$spare_area + $kind_area}]
    set spare_leakage [expr {$spare_leakage + $kind_leakage}]
}
puts [format "spares %d cells in %d groups, %.1f%% of %d standard cells, %.3f um2 (%.1f%% of %.1f um2 cell area)" \
    $spare_count [dict size $groups] [expr {100.0 * $spare_count / $cell_count}] $cell_count $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Leakage depends on the input states. The spares sit at their tie levels, and the other cells take the
# timer's default activity rather than that of a power run.
with_output_to_variable text { report_power -format json -digits 9 }
set report [json::json2dict $text]
foreach group {Macro Pad Total} {
    if {![dict exists $report $group leakage]} {
        puts "FAIL the power report has no leakage of the group $group"
        exit 1
    }
}
set block_leakage [expr {[dict get $report Total leakage] - [dict get $report Macro leakage] - [dict get $report Pad leakage]}]
if {!($block_leakage > 0.0)} {
    puts "FAIL the power report gives no standard-cell leakage"
    exit 1
}
puts [format "spare_leakage %.3f uW of %.3f uW standard-cell leakage (%.2f%%), OpenSTA power at TT with default activity" \
    [expr {$spare_leakage * 1e6}] [expr {$block_leakage * 1e6}] [expr {100.0 * $spare_leakage / $block_leakage}]]

# place of each group
set centres {}
foreach group [lsort -integer [dict keys $groups]] {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $groups $group]
    foreach member $members {
        lassign [centre [lindex $member 1]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend centres [list [format spare_g%02d $group] $x $y]
    puts [format "group spare_g%02d at %.3f %.3f um, %d cells" $group $x $y [llength $members]]
}

# the logic cell farthest from its nearest group, Manhattan
proc farthest {logic centres} {
    set worst {-1.0 "" ""}
    foreach cell $logic {
        lassign $cell inst x y
        set nearest inf
        foreach group $centres {
            lassign $group name gx gy
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $cell $nearest_group]
        }
    }
    return $worst
}

if {[llength $logic] == 0} {
    puts "FAIL no logic cell in $design"
    exit 1
}
lassign [farthest $logic $centres] distance cell group
lassign $cell inst x y
set line [format "%.3f um from %s (%s) at %.3f %.3f to %s at %.3f %.3f, over %d logic cells, limit %.0f um" \
    $distance [$inst getName] [[$inst getMaster] getName] $x $y {*}$group [llength $logic] $limit_um]
if {$distance > $limit_um} {
    fail "distance: $line"
} else {
    puts "largest_distance $line"
}

if {$failures > 0} {
    puts "FAIL spares"
    exit 1
}
puts "PASS spares: every group holds its kinds, tied and unconnected but for [dict size $used] taken, and every logic cell lies within $limit_um um of a group"
