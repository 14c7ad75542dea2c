# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries signals too, so its straps are sparse. M8 and M9 carry power only, and their straps stand
# at half the M7 pitch, because the SRAM array in the west draws two thirds of the current and the top
# layers spread it to the bumps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the kit's cut spacing here: V6 cuts stand 34 nm apart where 45 nm are
# required, and V8 arrays fail the layout's own wire check. The cut pitches space them out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps above. The grid's halo is half
# the rows' own, so that the standard-cell straps still reach the rails next to the macro.
set halo_x [expr {[lindex $::env(MACRO_HALO) 0] / 2}]
set halo_y [expr {[lindex $::env(MACRO_HALO) 1] / 2}]
set halo [list $halo_x $halo_y $halo_x $halo_y]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_128x64} -halo $halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
