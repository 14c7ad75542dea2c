set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64}

proc need_file {path} {
    if {![file exists $path]} {
        puts "FAIL $path does not exist"
        exit 1
    }
}

# Liberty of one corner (SS, TT or FF) for every threshold voltage, and the macros' single view. The
# sequential cells come from the copies in OWN_LIBERTY where that is set.
proc read_corner_libraries {corner} {
    global platform macros
    foreach vt {LVT RVT SLVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
            if {[info exists ::env(OWN_LIBERTY)] && [string match *_SEQ_* [file tail $file]]} {
                set file $::env(OWN_LIBERTY)/[file tail $file]
                need_file $file
            }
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

# late clock arrival in ps at every register clock pin of a clock, or a FAIL line and nothing where one
# has none
proc late_clock_arrivals {clock} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [sta::Pin_vertices $pin] rise max]
        if {$path eq "NULL"} {
            puts "FAIL no clock arrival at [get_full_name $pin]"
            return {}
        }
        lappend latencies [expr {[$path arrival] * 1e12}]
    }
    return $latencies
}

# a layout with wires on any net
proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc standard_cell {master} {
    expr {[$master getType] ne "BLOCK" && ![$master isFiller] && ![$master isEndCap]
          && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# worst setup and hold slack of every signal port at one corner, or inf where no path is timed
proc port_slack {port kind} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst inf
    foreach path_end [find_timing_paths $side $port -path_delay $kind -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "inf" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {table} {
    set file [open $table w]
    set ports 0
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in {clk axil_clk VDD VSS}} continue
        set object [get_ports $port]
        puts $file "$port [port_slack $object max] [port_slack $object min]"
        incr ports
    }
    close $file
    return $ports
}
