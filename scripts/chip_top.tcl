source [file join [file dirname [info script]] load_design.tcl]

set abstract $::env(CHIP_LEF)
set monitor_lef [expr {[info exists ::env(CHIP_MONITOR_LEF)] ? $::env(CHIP_MONITOR_LEF) :
    [file join [file dirname [info script]] .. tests cases monitor monitor.lef]}]
set work $::env(CHIP_WORK)
set margin [expr {[info exists ::env(CHIP_MARGIN)] ? $::env(CHIP_MARGIN) : 20.0}]
lassign $::env(CHIP_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
file mkdir $work
need_file $abstract
need_file $monitor_lef

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
read_lef $monitor_lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set engine [$db findMaster csi_engine]
set monitor_master [$db findMaster monitor]
if {$engine eq "NULL" || $monitor_master eq "NULL"} {
    puts "FAIL the abstract or the monitor has no macro of its name"
    exit 1
}

# top and its instances
set chip [odb::dbChip_create $db $tech top]
set block [odb::dbBlock_create $chip top]
set engine_inst [odb::dbInst_create $block $engine block]
set monitor_inst [odb::dbInst_create $block $monitor_master monitor]

# The block and the monitor are placed on a grid of 0.432 x 2.16 um, which is a whole number of sites
# (0.054 x 0.270 um) and of M1 to M5 track pitches, so that their pins stay on the top's tracks.
set step_x [expr {round(0.432 * $dbu)}]
set step_y [expr {round(2.16 * $dbu)}]
proc snap_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}
set engine_width [$engine getWidth]
set engine_height [$engine getHeight]
set block_x [snap_up [expr {round($margin * $dbu)}] $step_x]
set block_y [snap_up [expr {round($margin * $dbu)}] $step_y]
set die_x [snap_up [expr {2 * $block_x + $engine_width}] $step_x]
set die_y [snap_up [expr {2 * $block_y + $engine_height}] $step_y]

