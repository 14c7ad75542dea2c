read_db $::env(CHANGE_BASE_ODB)
set block [ord::get_db_block]

# Spare gates and the group ties are dont_touch, so each is freed for its edit and held again after it.
proc with_touch {object script} {
    set held [$object isDoNotTouch]
    $object setDoNotTouch 0
    uplevel 1 $script
    $object setDoNotTouch $held
}

set edits [open $::env(CHANGE_EDITS)]
set count 0
while {[gets $edits line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        create_net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            $net setSigType SIGNAL
        }
        connect {
            lassign $fields - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                utl::error FLW 980 "Change: no instance $inst_name or net $net_name."
            }
            set iterm [$inst findITerm $pin_name]
            set old [$iterm getNet]
            with_touch $inst {
                if {$old ne "NULL"} {
                    with_touch $old { $iterm disconnect }
                }
                with_touch $net { $iterm connect $net }
            }
        }
        rename {
            [$block findInst [lindex $fields 1]] rename [lindex $fields 2]
        }
        default {
            utl::error FLW 981 "Change: unknown edit $line"
        }
    }
    incr count
}
close $edits
puts "Change: $count edits"

write_db $::env(CHANGE_PATCHED_ODB)
write_def $::env(CHANGE_PATCHED_DEF)
