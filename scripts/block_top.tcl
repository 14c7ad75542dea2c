# a top that holds one instance of the block, each port wired to the block's pin of its name
proc link_block_top {path instance names declarations} {
    set file [open $path w]
    puts $file "module top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  csi_engine $instance ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $path
    link_design top
}
