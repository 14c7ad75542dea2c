lassign $argv out threads sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

# slow corner, every Vt; the macros come last since the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
lappend libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_128x64.lib
read_liberty $libs

# The recovery profile of release 3.1 (SYNTH_PROFILE=recovery) maps at high effort with the narrow cells
# as well, which route clean in this floorplan, and gives each enable set one stronger gate of up to 64
# bits in place of copies of ICGx1 split by drive. Without it the netlists of releases 1.0 to 3.0 stay as
# they were.
set recovery [expr {[info exists ::env(SYNTH_PROFILE)] && $::env(SYNTH_PROFILE) eq "recovery"}]
set gate_cell [expr {$recovery ? "ICGx3_ASAP7_75t_L" : "ICGx1_ASAP7_75t_L"}]

# The layout swaps every flip-flop for SDFH, which exists only as DFFHQN's twin, so DFFHQx4 and the flops
# with asynchronous controls are barred. Flip-flops and latches stay LVT, as do the inferred clock gates.
# The narrow cells are those the platform bars to ease routing congestion; the recovery profile leaves
# only the hold buffers to the layout.
set narrow {*x1p*_ASAP7* *xp*_ASAP7*}
set gates {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}
if {$recovery} {
    set narrow {HB*_ASAP7*}
    set gates {ICGx2* ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_SL ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}
}
set_dont_use [concat $narrow {
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
} $gates]

# SLVT costs standby leakage, so it is priced high enough to stay on the paths that need it.
set_layout_estimate -figures {leak_price 0.04}

# registers keep their names, polarity and count, so that each can be paired with the RTL's
read_rtl -top csi_engine {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $gate_cell {*}[expr {$recovery ? {-max_bits 64} : {}}]
read_sdc -read_dir /opt/signoff $sdc

# the wrappers' own gates stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/hints {*}[expr {$recovery ? {-effort high} : {}}]
write_hints $out/hints
write_netlist $out/csi_engine.v
write_register_record -flat $out/registers.tsv

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt

# Vt and gating shares
set cells 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set flops 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    incr flops
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        if {[string match ICG* [get_property [$driver instance] ref_name]]} { incr gated }
    }
}
set summary [format "cells %d, SLVT %.1f%%, flops %d, gated %.1f%%, worst slack %.1f ps" \
    $cells [expr {100.0 * $slvt / $cells}] $flops [expr {100.0 * $gated / $flops}] [worst_slack -max]]
puts $summary
set file [open $out/figures.txt w]
puts $file $summary
close $file
