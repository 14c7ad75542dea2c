source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]

proc note {text} {
    puts $text
    puts $::report $text
}

# the start, to tell new, moved and resized cells later
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Timing as the flow's repair sees it, with scan_en free so that hold repair covers the shift paths. The
# constraints are read once the wires are extracted, since the port budgets count from the built tree.
# The kept logic's worst setup slack is then the aim for the new logic.
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco.spef
    read_spef $::env(RESULTS_DIR)/6_eco.spef
}

define_process_corner -ext_model_index 0 X
extract
set ::clock_tree_built 1
source $::env(ECO_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
with_output_to_variable text { report_worst_slack -max -digits 1 }
regexp {([-0-9.]+)} $text -> setup_aim
with_output_to_variable text { report_worst_slack -min -digits 1 }
regexp {([-0-9.]+)} $text -> hold_start
note "Start: on extracted wires setup $setup_aim ps, hold $hold_start ps"

# Hold gets the flow's margin where the kept logic has it, so that repair pads no kept path.
set hold_aim [expr {min($::env(HOLD_SLACK_MARGIN), $hold_start)}]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/6_eco_setup_start.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/6_eco_hold_start.rpt

# nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc first_output {iterms} {
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    first_output [$net getITerms]
}

proc output_of {inst} {
    set iterm [first_output [$inst getITerms]]
    if {$iterm eq ""} {
        return NULL
    }
    $iterm getNet
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isDoNotTouch]
        && ![regexp {^(ICG|TAP|FILLER|DECAP)} [$master getName]]}
}

proc connect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# the patch: cells of the new netlist and the existing pins that its nets drive
set patch_cells {}
set patch_nets [dict create]
set patch_lines {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend patch_lines $line
}
close $file

# Register names keep the escaped brackets that the layout's own registers carry, so that every tool
# that reads the DEF and the parasitics takes them as one name rather than a bus bit.
proc new_name {name} {
    if {[regexp {^_([0-9]+)_$} $name -> number]} {
        return "$::prefix$number"
    }
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [new_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    return $inst
}

proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        set net_name "${::prefix}net[string trim $name _]"
        set net [odb::dbNet_create $::block $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 960 "The patch net $net_name exists already."
        }
        dict set ::patch_nets $name $net
    }
    dict get $::patch_nets $name
}

# existing net of a reference: a pin of a kept cell, or a port
proc reference_net {kind args} {
    switch $kind {
        new {
            return [patch_net [lindex $args 0]]
        }
        pin {
            lassign $args name pin
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 961 "The patch reads $name/$pin, which the layout lacks."
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                utl::error FLW 962 "The patch reads port [lindex $args 0], which the layout lacks."
            }
            set net [$bterm getNet]
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 963 "The patch reads an unconnected pin ($kind $args)."
    }
    return $net
}

# old cones: the endpoints let go of their nets, and logic left without loads goes
set removed {}
proc sweep {net} {
    if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} return
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![is_logic $inst]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            lappend inputs $input
            touch $input
        }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}

set endpoints {}
foreach line $patch_lines {
    if {[lindex $line 0] ne "endpoint"} continue
    lassign $line kind name pin
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 964 "The endpoint $name is not in the layout."
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    lappend endpoints [list $iterm [lrange $line 3 end]]
    sweep $old
}
note [format "Old cones: %d endpoints released, %d cells removed" [llength $endpoints] [llength $removed]]

