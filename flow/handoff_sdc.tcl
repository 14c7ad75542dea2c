# a mode's constraints resolved on the routed block (the database, or the DEF with HANDOFF_DEF), with the
# corners of HANDOFF_CORNERS loaded (every corner, as in sign-off, by default), so that the port budgets name
# the register that the mean clock arrival picks instead of the procedure that finds it
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : {SS TT FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(HANDOFF_DEF)]} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
} else {
  read_db $::env(HANDOFF_ODB)
}
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
set arrival [expr {[info exists ::env(HANDOFF_ARRIVAL)] ? $::env(HANDOFF_ARRIVAL) : "register"}]
if {$arrival eq "register"} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
} elseif {$arrival eq "mean"} {
  # Every port delay counts from its clock's mean arrival at the registers, as the constraints' helper
  # measures it, and not from the reference register, whose late arrival the timer takes for setup and
  # early arrival for hold. The mean is a number of one corner, so each file holds one corner.
  if {[llength $corners] != 1} {
    error "HANDOFF_ARRIVAL=mean needs one corner a file, not $corners"
  }
  set means {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    if {$mean == 0.0} {
      error "$clock reaches no register with a propagated arrival"
    }
    dict set means $clock $mean
  }

  # delays against the reference register become delays against the clock edge, moved by the mean
  set written $::env(HANDOFF_SDC).register
  write_sdc -no_timestamp $written
  set file [open $written]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  file delete $written

  set file [open $::env(HANDOFF_SDC) w]
  puts $file "# port budgets count from the mean clock arrival at the registers at $corners:\
    [join [lmap {clock mean} $means {format "%s %.3f ps" $clock $mean}] {, }]"
  set moved 0
  foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
            $line -> command direction value clock before after]} {
      set mean [dict get $means $clock]
      set value [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
      set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $value $clock $before $after]
      incr moved
    } elseif {[regexp {^set_(input|output)_delay |-reference_pin} $line]} {
      error "port delay not against a reference register: $line"
    }
    puts $file $line
  }
  close $file
  puts "handoff_sdc: $moved port delays count from the mean arrival"
} else {
  error "HANDOFF_ARRIVAL is $arrival, not register or mean"
}
