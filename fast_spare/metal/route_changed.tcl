foreach lef $::env(CHANGE_LEFS) {
    read_lef $lef
}
read_def $::env(CHANGE_PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(CHANGE_NETS)]
while {[gets $file name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 982 "Change: no net $name."
    }
    dict set changed $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $file

# Every other net's wire becomes special wiring of its own, which the router routes round and never moves.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Change: [dict size $changed] nets to route, $held held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
detailed_route -output_drc $::env(CHANGE_ROUTE_DRC)
write_def $::env(CHANGE_ROUTED_DEF)
