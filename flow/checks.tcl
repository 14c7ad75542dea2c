set block [ord::get_db_block]
set failures {}

# Every constraint must match something, so the committed SDC is read again and any warning counts.
# STA-1122 is left out: the kit's fast library lacks a table of one cell, which the timer reports
# whenever it first times that cell.
set sdc $::env(CHECK_SDC_FILE)
if {![file readable $sdc]} {
    lappend failures "constraints file $sdc cannot be read"
} else {
    with_output_to_variable messages { read_sdc $sdc }
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-([0-9]+)\]} $line -> kind id] && $id != 1122} {
            lappend failures "constraint: [string trim $line]"
        }
    }
}

# unconstrained endpoints and clocks; scan inputs are open until the chains are stitched
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
set unconstrained 0
set section "timing setup"
foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {STA-1122} $line]} continue
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*?)\.?$} $line -> verb section]} continue
    if {[regexp {^([^ ]+)/([^ /]+)$} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && $pin_name eq "SI" && [[$inst findITerm SI] getNet] eq "NULL"} continue
        if {[info exists ::env(CHECK_UNCLOCKED_SPARES)] && [string match $::env(CHECK_UNCLOCKED_SPARES) $inst_name]} continue
    }
    if {[incr unconstrained] <= 20} {
        lappend failures "$section: $line"
    }
}
if {$unconstrained > 20} {
    lappend failures "[expr {$unconstrained - 20}] more unconstrained or unclocked pins"
}

# macros legal and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
        lappend failures "macro $name is off the site and row grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] == 0} {
    lappend failures "no macro found"
}

# supply pins and grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    lappend failures "[expr {$unconnected - 20}] more supply pins are unconnected"
}
# The grid is checked as at the floorplan, since cells off their rows touch no rail yet.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set messages ""
    if {[catch { with_output_to_variable messages { check_power_grid -net [$net getName] -floorplanning } } error]} {
        lappend failures "supply net [$net getName]: $error [string trim $messages]"
    } elseif {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $messages line]} {
        lappend failures "supply net [$net getName]: $line"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Check failed: $failure"
    }
    utl::error FLW 920 "[llength $failures] flow checks failed."
}
puts "Flow checks passed: constraints, endpoints, [llength $macros] macros, supply pins and grid."
