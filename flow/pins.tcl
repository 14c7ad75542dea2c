set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo_x [expr {round([lindex $::env(MACRO_HALO) 0] * $dbu)}]
set halo_y [expr {round([lindex $::env(MACRO_HALO) 1] * $dbu)}]
set keepout_size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]

proc pin_span {low high dbu} {
    format "%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]
}

# macro rows and keep-out
set south_row_top [$core yMin]
set north_row_bottom [$core yMax]
set array_east [$core xMin]
set ablk_west [$core xMax]
set ablk_east [$core xMin]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram7_256x32"} {
        set array_east [expr {max($array_east, [$box xMax])}]
        if {[$box yMin] == [$core yMin]} {
            set south_row_top [expr {max($south_row_top, [$box yMax])}]
        } else {
            set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
        }
    } elseif {$master eq "fakeram7_128x64"} {
        set ablk_west [expr {min($ablk_west, [$box xMin])}]
        set ablk_east [expr {max($ablk_east, [$box xMax])}]
    }
}
set keepout_west [expr {[$core xMax] - $keepout_size}]
set keepout_south [expr {[$core yMax] - $keepout_size}]

# sides
set west [pin_span [expr {$south_row_top + $halo_y}] [expr {$north_row_bottom - $halo_y}] $dbu]
set east [pin_span [$core yMin] [expr {$keepout_south - $halo_y}] $dbu]
set south [pin_span [expr {$array_east + $halo_x}] [expr {$ablk_west - $halo_x}] $dbu]
set north [pin_span [expr {$array_east + $halo_x}] [expr {$keepout_west - $halo_x}] $dbu]
set sides [dict create \
    west [list {s_chan_*} left:$west] \
    east [list {m_rpt_*} right:$east] \
    south [list {s_axil_* irq rst_n axil_clk axil_rst_n} bottom:$south] \
    north [list {scan_*} top:$north]]

set placed {clk}
dict for {side rule} $sides {
    lassign $rule patterns region
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 930 "No port matches the $side side ($patterns)."
    }
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed {*}$names
    puts "Pins: [llength $names] on the $side edge, $region"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 931 "Port [$bterm getName] has no side."
    }
}

# clock root
set m5 [$tech findLayer $::env(IO_PLACER_V)]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [expr {$track_origin + round(double($middle - $track_origin) / $track_step) * $track_step}]
if {$clock_x <= $array_east || $clock_x >= $ablk_west} {
    utl::error FLW 932 "The middle of the south edge is not free for clk."
}
set width [$m5 getWidth]
set length [expr {max(4 * $width, int(ceil(double([$m5 getArea]) / $width)))}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]] \
    -location [list [expr {double($clock_x) / $dbu}] [expr {double([$die yMin] + $length / 2) / $dbu}]] -force_to_die_boundary

# PIN_REFERENCE names a table of an earlier release's pins, and every signal pin is placed where that
# release has it, so that a chip built around it can take this layout.
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
    set file [open $::env(PIN_REFERENCE)]
    set count 0
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] ne "pin" || [lindex $line 1] in {VDD VSS}} continue
        if {[llength $line] != 8} {
            utl::error FLW 933 "Pin [lindex $line 1] has other than one shape in $::env(PIN_REFERENCE)."
        }
        lassign $line - name - layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr count
    }
    close $file
    puts "Pins: $count placed as in [file tail $::env(PIN_REFERENCE)]"
}
