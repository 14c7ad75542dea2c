# Spare flip-flops stay free of dont_touch, since the tree builder stops at a dont_touch flip-flop; their
# clock pin is tied low, so that they are no sink of the tree, and the leakage recovery skips them by name.
global spare_block spare_db spare_dbu
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDefUnits]
set spare_work $::env(RESULTS_DIR)/spares
file mkdir $spare_work

proc spare_um {value} {
    expr {double($value) / $::spare_dbu}
}

proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 970 "Spare step: no master $name."
    }
    return $master
}

proc spare_parse {text} {
    set cells {}
    foreach item $text {
        lassign [split $item :] kind master count
        lappend cells [list $kind [spare_master $master] $count]
    }
    return $cells
}

set spare_cells [spare_parse $::env(SPARE_GROUP)]
set spare_extra [spare_parse $::env(SPARE_GROUP_EXTRA)]
set spare_every $::env(SPARE_EXTRA_EVERY)
set tie_high [spare_master $::env(SPARE_TIE_HIGH)]
set tie_low [spare_master $::env(SPARE_TIE_LOW)]

# the standard-cell area: the core less the macros with their halos and the hard blockages
set core [$spare_block getCoreArea]
set records [open $spare_work/cells.txt w]
puts $records [format "core %.3f %.3f %.3f %.3f" [spare_um [$core xMin]] [spare_um [$core yMin]] \
    [spare_um [$core xMax]] [spare_um [$core yMax]]]
lassign $::env(MACRO_HALO) halo_x halo_y
set control_pattern "^([join $::env(SPARE_CONTROL_UNITS) |])\\."
set counts [dict create control 0 logic 0]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $records [format "block %.3f %.3f %.3f %.3f" [expr {[spare_um [$box xMin]] - $halo_x}] \
            [expr {[spare_um [$box yMin]] - $halo_y}] [expr {[spare_um [$box xMax]] + $halo_x}] \
            [expr {[spare_um [$box yMax]] + $halo_y}]]
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    set kind logic
    if {[regexp {^(SDF|DFF)} [$master getName]] && [regexp $control_pattern [$inst getName]]} {
        set kind control
    }
    dict incr counts $kind
    puts $records [format "cell %.3f %.3f %s" [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]] $kind]
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    puts $records [format "block %.3f %.3f %.3f %.3f" [spare_um [$box xMin]] [spare_um [$box yMin]] \
        [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
close $records
puts "Spares: [dict get $counts logic] logic cells and [dict get $counts control] control registers to reach"

set centres [exec python3 $::env(CSI_ROOT)/flow/spare_grid.py $spare_work/cells.txt \
    $::env(SPARE_CONTROL_REACH) $::env(SPARE_REACH)]

# input levels of least leakage, from the typical Liberty of each threshold voltage that the spares use
set masters [list [$tie_high getName] [$tie_low getName]]
foreach cell [concat $spare_cells $spare_extra] {
    lappend masters [[lindex $cell 1] getName]
}
set masters [lsort -unique $masters]
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]
set libraries [lsearch -all -inline -not -regexp $libraries {SRAM|FAKE}]
set spare_levels [dict create]
foreach line [split [exec python3 $::env(CSI_ROOT)/flow/spare_levels.py {*}$libraries -- {*}$masters] \n] {
    set fields [split [string trim $line] " "]
    dict set spare_levels [lindex $fields 0] [lrange $fields 1 end]
}

proc spare_tie_net {group level} {
    set name [format "spare_g%02d_%s" $group [expr {$level ? "hi" : "lo"}]]
    set net [$::spare_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::spare_block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# A group's cells stand in rows around its centre, in two rows of about equal width; the legalizer
# then moves them and their neighbours onto the sites.
set row_height [[lindex [$spare_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set group 0
set made [dict create]
foreach centre [split [string trim $centres] \n] {
    lassign $centre cx cy
    set x [expr {round($cx * $spare_dbu)}]
    set y [expr {round($cy * $spare_dbu)}]
    set cells $spare_cells
    if {$group % $spare_every == 0} {
        set cells [concat $cells $spare_extra]
    }
    set members {}
    foreach cell $cells {
        lassign $cell kind master count
        for {set k 0} {$k < $count} {incr k} {
            lappend members [list [format "spare_g%02d_%s_%d" $group $kind $k] $master]
        }
    }
    lappend members [list [format "spare_g%02d_tiehi" $group] $tie_high]
    lappend members [list [format "spare_g%02d_tielo" $group] $tie_low]
    set width 0
    foreach member $members {
        incr width [[lindex $member 1] getWidth]
    }
    set cursor [expr {$x - $width / 4}]
    set row 0
    set placed 0
    foreach member $members {
        lassign $member name master
        set inst [odb::dbInst_create $spare_block $master $name]
        if {$placed >= $width / 2 && $row == 0} {
            set row 1
            set cursor [expr {$x - $width / 4}]
        }
        $inst setLocation $cursor [expr {$y + ($row - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        incr placed [$master getWidth]
        dict incr made [regsub {_ASAP7_75t_.*} [$master getName] ""]
        set master_name [$master getName]
        if {$master eq $tie_high} {
            [$inst findITerm H] connect [spare_tie_net $group 1]
        } elseif {$master eq $tie_low} {
            [$inst findITerm L] connect [spare_tie_net $group 0]
        } else {
            foreach level [dict get $spare_levels $master_name] {
                lassign [split $level =] pin value
                [$inst findITerm $pin] connect [spare_tie_net $group $value]
            }
        }
        if {![regexp {^(SDF|DFF)} $master_name]} {
            $inst setDoNotTouch 1
        }
    }
    incr group
}
# the tie nets are held once every spare is on them, since a dont_touch net takes no new pin
foreach net [$spare_block getNets] {
    if {[regexp {^spare_g[0-9]+_(hi|lo)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set summary {}
dict for {master count} $made {
    lappend summary "$count $master"
}
puts "Spares: $group groups, [join $summary {, }]"

source $::env(CSI_ROOT)/flow/place.tcl
