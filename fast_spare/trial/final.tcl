foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
}
read_def $::env(TRIAL_DEF)

# the router's rule check of the spliced wiring, for a comparison with release 3.2's markers
drt::check_drc -output_file $::env(TRIAL_DRC)

write_db $::env(TRIAL_ODB)
write_verilog $::env(TRIAL_NETLIST)
