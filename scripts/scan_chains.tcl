source [file join [file dirname [info script]] load_design.tcl]

set block [load_design $::env(OWN_DESIGN)]
set order_file $::env(OWN_CHAIN_ORDER)
set chain_table $::env(OWN_CHAIN_TABLE)
need_file $order_file
set failures 0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# chain order as stitched, without the escapes of the names
set listed [dict create]
set file [open $order_file]
gets $file
while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line "\t"] chain position name
    dict lappend listed $chain [string map {\\ ""} $name]
}
close $file

# Walk each chain back from scan_out through buffers, inverters, lock-up latches and scan flip-flops.
# An SDFH flip-flop shifts its SI to QN, so it inverts, as an inverter does.
set table [open $chain_table w]
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set cells {}
    set flops 0
    set inversions 0
    set start ""
    while {1} {
        set bterms [$net getBTerms]
        set port ""
        foreach bterm $bterms {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set start $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            puts "FAIL chain $chain: net [$net getName] has no driver"
            incr failures
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell]} {
            incr flops
            incr inversions
            set cells [linsert $cells 0 [string map {\\ ""} [$inst getName]]]
            dict set chained [$inst getName] $chain
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $cell]} {
            set cells [linsert $cells 0 [string map {\\ ""} [$inst getName]]]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            puts "FAIL chain $chain passes through $cell [$inst getName]"
            incr failures
            break
        }
        if {$net eq "NULL"} {
            puts "FAIL chain $chain: an input on the chain is unconnected"
            incr failures
            break
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        puts "FAIL chain $chain starts at '$start', not at scan_in\[$chain\]"
        incr failures
    }
    if {![dict exists $listed $chain] || $cells ne [dict get $listed $chain]} {
        puts "FAIL chain $chain as traced differs from $order_file"
        incr failures
    }
    puts [format "chain %2d: %d flip-flops, %d cells, %s" $chain $flops [llength $cells] \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    puts $table [format "%04x" [expr {$flops * 2 + $inversions % 2}]]
}
close $table

# Full scan: every flip-flop lies on a chain but the spares (spare_g*), which join one only when a metal
# change puts them to use.
set scan_flops 0
set spare_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[dict exists $chained [$inst getName]]} {
        incr scan_flops
    } elseif {[string match spare_g* [$inst getName]]} {
        incr spare_flops
    } else {
        lappend off_chain $inst
    }
}
set line [format "full scan: %d of %d flip-flops on a chain, %d spare flip-flops off the chains left out" \
    $scan_flops [expr {$scan_flops + [llength $off_chain]}] $spare_flops]
if {[llength $off_chain] > 0} {
    puts "FAIL $line"
    foreach inst [lrange $off_chain 0 9] {
        puts "FAIL off chain: [$inst getName] ([[$inst getMaster] getName])"
    }
    incr failures
} else {
    puts $line
}
if {$failures > 0} {
    puts "FAIL scan_chains"
    exit 1
}
puts "PASS scan_chains traced as listed"