# new cells; flip-flops come in as their scan twins
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
set new_gates {}
set new_cells {}
foreach line $patch_lines {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line kind name master_name
    if {[regexp {^DFFHQN(x[0-9]+)_(.*)$} $master_name -> drive vt]} {
        set master_name SDFH${drive}_$vt
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 965 "No master $master_name."
    }
    set cell_name [new_name $name]
    if {[$block findInst $cell_name] ne "NULL"} {
        utl::error FLW 966 "The cell $cell_name exists already."
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    dict set patch_cells $name $inst
    lappend new_cells $inst
    if {[string match SDFH* $master_name]} {
        lappend new_flops $inst
    } elseif {[string match ICG* $master_name]} {
        lappend new_gates $inst
    }
}

# connections of the new cells; a new gate's clock is chosen once it is placed
set leaf_pins {}
foreach line $patch_lines {
    lassign $line kind name pin
    switch $kind {
        drive {
            set iterm [[dict get $patch_cells $name] findITerm $pin]
            $iterm connect [patch_net [lindex $line 3]]
        }
        load {
            set iterm [[dict get $patch_cells $name] findITerm $pin]
            set net [reference_net {*}[lrange $line 3 end]]
            $iterm connect $net
            if {[lindex $line 3] ne "new"} {
                lappend leaf_pins $iterm
            }
        }
        clock {
            if {[lindex $line 3] eq "new"} {
                [[dict get $patch_cells $name] findITerm $pin] connect [patch_net [lindex $line 4]]
            }
        }
    }
}
foreach endpoint $endpoints {
    lassign $endpoint iterm reference
    $iterm connect [reference_net {*}$reference]
}
foreach inst $new_flops {
    [$inst findITerm SE] connect $scan_enable
    lappend leaf_pins [$inst findITerm SE]
}
foreach net [dict values $patch_nets] {
    touch $net
}
note [format "New cells: %d, of which %d scan flip-flops and %d clock gates; %d nets" \
    [llength $new_cells] [llength $new_flops] [llength $new_gates] [dict size $patch_nets]]

# Placement: each new cell starts at the mean of the cells that it connects, kept cells fixed, and the
# legalizer then takes it to the nearest free sites with every kept cell locked.
proc anchors {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
        if {[llength $others] > 24} {
            set driver [driver_of $net]
            set others [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
        }
        lappend points {*}$others
    }
    return $points
}

set positions [dict create]
set fixed [dict create]
foreach inst $new_cells {
    dict set positions [$inst getName] {}
}
foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [anchors $inst] {
        if {[dict exists $positions [$other getName]]} continue
        lassign [center $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    dict set fixed [$inst getName] [list $sum_x $sum_y $count]
}
set core [$block getCoreArea]
foreach inst $new_cells {
    dict set positions [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $new_cells {
        lassign [dict get $fixed [$inst getName]] sum_x sum_y count
        foreach other [anchors $inst] {
            if {![dict exists $positions [$other getName]]} continue
            lassign [dict get $positions [$other getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

proc place_new {insts} {
    foreach inst $insts {
        lassign [dict get $::positions [$inst getName]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
}

# Every cell but the movable ones is locked while the legalizer runs.
proc legalize {movable} {
    set moving [dict create]
    foreach inst $movable {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} continue
        set status [$inst getPlacementStatus]
        if {$status ni {LOCKED FIXED COVER}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach item $locked {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

place_new $new_cells
legalize $new_cells

# Copies of a net behind buffers and pairs of inverters. Each pin that reads a kept net takes the nearest
# copy behind kept cells other than hold buffers, so that the reset, scan enable and port nets keep their
# trees; the chains are traced through every copy.
proc copies {net {kept_only 0}} {
    set result [list $net]
    set seen [dict create [$net getName] 0]
    set work [list [list $net 0]]
    while {[llength $work] > 0} {
        set work [lassign $work item]
        lassign $item current parity
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$kept_only && (![dict exists $::start_cells [$inst getName]] || [string match hold* [$inst getName]]
                    || [string match HB* $master])} {
                continue
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set next_parity $parity
            } elseif {[string match INV* $master]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            set output [output_of $inst]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] $next_parity
            lappend work [list $output $next_parity]
            if {$next_parity == 0} {
                lappend result $output
            }
        }
    }
    return $result
}

set rewired 0
foreach iterm $leaf_pins {
    set net [$iterm getNet]
    lassign [center [$iterm getInst]] x y
    set best $net
    set best_distance 1e30
    foreach copy [copies $net 1] {
        set driver [driver_of $copy]
        if {$driver eq ""} continue
        lassign [center [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr rewired
    }
    touch $best
}
note "Kept nets: $rewired patch pins moved to a nearer buffered copy"

# The new loads on a kept net hang behind one buffer next to its driver, so that the kept paths through
# that net see a single added pin. Test enables stay on their tree.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_L]
set isolation_cells {}
proc isolate {net pins} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength $pins] == 0} return
    set index [llength $::isolation_cells]
    set name "${::prefix}load_buffer_$index"
    set buffer [odb::dbInst_create $::block $::isolation_master $name]
    set output [odb::dbNet_create $::block "${name}_y"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    touch $net
    touch $output
    dict set ::positions $name [center [$driver getInst]]
    lappend ::isolation_cells $buffer
    lappend ::new_cells $buffer
}

set kept_loads [dict create]
foreach iterm $leaf_pins {
    if {[[$iterm getMTerm] getName] eq "SE"} continue
    dict lappend kept_loads [[$iterm getNet] getName] $iterm
}
dict for {name pins} $kept_loads {
    isolate [$block findNet $name] $pins
}
place_new $isolation_cells
legalize $isolation_cells
note "Kept nets: [llength $isolation_cells] buffers in front of the new loads"

# scan chains as stitched, from each scan_in port to its scan_out port, through buffers
proc next_in_chain {net} {
    foreach copy [copies $net] {
        foreach bterm [$copy getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
        foreach iterm [loads_of $copy] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $iterm
            }
        }
    }
    return ""
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

proc trace_chains {} {
    set chains {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while {1} {
            set next [next_in_chain $net]
            if {$next eq ""} {
                utl::error FLW 967 "Scan chain $chain ends at [$net getName], not on scan_out\[$chain\]."
            }
            if {[string match scan_out* [$next getName]]} {
                if {[$next getName] ne "scan_out\[$chain\]"} {
                    utl::error FLW 970 "Scan chain $chain ends on [$next getName]."
                }
                break
            }
            set inst [$next getInst]
            lappend members $inst
            set net [output_of $inst]
        }
        lappend chains $members
    }
    return $chains
}

# Each chain takes eight new flip-flops, a group of neighbours, spliced between two neighbouring
# flip-flops of the core clock, so that no lock-up latch is needed and the chains stay balanced.
# groups of neighbours: columns of at most LIMIT items, left to right
proc groups_by_place {items limit} {
    if {[llength $items] == 0} {
        return {}
    }
    set sorted [lsort -integer -index 1 $items]
    set count [expr {int(ceil(double([llength $sorted]) / $limit))}]
    set groups {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * [llength $sorted] / $count}]
        set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
        lappend groups [lsort -integer -index 2 [lrange $sorted $first $last]]
    }
    return $groups
}

set chains [trace_chains]
set chain_count [llength $chains]
set per_chain [expr {max(1, int(ceil(double([llength $new_flops]) / $chain_count)))}]
set items {}
foreach inst $new_flops {
    lappend items [list $inst {*}[center $inst]]
}
set groups [groups_by_place $items $per_chain]
if {[llength $groups] > $chain_count} {
    utl::error FLW 968 "[llength $groups] groups of new flip-flops for $chain_count chains."
}

# links of the core clock in each chain, and the cost of splicing each group there
set options {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
        set from [lindex $members $index]
        set to [lindex $members [expr {$index + 1}]]
        if {![string match SDFH* [[$from getMaster] getName]] || ![string match SDFH* [[$to getMaster] getName]]} continue
        if {[clock_of $from] ne "clk" || [clock_of $to] ne "clk"} continue
        lassign [center $from] fx fy
        lassign [center $to] tx ty
        for {set group 0} {$group < [llength $groups]} {incr group} {
            set members_of_group [lindex $groups $group]
            set gx [expr {[tcl::mathop::+ {*}[lmap item $members_of_group { lindex $item 1 }]] / double([llength $members_of_group])}]
            set gy [expr {[tcl::mathop::+ {*}[lmap item $members_of_group { lindex $item 2 }]] / double([llength $members_of_group])}]
            set cost [expr {abs($fx - $gx) + abs($fy - $gy) + abs($tx - $gx) + abs($ty - $gy)}]
            lappend options [list $cost $chain $group $from $to]
        }
    }
}
set taken_chains [dict create]
set taken_groups [dict create]
set splices {}
foreach option [lsort -real -index 0 $options] {
    lassign $option cost chain group from to
    if {[dict exists $taken_chains $chain] || [dict exists $taken_groups $group]} continue
    dict set taken_chains $chain 1
    dict set taken_groups $group 1
    lappend splices [list $chain $group $from $to $cost]
}
foreach splice $splices {
    lassign $splice chain group from to cost
    set data [output_of $from]
    lassign [center $from] x y
    set first_pin ""
    set remaining [lindex $groups $group]
    while {[llength $remaining] > 0} {
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $remaining]} {incr index} {
            lassign [lindex $remaining $index] inst ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $remaining $best] inst x y
        set remaining [lreplace $remaining $best $best]
        [$inst findITerm SI] connect $data
        touch $data
        if {$first_pin eq ""} {
            set first_pin [$inst findITerm SI]
        }
        set data [[$inst findITerm QN] getNet]
    }
    isolate [output_of $from] [list $first_pin]
    set old [[$to findITerm SI] getNet]
    connect [$to findITerm SI] $data
    sweep $old
    note [format "Scan chain %d: %d new flip-flops between %s and %s, %.1f um of detour" $chain \
        [llength [lindex $groups $group]] [$from getName] [$to getName] [expr {$cost / double($dbu)}]]
}
set splice_buffers [lrange $isolation_cells end-[expr {[llength $splices] - 1}] end]
if {[llength $splices] == 0} {
    set splice_buffers {}
}
place_new $splice_buffers
legalize $splice_buffers

# Clock subtrees: each new gate drives its flip-flops through leaf buffers of up to sixteen loads, and
# takes its clock from the leaf net of the core tree that brings those loads in line with the kept
# flip-flops around them. A leaf net carries only its own loads, so the rest of the tree keeps its timing.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 969 "No rising arrival of clk at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
    }
    expr {$sum / [llength $iterms]}
}

set leaf_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set kept_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_of $inst] eq "clk"} {
        lappend kept_clock_pins [list [$inst findITerm CLK] {*}[center $inst]]
    }
}
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    if {[string match clknet_leaf_*_clk [$net getName]] && ![string match *_axil_clk [$net getName]]} {
        lappend tree_nets [list $net [$driver getInst] {*}[center [$driver getInst]]]
    }
}