# floorplan
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
for {set row 0} {$row < $die_y / [$site getHeight]} {incr row} {
    odb::dbRow_create $block row_$row $site 0 [expr {$row * [$site getHeight]}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL [expr {$die_x / [$site getWidth]}] [$site getWidth]
}
source $platform/openRoad/make_tracks.tcl

# macro placement
$engine_inst setOrient R0
$engine_inst setLocation $block_x $block_y
$engine_inst setPlacementStatus FIRM

# The monitor goes into the northeast corner of the keep-out square, given in block coordinates, so that
# an abstract which covers the square blocks it.
set square [list [expr {$block_x + round($keepout_x0 * $dbu)}] [expr {$block_y + round($keepout_y0 * $dbu)}] \
    [expr {$block_x + round($keepout_x1 * $dbu)}] [expr {$block_y + round($keepout_y1 * $dbu)}]]
lassign $square square_x0 square_y0 square_x1 square_y1
set monitor_x [expr {(($square_x1 - [$monitor_master getWidth]) / $step_x) * $step_x}]
set monitor_y [expr {(($square_y1 - [$monitor_master getHeight]) / $step_y) * $step_y}]
if {$monitor_x < $square_x0 || $monitor_y < $square_y0} {
    puts "FAIL the monitor does not fit into the keep-out square"
    exit 1
}
$monitor_inst setOrient R0
$monitor_inst setLocation $monitor_x $monitor_y
$monitor_inst setPlacementStatus FIRM

foreach inst [list $engine_inst $monitor_inst] {
    lassign [$inst getLocation] x y
    if {$x % [$site getWidth] || $y % [$site getHeight] || [$inst getOrient] ne "R0"} {
        fail "placement: [$inst getName] at $x $y off the site grid or not in its LEF orientation"
    }
}
puts [format "placement: block at %.3f %.3f, monitor at %.3f %.3f, die %.3f x %.3f um" \
    [expr {double($block_x) / $dbu}] [expr {double($block_y) / $dbu}] \
    [expr {double($monitor_x) / $dbu}] [expr {double($monitor_y) / $dbu}] \
    [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]]

# Each signal pin of a macro gets a top-level pin of its own on the die edge nearest to it, on its
# layer and at its coordinate along that edge, so that each net is one straight wire.
proc connect_to_edge {inst prefix} {
    global block die_x die_y
    set master [$inst getMaster]
    lassign [$inst getLocation] inst_x inst_y
    set nets {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [$box getTechLayer]
        set x0 [expr {[$box xMin] + $inst_x}]
        set y0 [expr {[$box yMin] + $inst_y}]
        set x1 [expr {[$box xMax] + $inst_x}]
        set y1 [expr {[$box yMax] + $inst_y}]
        set distances [dict create \
            west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
            south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set depth [expr {$side in {west east} ? $x1 - $x0 : $y1 - $y0}]
        switch $side {
            west {set shape [list 0 $y0 $depth $y1]}
            east {set shape [list [expr {$die_x - $depth}] $y0 $die_x $y1]}
            south {set shape [list $x0 0 $x1 $depth]}
            north {set shape [list $x0 [expr {$die_y - $depth}] $x1 $die_y]}
        }
        set net [odb::dbNet_create $block $prefix[$mterm getName]]
        [$inst findITerm [$mterm getName]] connect $net
        set bterm [odb::dbBTerm_create $net $prefix[$mterm getName]]
        $bterm setIoType [expr {[$mterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$shape
        $bpin setPlacementStatus FIRM
        lappend nets $net
    }
    return $nets
}
set engine_nets [connect_to_edge $engine_inst ""]
set monitor_nets [connect_to_edge $monitor_inst monitor_]

# Supply: the block's straps are its only supply pins, so the top routes no supply net and holds only a
# ring around the block, 4 um outside it, on M8 and M9.
set ring_gap [expr {round(4.0 * $dbu)}]
set ring_width [expr {round(1.6 * $dbu)}]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
foreach name {VDD VSS} type {POWER GROUND} offset {0 2} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    [$engine_inst findITerm $name] connect $net
    set wire [odb::dbSWire_create $net ROUTED]
    set gap [expr {$ring_gap + $offset * $ring_width}]
    set x0 [expr {$block_x - $gap - $ring_width}]
    set y0 [expr {$block_y - $gap - $ring_width}]
    set x1 [expr {$block_x + $engine_width + $gap + $ring_width}]
    set y1 [expr {$block_y + $engine_height + $gap + $ring_width}]
    odb::dbSBox_create $wire $m8 $x0 $y0 $x1 [expr {$y0 + $ring_width}] RING
    odb::dbSBox_create $wire $m8 $x0 [expr {$y1 - $ring_width}] $x1 $y1 RING
    odb::dbSBox_create $wire $m9 $x0 $y0 [expr {$x0 + $ring_width}] $y1 RING
    odb::dbSBox_create $wire $m9 [expr {$x1 - $ring_width}] $y0 $x1 $y1 RING
    foreach x [list [expr {$x0 + $ring_width / 2}] [expr {$x1 - $ring_width / 2}]] {
        foreach y [list [expr {$y0 + $ring_width / 2}] [expr {$y1 - $ring_width / 2}]] {
            odb::dbSBox_create $wire $via89 $x $y RING
        }
    }
}

# routing
set_routing_layers -signal M1-M7 -clock M1-M7
if {[catch {tee -variable global_log [list global_route -allow_congestion -verbose \
        -congestion_report_file $work/congestion.rpt]} message]} {
    fail "route: the global router stopped ($message)"
}
# Ten passes of the detailed router are enough, since a clean top routes in its first, and a net that
# cannot reach its pin would otherwise hold the run for all 64 (half an hour).
if {[catch {tee -variable detailed_log [list detailed_route -output_drc $work/route_drc.rpt -verbose 1 \
        -droute_end_iter 10]} message]} {
    fail "route: the detailed router stopped ($message)"
}
$block setDefUnits $dbu
write_def $work/top.def

# overflow of the global route
set overflow ""
foreach line [split $global_log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total_overflow]} {
        set overflow $total_overflow
    }
}
if {$overflow eq ""} {
    fail "route: no overflow figure in the global router's report"
    set overflow "?"
} elseif {$overflow > 0} {
    fail "route: global route overflow $overflow"
}

# pin access, as the detailed router reports it
set access_faults 0
foreach line [split $detailed_log \n] {
    if {[regexp -nocase {access point|no access} $line]
            && [regexp {(WARNING|ERROR)} $line]} {
        fail "route: $line"
        incr access_faults
    }
}

# violations that the detailed router leaves, by the nets that it names
set monitor_violations 0
if {[catch {drt::detailed_route_num_drvs} violations] || ![file exists $work/route_drc.rpt]} {
    fail "route: no violation count from the detailed router"
    set violations "?"
} else {
    set file [open $work/route_drc.rpt]
    set report [read $file]
    close $file
    set listed [regexp -all -line {^\s*srcs:} $report]
    set monitor_violations [regexp -all -line {^\s*srcs:.*(net:monitor_|inst:monitor(\s|$))} $report]
    if {$listed != $violations} {
        fail "route: $violations violations counted, $listed listed in $work/route_drc.rpt"
    }
    if {$violations > $monitor_violations} {
        fail "route: [expr {$violations - $monitor_violations}] routing violations in $work/route_drc.rpt"
    }
    if {$monitor_violations > 0} {
        fail "keepout: $monitor_violations routing violations at the monitor or on its nets in $work/route_drc.rpt"
    }
}

# Opens: the wire's segments and vias and the pins' shapes are joined where they touch on one layer, and
# every pin of a net must end up in one group with its wire.
proc touch {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}
proc open_pins {net} {
    set shapes {}
    set links {}
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [llength $shapes] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                    [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [llength $shapes] [$bterm getName]
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list "every pin (no wire)"]
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getBlockVia]
                }
                lappend links [list [llength $shapes] [expr {[llength $shapes] + 1}]]
                lappend shapes [list [[$via getBottomLayer] getName] {*}$box]
                lappend shapes [list [[$via getTopLayer] getName] {*}$box]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
    set count [llength $shapes]
    set parents {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parents $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touch [lindex $shapes $i] [lindex $shapes $j]]} {
                lappend links [list $i $j]
            }
        }
    }
    foreach link $links {
        lassign $link i j
        set root_i [find_root $parents $i]
        set root_j [find_root $parents $j]
        if {$root_i != $root_j} {
            lset parents $root_i $root_j
        }
    }
    set wire_root [find_root $parents [llength [dict keys $pins]]]
    set open {}
    dict for {index name} $pins {
        if {[find_root $parents $index] != $wire_root} {
            lappend open $name
        }
    }
    for {set i [llength [dict keys $pins]]} {$i < $count} {incr i} {
        if {[find_root $parents $i] != $wire_root} {
            lappend open "a wire in pieces"
            break
        }
    }
    return $open
}

