set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "The design has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]

proc connected_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

proc is_constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# flip-flops to scan flip-flops
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} $name -> drive corner]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|DLH)} $name]} {
            utl::error FLW 911 "Register [$inst getName] ($name) has no scan twin."
        }
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_$corner]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "No scan flip-flop SDFH${drive}_$corner for [$inst getName]."
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [connected_net $inst $pin]
    }
    incr area_before [expr {[$master getWidth] * [$master getHeight]}]
    incr area_after [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}

# A net that buffers alone lead to from the other, as the floorplan's repair may leave on scan_en.
proc buffered_from {net source} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq $source} {
            return 1
        }
    }
    return 0
}

# Clock gates inferred by synthesis have their test enable tied low; in shift they must pass the clock
# like the wrappers' gates, so every gate's test enable goes to scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq $scan_enable_net || [buffered_from $net $scan_enable_net]} continue
    if {$net ne "NULL" && ![is_constant_net $net]} {
        utl::error FLW 913 "Clock gate [$inst getName] has its test enable on [$net getName], not on a constant."
    }
    $iterm disconnect
    $iterm connect $scan_enable_net
    incr gates
}

# idle tie cells
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr ties
    }
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "Scan swap: %d flip-flops to SDFH (%.1f to %.1f um2), %d clock-gate test enables to scan_en, %d idle tie cells removed" \
    $swapped [expr {$area_before / $dbu2}] [expr {$area_after / $dbu2}] $gates $ties]
