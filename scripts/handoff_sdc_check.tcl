source [file join [file dirname [info script]] load_design.tcl]

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set side $::env(OWN_SDC_SIDE)
set work $::env(OWN_WORK)
file mkdir $work

# one corner a session, as in sign-off
read_corner_libraries $corner
load_design $::env(OWN_DESIGN)
need_file $::env(OWN_SPEF)
read_spef $::env(OWN_SPEF)

# The hand-off constraints must stand alone, so a line that reads a file or the environment fails them.
set sdc $::env(OWN_SDC)
need_file $sdc
if {$side eq "handoff"} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set outside [regexp -all -inline -line {^.*(\msource\M|\mread_\w+|\menv\(|/opt/|\.tcl\M).*$} $text]
    if {[llength $outside]} {
        puts "FAIL $sdc reads outside itself: [lindex $outside 0]"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set ports [write_port_slacks $work/${mode}_${corner}_$side.txt]
puts "handoff_sdc_check $mode $corner $side: $ports ports timed"
