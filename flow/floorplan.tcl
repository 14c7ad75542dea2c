namespace eval floorplan {
    variable block [ord::get_db_block]
    variable tech [[ord::get_db] getTech]
    variable dbu [$block getDbUnitsPerMicron]

    proc um {value} {
        variable dbu
        expr {int(round($value * $dbu))}
    }

    proc microns {value} {
        variable dbu
        expr {double($value) / $dbu}
    }

    proc snap_up {value origin step} {
        expr {$origin + (($value - $origin + $step - 1) / $step) * $step}
    }

    proc snap_down {value origin step} {
        expr {$origin + (($value - $origin) / $step) * $step}
    }

    proc least_common_multiple {a b} {
        set x $a
        set y $b
        while {$y != 0} {
            set t [expr {$x % $y}]
            set x $y
            set y $t
        }
        expr {$a / $x * $b}
    }

    proc master_area {name} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 904 "No master $name."
        }
        expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
    }

    proc signal_pins {master direction} {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && ($direction eq "any" || [$mterm getIoType] eq $direction)} {
                incr count
            }
        }
        return $count
    }

    # site and row grid
    proc find_site {name} {
        foreach lib [[ord::get_db] getLibs] {
            set site [$lib findSite $name]
            if {$site ne "NULL"} {
                return $site
            }
        }
        utl::error FLW 906 "No site $name."
    }
    variable site [find_site $::env(PLACE_SITE)]
    variable site_width [$site getWidth]
    variable row_height [$site getHeight]

    # The rows follow the M2 track pattern and the macro pins the M4 tracks, so the core origin and the
    # rows that carry a macro edge stand on a multiple of both the row height and the M4 pitch.
    variable m4_pitch [[$tech findLayer M4] getPitch]
    variable grid_step [least_common_multiple $row_height $m4_pitch]
    variable core_margin $grid_step

    variable halo_x [um [lindex $::env(MACRO_HALO) 0]]
    variable halo_y [um [lindex $::env(MACRO_HALO) 1]]
    variable keepout_size [um $::env(KEEPOUT_SIZE)]

    # macros by master and instance name
    proc find_macros {} {
        variable block
        set channel {}
        set column {}
        set factor {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            if {$master eq "fakeram7_256x32" && [regexp {u_chan_ram_p([01])_a([0-3])[./]u_macro$} $name -> point antenna]} {
                dict set channel $point $antenna $inst
            } elseif {$master eq "fakeram7_128x64" && [regexp {u_ablk_col_ram[./]u_macro$} $name]} {
                set column $inst
            } elseif {$master eq "fakeram7_128x64" && [regexp {u_ablk_fac_ram[./]u_macro$} $name]} {
                set factor $inst
            } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
                utl::error FLW 901 "Macro $name ($master) matches no floorplan rule."
            }
        }
        foreach point {0 1} {
            foreach antenna {0 1 2 3} {
                if {![dict exists $channel $point $antenna]} {
                    utl::error FLW 902 "No channel macro u_chan_ram_p${point}_a${antenna}/u_macro (fakeram7_256x32)."
                }
            }
        }
        if {$column eq "" || $factor eq ""} {
            utl::error FLW 903 "The A-block macros u_ablk_col_ram/u_macro and u_ablk_fac_ram/u_macro (fakeram7_128x64) are missing."
        }
        list $channel $column $factor
    }
    variable channel_macros
    variable column_macro
    variable factor_macro
    lassign [find_macros] channel_macros column_macro factor_macro
    variable channel_master [[dict get $channel_macros 0 0] getMaster]
    variable channel_width [$channel_master getWidth]
    variable channel_height [$channel_master getHeight]
    variable ablk_width [[$column_macro getMaster] getWidth]

    # Macros that stand side by side keep the widest spacing rule of the layers that their obstructions
    # cover, since the macro widths are no multiple of the site and would otherwise leave a sliver.
    variable macro_spacing 0
    foreach master [list $channel_master [$column_macro getMaster]] {
        foreach obstruction [$master getObstructions] {
            set macro_spacing [expr {max($macro_spacing, [[$obstruction getTechLayer] getSpacing])}]
        }
    }

    # pin channel between facing macro columns
    variable macro_pins [signal_pins $channel_master any]
    variable vertical_tracks [expr {1.0 / [microns [[$tech findLayer M3] getPitchX]] \
        + 1.0 / [microns [[$tech findLayer M5] getPitchX]] + 1.0 / [microns [[$tech findLayer M7] getPitchX]]}]

    # Half the vertical tracks are counted as free: straps, vias to the rows and the read registers' own
    # wiring take the rest.
    variable route_width [expr {2.0 * $macro_pins / (0.5 * $vertical_tracks)}]
    variable channel_cells [expr {2.0 * ([signal_pins $channel_master OUTPUT] * [master_area SDFHx1_ASAP7_75t_L] \
        + $::env(MACRO_PIN_BUFFERS) * [signal_pins $channel_master INPUT] * [master_area BUFx2_ASAP7_75t_L])}]
    variable cell_width [expr {$channel_cells / ([microns $channel_height] * $::env(CORE_UTILIZATION_TARGET))}]
    variable pin_channel [snap_up [expr {2 * $halo_x + [um [expr {max($route_width, $cell_width)}]]}] 0 $site_width]
    puts [format "Pin channel: %d pins a macro, %.2f um for wires, %.2f um for %.1f um2 of cells, %.2f um with halos" \
        $macro_pins $route_width $cell_width $channel_cells [microns $pin_channel]]

    # Columns 0 and 1 face one pin channel, columns 2 and 3 the next, and columns 1 and 2 stand back to
    # back. The north row is mirrored, so that the address and control pins at the top of each macro face
    # the band between the rows in both.
    proc arrange_macros {lx ly ux uy} {
        variable block
        variable tech
        variable channel_macros
        variable column_macro
        variable factor_macro
        variable channel_master
        variable channel_width
        variable channel_height
        variable ablk_width
        variable macro_spacing
        variable pin_channel
        variable site_width
        variable row_height

        set south_orient {MY R0 MY R0}
        set north_orient {R180 MX R180 MX}
        set x $lx
        set columns {}
        foreach antenna {0 1 2 3} {
            lappend columns $x
            if {$antenna % 2 == 0} {
                set x [snap_up [expr {$x + $channel_width + $pin_channel}] $lx $site_width]
            } else {
                set x [snap_up [expr {$x + $channel_width + $macro_spacing}] $lx $site_width]
            }
        }
        set array_east [expr {[lindex $columns 3] + $channel_width}]

        # north row flush with the core top, pins on track
        set north_y [snap_down [expr {$uy - $channel_height}] $ly $row_height]
        set tracks [$block findTrackGrid [$tech findLayer M4]]
        if {$tracks ne "NULL"} {
            lassign [$tracks getGridPatternY 0] track_origin track_count track_step
            set first_pin [lindex [[lindex [[$channel_master findMTerm clk] getMPins] 0] getGeometry] 0]
            while {$north_y > $ly} {
                set pin_center [expr {$north_y + $channel_height - ([$first_pin yMin] + [$first_pin yMax]) / 2}]
                if {($pin_center - $track_origin) % $track_step == 0} {
                    break
                }
                set north_y [expr {$north_y - $row_height}]
            }
        }

        set places {}
        foreach point {0 1} {
            foreach antenna {0 1 2 3} {
                set inst [dict get $channel_macros $point $antenna]
                if {$point == 0} {
                    lappend places [list $inst [lindex $columns $antenna] $north_y [lindex $north_orient $antenna]]
                } else {
                    lappend places [list $inst [lindex $columns $antenna] $ly [lindex $south_orient $antenna]]
                }
            }
        }

        # A-block pair below the Gram unit and the triangular update, pins facing each
        set middle [expr {($array_east + $ux) / 2}]
        set column_x [snap_down [expr {$middle - $ablk_width}] $lx $site_width]
        set factor_x [snap_up [expr {$column_x + $ablk_width + $macro_spacing}] $lx $site_width]
        lappend places [list $column_macro $column_x $ly R0]
        lappend places [list $factor_macro $factor_x $ly MY]
        return $places
    }

    proc macro_box {place} {
        lassign $place inst x y orient
        set master [$inst getMaster]
        list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    }

    proc halo_box {place} {
        variable halo_x
        variable halo_y
        lassign [macro_box $place] x0 y0 x1 y1
        list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
    }

    proc keepout_box {lx ly ux uy} {
        variable keepout_size
        variable site_width
        variable row_height
        list [snap_down [expr {$ux - $keepout_size}] $lx $site_width] \
            [snap_down [expr {$uy - $keepout_size}] $ly $row_height] $ux $uy
    }

    # union area, clipped
    proc union_area {boxes clip} {
        lassign $clip cx0 cy0 cx1 cy1
        set xs [list $cx0 $cx1]
        set ys [list $cy0 $cy1]
        set clipped {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set x0 [expr {max($x0, $cx0)}]
            set y0 [expr {max($y0, $cy0)}]
            set x1 [expr {min($x1, $cx1)}]
            set y1 [expr {min($y1, $cy1)}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        set area 0.0
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set xa [lindex $xs $i]
            set xb [lindex $xs $i+1]
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set ya [lindex $ys $j]
                set yb [lindex $ys $j+1]
                foreach box $clipped {
                    lassign $box x0 y0 x1 y1
                    if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                        set area [expr {$area + [microns [expr {$xb - $xa}]] * [microns [expr {$yb - $ya}]]}]
                        break
                    }
                }
            }
        }
        return $area
    }

    # macros, halos and keep-out
    proc blocked_area {lx ly ux uy} {
        set macros 0.0
        set boxes {}
        foreach place [arrange_macros $lx $ly $ux $uy] {
            lassign [macro_box $place] x0 y0 x1 y1
            set macros [expr {$macros + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
            lappend boxes [halo_box $place]
        }
        set with_halos [union_area $boxes [list $lx $ly $ux $uy]]
        lassign [keepout_box $lx $ly $ux $uy] keepout_west keepout_south keepout_east keepout_north
        set keepout [expr {[microns [expr {$keepout_east - $keepout_west}]] * [microns [expr {$keepout_north - $keepout_south}]]}]
        list $macros [expr {$with_halos - $macros}] $keepout
    }

    # end caps and taps over the row pieces
    proc tap_estimate {lx ly ux uy} {
        variable row_height
        set boxes {}
        foreach place [arrange_macros $lx $ly $ux $uy] {
            lappend boxes [halo_box $place]
        }
        lappend boxes [keepout_box $lx $ly $ux $uy]
        set taps 0
        for {set y $ly} {$y + $row_height <= $uy} {incr y $row_height} {
            set cuts {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$y0 < $y + $row_height && $y1 > $y} {
                    lappend cuts [list $x0 $x1]
                }
            }
            set x $lx
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut x0 x1
                if {$x0 > $x} {
                    incr taps [expr {2 + int([microns [expr {$x0 - $x}]] / 50.0)}]
                }
                set x [expr {max($x, $x1)}]
            }
            if {$ux > $x} {
                incr taps [expr {2 + int([microns [expr {$ux - $x}]] / 50.0)}]
            }
        }
        return $taps
    }

    # Die heights come in steps of the grid step, so that the macro pins stay on track at both core
    # edges. For each height the narrowest width that holds the cells at the target utilization is
    # found, and the height whose outline comes nearest 3:2 is kept.
    proc size_outline {} {
        variable block
        variable grid_step
        variable core_margin
        variable site_width
        variable channel_height
        variable halo_y
        variable keepout_size

        # The flow drops unloaded logic right after this, so that is done first.
        eliminate_dead_logic

        # cell area after the scan swap
        set cell_area 0.0
        set swapped 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} continue
            set name [$master getName]
            if {[regexp {^DFFHQN(x[0-9]+)_(.*)$} $name -> drive corner]} {
                set name SDFH${drive}_$corner
                incr swapped
            }
            set cell_area [expr {$cell_area + [master_area $name]}]
        }
        set tap_area [master_area $::env(TAP_CELL_NAME)]

        set aspect $::env(DIE_ASPECT_RATIO)
        set utilization $::env(CORE_UTILIZATION_TARGET)
        set width_step [expr {4 * $site_width}]
        set best {}
        set estimate [expr {$cell_area / $utilization + 5000.0}]
        set height_guess [expr {int(sqrt($estimate / $aspect) / [microns $grid_step])}]
        for {set steps [expr {max(4, $height_guess - 8)}]} {$steps <= $height_guess + 16} {incr steps} {
            set die_height [expr {$steps * $grid_step}]
            set core_height [expr {$die_height - 2 * $core_margin}]
            if {$core_height < 2 * ($channel_height + $halo_y) + $keepout_size / 2} continue
            set die_width [snap_down [expr {int($die_height * $aspect * 0.7)}] 0 $width_step]
            while 1 {
                set core_width [expr {$die_width - 2 * $core_margin}]
                set box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
                lassign [blocked_area {*}$box] macros halos keepout
                set taps [tap_estimate {*}$box]
                set free [expr {[microns $core_width] * [microns $core_height] - $macros - $halos - $keepout}]
                set needed [expr {($cell_area + $taps * $tap_area) / $utilization}]
                if {$free >= $needed} break
                set short [um [expr {($needed - $free) / [microns $core_height]}]]
                incr die_width [expr {max($width_step, ($short / $width_step) * $width_step)}]
            }
            set miss [expr {abs(double($die_width) / $die_height - $aspect)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $die_width $die_height $macros $halos $keepout $taps $free $needed]
            }
        }
        lassign $best miss die_width die_height macros halos keepout taps free needed

        puts [format "Outline: %d flip-flops swapped to scan, cell area %.1f um2, %d taps of %.3f um2" \
            $swapped $cell_area $taps $tap_area]
        puts [format "Outline: macros %.1f um2, halos %.1f um2, keep-out %.1f um2, free %.1f um2 for %.1f um2 needed" \
            $macros $halos $keepout $free $needed]
        puts [format "Outline: die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um, utilization %.2f %%" \
            [microns $die_width] [microns $die_height] [expr {double($die_width) / $die_height}] \
            [microns [expr {$die_width - 2 * $core_margin}]] [microns [expr {$die_height - 2 * $core_margin}]] \
            [expr {100.0 * ($cell_area + $taps * $tap_area) / $free}]]

        set ::env(DIE_AREA) [list 0 0 [microns $die_width] [microns $die_height]]
        set ::env(CORE_AREA) [list [microns $core_margin] [microns $core_margin] \
            [microns [expr {$die_width - $core_margin}]] [microns [expr {$die_height - $core_margin}]]]
        unset -nocomplain ::env(CORE_UTILIZATION)
    }

    # macros and keep-out
    proc place_macros {} {
        variable block
        variable tech
        variable keepout_size

        set core [$block getCoreArea]
        set lx [$core xMin]
        set ly [$core yMin]
        set ux [$core xMax]
        set uy [$core yMax]
        foreach place [arrange_macros $lx $ly $ux $uy] {
            lassign $place inst x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lassign [macro_box $place] x0 y0 x1 y1
            if {$x0 < $lx || $y0 < $ly || $x1 > $ux || $y1 > $uy} {
                utl::error FLW 905 "Macro [$inst getName] does not fit the core."
            }
            puts [format "Macro %-28s %-4s at %8.3f %8.3f" [$inst getName] $orient [microns $x] [microns $y]]
        }

        # The wiring block covers the 25 um square itself up to the die edge, and the rows are cut at the
        # sites that touch it. The rail of the row below then stays outside the block, so that the grid
        # still reaches it.
        lassign [keepout_box $lx $ly $ux $uy] keepout_west keepout_south keepout_east keepout_north
        set die [$block getDieArea]
        odb::dbBlockage_create $block $keepout_west $keepout_south $keepout_east $keepout_north
        foreach layer {M1 M2 M3 M4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$ux - $keepout_size}] \
                [expr {$uy - $keepout_size}] [$die xMax] [$die yMax]
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= $keepout_north || [$box yMax] <= $keepout_south || [$box xMax] <= $keepout_west} continue
            set name [$row getName]
            lassign [$row getOrigin] x y
            set orient [$row getOrient]
            set site [$row getSite]
            set spacing [$row getSpacing]
            set sites [expr {($keepout_west - $x) / $spacing}]
            odb::dbRow_destroy $row
            if {$sites > 0} {
                odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
            }
        }
        puts [format "Keep-out: %.3f %.3f %.3f %.3f" [microns $keepout_west] [microns $keepout_south] [microns $keepout_east] [microns $keepout_north]]

        # Where the settings give them, partial placement blockages hold the array's pin channels and the
        # band between its rows near their designed content, so that the placer does not fill them at
        # the core's average density.
        if {[info exists ::env(ARRAY_CHANNEL_DENSITY)] || [info exists ::env(ARRAY_BAND_DENSITY)]} {
            array_blockages [arrange_macros $lx $ly $ux $uy]
        }
    }

    # partial blockages over the four pin-channel segments and the band, in percent of their rows
    proc array_blockages {places} {
        variable block
        variable channel_macros
        set south {}
        set north {}
        set south_top 0
        set north_bottom 0
        set array_east 0
        foreach point {0 1} {
            foreach antenna {0 1 2 3} {
                set inst [dict get $channel_macros $point $antenna]
                foreach place $places {
                    if {[lindex $place 0] ne $inst} continue
                    lassign [macro_box $place] x0 y0 x1 y1
                    set array_east [expr {max($array_east, $x1)}]
                    if {$point == 1} {
                        lappend south [list $x0 $x1]
                        set south_top [expr {max($south_top, $y1)}]
                        set south_bottom $y0
                    } else {
                        lappend north [list $x0 $x1]
                        set north_bottom [expr {$north_bottom == 0 ? $y0 : min($north_bottom, $y0)}]
                        set north_top $y1
                    }
                }
            }
        }
        set core [$block getCoreArea]
        set boxes {}
        if {[info exists ::env(ARRAY_CHANNEL_DENSITY)]} {
            foreach row [list $south $north] y0 [list $south_bottom $north_bottom] y1 [list $south_top $north_top] {
                set row [lsort -integer -index 0 $row]
                foreach {west east} {0 1 2 3} {
                    lappend boxes [list channel [lindex $row $west 1] $y0 [lindex $row $east 0] $y1 $::env(ARRAY_CHANNEL_DENSITY)]
                }
            }
        }
        if {[info exists ::env(ARRAY_BAND_DENSITY)]} {
            lappend boxes [list band [$core xMin] $south_top $array_east $north_bottom $::env(ARRAY_BAND_DENSITY)]
        }
        foreach box $boxes {
            lassign $box name x0 y0 x1 y1 density
            set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            $blockage setMaxDensity $density
            puts [format "Array blockage: %-7s %8.3f %8.3f %8.3f %8.3f at most %s %%" $name \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1] $density]
        }
    }
}

# Without rows (make outline) this file sizes the outline; as the macro placement script it places the macros.
if {[llength [[ord::get_db_block] getRows]] == 0} {
    floorplan::size_outline
} else {
    floorplan::place_macros
}