set subtree_cells {}
foreach gate $new_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [loads_of $gated] {
        lappend sinks [list $iterm {*}[center [$iterm getInst]]]
    }
    set leaves 0
    set buffer_points {}
    foreach group [groups_by_place $sinks 16] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        set name "${prefix}clkbuf_[string map {. _ $ _} [$gate getName]]_$leaves"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block "${name}_y"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $gated
        foreach item $group {
            connect [lindex $item 0] $net
        }
        touch $net
        dict set positions $name [list $x $y]
        lappend buffer_points [list $x $y]
        lappend subtree_cells $buffer
        lappend new_cells $buffer
        incr leaves
    }
    $gated setSigType CLOCK
    set gx [expr {[tcl::mathop::+ {*}[lmap point $buffer_points { lindex $point 0 }]] / double([llength $buffer_points])}]
    set gy [expr {[tcl::mathop::+ {*}[lmap point $buffer_points { lindex $point 1 }]] / double([llength $buffer_points])}]
    dict set positions [$gate getName] [list $gx $gy]
    dict set gate_sinks [$gate getName] [lmap item $sinks { lindex $item 0 }]
    dict set gate_leaves [$gate getName] $leaves

    # kept flip-flops of the core clock nearest the new loads
    set near [lsort -real -index 0 [lmap item $kept_clock_pins {
        list [expr {abs([lindex $item 1] - $gx) + abs([lindex $item 2] - $gy)}] [lindex $item 0]
    }]]
    dict set gate_neighbours [$gate getName] [lmap item [lrange $near 0 31] { lindex $item 1 }]
}
place_new [concat $new_gates $subtree_cells]
legalize [concat $new_gates $subtree_cells]