# wire length, and opens by group of nets
if {![regexp {Total wire length = ([0-9.]+) um} $detailed_log -> length]} {
    fail "route: no wire length in the detailed router's report"
    set length "?"
}
set opens [dict create]
foreach group {engine monitor} step {route keepout} nets [list $engine_nets $monitor_nets] {
    set group_opens 0
    foreach net $nets {
        set open [open_pins $net]
        if {[llength $open] > 0} {
            incr group_opens
            if {$group_opens <= 10} {
                fail "$step: net [$net getName] open at [join $open {, }]"
            }
        }
    }
    if {$group_opens > 10} {
        fail "$step: [expr {$group_opens - 10}] more nets open"
    }
    dict set opens $group $group_opens
}

# Nothing of the block's abstract may lie in the square on the monitor's layers.
set square_faults 0
foreach obstruction [$engine getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 M4}} continue
    set x0 [expr {[$obstruction xMin] + $block_x}]
    set y0 [expr {[$obstruction yMin] + $block_y}]
    set x1 [expr {[$obstruction xMax] + $block_x}]
    set y1 [expr {[$obstruction yMax] + $block_y}]
    if {$x0 < $square_x1 && $x1 > $square_x0 && $y0 < $square_y1 && $y1 > $square_y0} {
        fail [format "keepout: %s obstruction %.3f %.3f %.3f %.3f of the block covers the square" \
            [$layer getName] {*}[lmap value [list [$obstruction xMin] [$obstruction yMin] \
            [$obstruction xMax] [$obstruction yMax]] {expr {double($value) / $dbu}}]]
        incr square_faults
    }
}

puts [format "route: %d nets, %s um of wire, %s violations, overflow %s, %d pins without access, %d opens" \
    [expr {[llength $engine_nets] + [llength $monitor_nets]}] $length \
    $violations $overflow $access_faults [expr {[dict get $opens engine] + [dict get $opens monitor]}]]
puts "keepout: [llength $monitor_nets] monitor nets, [dict get $opens monitor] open, $monitor_violations violations,\
    $square_faults obstructions in the square"
if {$failures == 0} {
    puts "PASS chip_top"
}
exit [expr {$failures > 0}]
