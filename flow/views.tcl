# hand-off views of the routed block in one mode at one corner; each runs in a session of its own,
# because with several corners loaded the fast view takes the slow clock-to-output delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# the mode's constraints with the tree built and without input drivers, which the top supplies
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name csi_engine $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  # the clock pins as clock pins in the abstract, once the timing view is written
  set block [ord::get_db_block]
  foreach name {clk axil_clk} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The abstract blocks each layer in use over the whole die, the monitor's keep-out too. The layers that
  # the block keeps free there (M1 to M4, and the implants of the cells that the keep-out excludes) are
  # opened again over the keep-out's obstruction, so that the chip can place its monitor in it.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    error "the block has no M1 obstruction for the keep-out"
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set dx0 [$die xMin]
  set dy0 [$die yMin]
  set dx1 [$die xMax]
  set dy1 [$die yMax]
  set pieces {}
  foreach piece [list [list $dx0 $dy0 $dx1 $ky0] [list $dx0 $ky1 $dx1 $dy1] \
      [list $dx0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $dx1 $ky1]] {
    lassign $piece x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend pieces [format "     RECT  %s %s %s %s ;" {*}[lmap value $piece {expr {double($value) / $dbu}}]]
    }
  }

  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4} {
    set pattern "(\n    LAYER $layer ;\n)     RECT \[^\n\]*;\n"
    if {[regsub $pattern $text "\\1[join $pieces \n]\n" text] != 1} {
      error "the abstract has no single obstruction on $layer"
    }
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file $text
  close $file
}
