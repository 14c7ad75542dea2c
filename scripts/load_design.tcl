set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64}

proc need_file {path} {
    if {![file exists $path]} {
        puts "FAIL $path does not exist"
        exit 1
    }
}

# Liberty of one corner (SS, TT or FF) for every threshold voltage, and the macros' single view
proc read_corner_libraries {corner} {
    global platform macros
    foreach vt {LVT RVT SLVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $file
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# A DEF comes with its placement and wires; a Verilog netlist is linked alone.
proc load_design {path} {
    global platform macros
    need_file $path
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    if {[file extension $path] eq ".def"} {
        read_def $path
    } else {
        read_verilog $path
        link_design csi_engine
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        puts "FAIL $path holds no design"
        exit 1
    }
    return $block
}

proc standard_cell {master} {
    expr {[$master getType] ne "BLOCK" && ![$master isFiller] && ![$master isEndCap]
          && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}
