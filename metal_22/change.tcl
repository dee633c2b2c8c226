# Gate change of release 2.2 on the routed 2.1 layout

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "METAL FAIL: $message"
    exit 1
}

# Planned connections: cell, pin, net
set rows {}
set file [open $::env(METAL_CHANGE)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "cell\t*" $line] || $line eq ""} {
        continue
    }
    lappend rows [split $line \t]
}
close $file

# Every placement is recorded, so that the change can be shown to move nothing.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Pins of every net before the change
proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $names]
}

# Rewire
# A pin leaves its old net and joins the planned one. Both nets are routed
# again, every other net keeps its wires. A net that only loses pins, such as
# a tie net whose spare inputs move, keeps its wiring but the branches that
# led to the lost pins, which a later step trims.
set touched [dict create]
set before [dict create]
set added 0
foreach row $rows {
    lassign $row cell pin name
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        fail "no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$cell has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![dict exists $before [$old getName]]} {
            dict set before [$old getName] [pin_names $old]
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    # Bus bits of 2.1's nets carry escaped brackets in the database.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        if {![string match metal22_* $name]} {
            fail "no net $name in the 2.1 layout"
        }
        set net [odb::dbNet_create $block $name]
        incr added
    }
    if {![dict exists $before [$net getName]]} {
        dict set before [$net getName] [pin_names $net]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

set trim [open $::env(METAL_TRIM_PINS) w]
set trimmed 0
set routed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        fail "net $name is a supply or special net"
    }
    set now [pin_names $net]
    set gained {}
    foreach pin $now {
        if {$pin ni [dict get $before $name]} {
            lappend gained $pin
        }
    }
    set wire [$net getWire]
    if {[llength $gained] == 0 && $wire ne "NULL" && [llength [$net getBTerms]] == 0} {
        # Pin boxes for the trim: kept pins and lost ones
        foreach pin [dict get $before $name] {
            lassign [split $pin /] cell terminal
            set iterm [[$block findInst $cell] findITerm $terminal]
            set box [$iterm getBBox]
            puts $trim [join [list $name [expr {$pin in $now ? "keep" : "drop"}] $pin \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
        incr trimmed
        continue
    }
    lappend routed [$net getName]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "METAL: net $name keeps only its driver"
    }
}
close $trim
puts "METAL: $trimmed nets to trim"

# Nothing moved, nothing added or removed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        fail "cell $name was added"
    }
    if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        fail "cell $name moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $places]} {
    fail "cells were removed"
}

set file [open $::env(METAL_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
set file [open $::env(METAL_ROUTED_NETS) w]
foreach name [lsort $routed] {
    puts $file $name
}
close $file
puts "METAL: [llength $rows] connections, $added nets added, [dict size $touched] nets to route"
write_def $::env(METAL_CHANGED_DEF)