set clock_lines {}
foreach gate $new_gates {
    set name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    lassign [center $gate] gx gy
    set candidates [lsort -real -index 0 [lmap item $tree_nets {
        list [expr {abs([lindex $item 2] - $gx) + abs([lindex $item 3] - $gy)}] {*}$item
    }]]
    estimate_parasitics -placement
    set target [mean_arrival [dict get $gate_neighbours $name]]
    set source ""
    set best_error 1e30
    foreach candidate [lrange $candidates 0 23] {
        set net [lindex $candidate 1]
        if {$source ne ""} {
            $clock_pin disconnect
        }
        $clock_pin connect $net
        set source $net
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival [dict get $gate_sinks $name]] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    set source $best
    estimate_parasitics -placement
    set arrival [mean_arrival [dict get $gate_sinks $name]]
    touch $source
    lappend clock_lines [format "Clock subtree: %s drives %d flip-flops through %d buffers from %s; loads at %.1f ps, kept neighbours at %.1f ps (slow corner)" \
        $name [llength [dict get $gate_sinks $name]] [dict get $gate_leaves $name] [$source getName] $arrival $target]
}
foreach line $clock_lines {
    note $line
}
foreach inst [concat $new_gates $subtree_cells] {
    $inst setDoNotTouch 1
}
foreach iterm [concat [lmap gate $new_gates { $gate findITerm GCLK }] [lmap inst $subtree_cells { $inst findITerm Y }]] {
    [$iterm getNet] setDoNotTouch 1
}

