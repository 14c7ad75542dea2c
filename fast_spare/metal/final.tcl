foreach lef $::env(CHANGE_LEFS) {
    read_lef $lef
}
read_def $::env(CHANGE_DEF)

# the router's rule check of the spliced wiring, for a comparison with release 3.2's markers
drt::check_drc -output_file $::env(CHANGE_DRC)

write_db $::env(CHANGE_ODB)
write_verilog $::env(CHANGE_NETLIST)