# Repair with the flow's margins. The kept cells are held in size and place, so that repair sizes,
# buffers and rebuilds the new logic alone.
proc repair_new {setup_margin} {
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        if {[$inst isPlaced] && [$inst getPlacementStatus] ni {FIXED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $::hold_aim -hold_missed_only -skip_cell_moves
    foreach item $held {
        lassign $item inst touch status
        $inst setDoNotTouch $touch
        $inst setPlacementStatus $status
    }
}

# New and resized cells are legalized, and every net whose pins changed or moved is routed again.
proc route_changes {} {
    set movable {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend movable $inst
        }
    }
    set before [dict create]
    foreach inst $movable {
        dict set before [$inst getName] [$inst getLocation]
    }
    legalize $movable
    foreach inst $movable {
        if {[dict get $before [$inst getName]] ne [$inst getLocation] || ![dict exists $::routed_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
        dict set ::routed_cells [$inst getName] 1
    }
    set count 0
    dict for {name value} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted $name 1
        incr count
    }
    global_route -end_incremental

    # The router's session loses track of nets made after a legalization, so every net that is to be
    # routed again is touched once more in a session of its own.
    global_route -start_incremental
    dict for {name value} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
    }
    global_route -end_incremental
    set ::touched [dict create]
    detailed_route {*}$::route_args
    return $count
}

proc slacks {} {
    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    regexp {([-0-9.]+)} $setup -> setup_slack
    regexp {([-0-9.]+)} $hold -> hold_slack
    list $setup_slack $hold_slack
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
set routed_cells [dict create]
set rerouted [dict create]

# The first round, on placed wires, mends only what misses by far, since these estimates read the kept
# paths tens of picoseconds worse than extraction. Later rounds work on extracted wires.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/6_eco_setup_placed.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/6_eco_hold_placed.rpt
lassign [slacks] setup hold
note "Round 1: on placed wires setup $setup ps, hold $hold ps"
repair_new $::env(ECO_PLACED_SETUP_MARGIN)
set count [route_changes]
note "Round 1: $count nets routed"
proc new_setup_slack {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && [$inst getITerms] ne ""} {
            lappend names [$inst getName]
        }
    }
    set pins [get_pins -of_objects [get_cells $names]]
    set worst 1e30
    foreach path_end [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

for {set round 2} {$round <= 4} {incr round} {
    extract
    lassign [slacks] setup hold
    set new_setup [new_setup_slack]
    note [format "Round %d: on extracted wires setup %s ps (%.1f ps through new cells), hold %s ps" $round $setup $new_setup $hold]
    if {$new_setup >= $setup_aim && $hold >= 0} break
    global_route -start_incremental
    repair_new $setup_aim
    set count [route_changes]
    note "Round $round: $count nets routed"
    if {$count == 0} break
}
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/6_eco_setup_routed.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/6_eco_hold_routed.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# chain order for the scan check and the tester
set chains [trace_chains]
set lengths [lmap members $chains { llength [lsearch -all -inline -glob [lmap inst $members { [$inst getMaster] getName }] SDFH*] }]
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
        set clock [clock_of $inst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set clock [clock_of [lindex [lindex $chains $chain] [expr {$position - 1}]]]
        }
        puts $file "$chain\t$position\t[$inst getName]\t$clock"
        incr position
    }
}
close $file
note "Scan chains: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"

# figures of the change against the start
set added 0
set added_names {}
set moved 0
set changed_master 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![dict exists $start_cells $name]} {
        incr added
        lappend added_names $name
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr changed_master
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        note "Moved: $name from $location to [$inst getLocation]"
    }
}
note [format "Change: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
    $added [llength $removed] $changed_master $moved [dict size $rerouted]]
set file [open $::env(REPORTS_DIR)/6_eco_removed.txt w]
puts $file [join $removed "\n"]
close $file
set file [open $::env(REPORTS_DIR)/6_eco_added.txt w]
puts $file [join $added_names "\n"]
close $file
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
