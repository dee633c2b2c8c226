# Spare cell groups of a layout against the plan
# Reads LAYOUT_DEF with LEF_FILES and the SPARE_* settings of spare/spare.mk,
# and exits 1 on any miss.

foreach name {SPARE_GROUPS SPARE_DISTANCE_UM SPARE_DENSE_DISTANCE_UM SPARE_DENSE_UNITS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "SPARE CHECK FAIL: $name is not set"
        exit 1
    }
}
foreach name {SPARE_GROUPS SPARE_DISTANCE_UM SPARE_DENSE_DISTANCE_UM} {
    if {![string is double -strict $::env($name)]} {
        puts "SPARE CHECK FAIL: $name is not a number ($::env($name))"
        exit 1
    }
}
set expected_groups $::env(SPARE_GROUPS)
set distance_limit $::env(SPARE_DISTANCE_UM)
set dense_limit $::env(SPARE_DENSE_DISTANCE_UM)
set dense_patterns $::env(SPARE_DENSE_UNITS)

# Record of used spares
# With USED_SPARES, the record of a metal change (columns cell, master, group
# and use), only the groups without a used cell are held to the mix, and the
# coverage per cell type is written to SPARE_COVERAGE.
set used [dict create]
set with_record [expr {[info exists ::env(USED_SPARES)] && [string trim $::env(USED_SPARES)] ne ""}]
if {$with_record} {
    if {![info exists ::env(SPARE_COVERAGE)] || [string trim $::env(SPARE_COVERAGE)] eq ""} {
        puts "SPARE CHECK FAIL: SPARE_COVERAGE is not set"
        exit 1
    }
    file delete $::env(SPARE_COVERAGE)
    if {[catch {open $::env(USED_SPARES)} record]} {
        puts "SPARE CHECK FAIL: no used-spares record: $record"
        exit 1
    }
    set rows [lmap line [split [read $record] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set line
    }]
    close $record
    if {[lindex $rows 0] ne "cell\tmaster\tgroup\tuse"} {
        puts "SPARE CHECK FAIL: $::env(USED_SPARES) does not start with the columns cell, master, group and use"
        exit 1
    }
    foreach row [lrange $rows 1 end] {
        set fields [split $row \t]
        if {[llength $fields] != 4 || ![regexp {^spare_g[0-9][0-9]_} [lindex $fields 0]]} {
            puts "SPARE CHECK FAIL: unparsed line in $::env(USED_SPARES): $row"
            exit 1
        }
        dict set used [lindex $fields 0] [lrange $fields 1 2]
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
set results {}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Misses of one kind: the first five in full, then a count
proc report_misses {kind lines} {
    global misses
    foreach line [lrange $lines 0 4] {
        lappend misses $line
    }
    if {[llength $lines] > 5} {
        lappend misses "... [expr {[llength $lines] - 5}] more $kind"
    }
}

# Groups by name
set role_pattern {^(flop_[01]|clock_buffer|mux|xor|buffer|a21oi|o21ai|nand2_[01]|nor2_[01]|inv_[01]|tie_(low|high)_[0-9]+)$}
set groups [dict create]
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(g[0-9][0-9])_(.+)$} $name -> group role] || ![regexp $role_pattern $role]} {
        lappend strays "spare cell $name has no group and role of the naming"
        continue
    }
    if {![$inst isPlaced]} {
        lappend strays "spare cell $name is not placed"
    }
    dict lappend groups $group [list $role $inst]
}
report_misses "spare cells outside the naming" $strays
if {[dict size $groups] != $expected_groups} {
    lappend misses "[dict size $groups] spare groups, not $expected_groups"
}
if {[dict size $groups] == 0} {
    puts "SPARE CHECK FAIL: [join $misses "\nSPARE CHECK FAIL: "]"
    exit 1
}

# Used cells
# A cell with a signal pin on a net other than its own group's tie nets is
# used. It must be in the record, and its group is then not held to the mix.
set in_use [dict create]
set used_groups {}
if {$with_record} {
    set use_misses {}
    dict for {group cells} $groups {
        foreach cell $cells {
            lassign $cell role inst
            if {[string match tie_* $role]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
                        && ![regexp "^spare_${group}_(low|high)_\[0-9\]+\$" [$net getName]]} {
                    dict set in_use [$inst getName] "[[$iterm getMTerm] getName] on [$net getName]"
                    break
                }
            }
        }
    }
    dict for {name fields} $used {
        lassign $fields master group
        lappend used_groups $group
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend use_misses "the used-spares record lists $name, which the layout does not hold"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend use_misses "$name is a [[$inst getMaster] getName], the used-spares record says $master"
        }
        if {![string match spare_${group}_* $name]} {
            lappend use_misses "$name is listed in group $group of the used-spares record"
        }
        if {![dict exists $in_use $name]} {
            lappend use_misses "$name is in the used-spares record but still tied"
        }
    }
    set used_groups [lsort -unique $used_groups]
    set unrecorded {}
    set held {}
    dict for {name use} $in_use {
        regexp {^spare_(g[0-9][0-9])_} $name -> group
        if {![dict exists $used $name]} {
            lappend unrecorded "$name is used ($use) but not in the used-spares record"
        }
        if {$group ni $used_groups} {
            lappend held "$name is used ($use) but group $group is held to the whole mix"
        }
    }
    report_misses "record misses" $use_misses
    report_misses "used spare cells not in the record" $unrecorded
    report_misses "used spare cells in groups held to the mix" $held
    lappend results "used spare cells [dict size $in_use] in the layout, [dict size $used] in the record,\
groups with used cells [join $used_groups { }]"
}

# Mix
# Every group must hold the same roles on the same masters. The mix is taken
# from the groups themselves (the most common one) and must hold every role
# of the plan, with both tie values.
set signatures [dict create]
dict for {group cells} $groups {
    set signature [lsort [lmap cell $cells {
        lassign $cell role inst
        list $role [[$inst getMaster] getName]
    }]]
    dict set signatures $group $signature
}
set signature_count [dict create]
dict for {group signature} $signatures {
    dict incr signature_count $signature
}
set mix {}
set mix_count 0
dict for {signature count} $signature_count {
    if {$count > $mix_count} {
        set mix $signature
        set mix_count $count
    }
}
set mix_roles [dict create {*}[concat {*}$mix]]
set required {flop_0 flop_1 clock_buffer mux xor buffer a21oi o21ai nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1
              tie_low_0 tie_high_0}
foreach role $required {
    if {![dict exists $mix_roles $role]} {
        lappend misses "the groups' mix has no $role"
    }
}
dict for {role master} $mix_roles {
    switch -glob $role {
        flop_* { set expected sg13g2_sdfrbpq_* }
        tie_low_* { set expected sg13g2_tielo }
        tie_high_* { set expected sg13g2_tiehi }
        default { continue }
    }
    if {![string match $expected $master]} {
        lappend misses "the groups' $role is a $master, not $expected"
    }
}
set mix_masters [dict create]
dict for {role master} $mix_roles {
    dict incr mix_masters $master
}
set full_groups {}
set mix_misses {}
dict for {group signature} $signatures {
    if {$group in $used_groups} {
        continue
    }
    set roles [dict create {*}[concat {*}$signature]]
    set missing {}
    set other {}
    dict for {role master} $mix_roles {
        if {![dict exists $roles $role]} {
            lappend missing $role
        } elseif {[dict get $roles $role] ne $master} {
            lappend other "$role ([dict get $roles $role])"
        }
    }
    set extra [lmap role [dict keys $roles] {
        if {[dict exists $mix_roles $role]} continue
        set role
    }]
    if {[llength $missing] == 0 && [llength $other] == 0} {
        lappend full_groups $group
    }
    set text {}
    foreach {label names} [list "lacks" $missing "has another master for" $other "has an extra" $extra] {
        if {[llength $names]} {
            lappend text "$label [join $names {, }]"
        }
    }
    if {[llength $text]} {
        lappend mix_misses "group $group [join $text {, and }]"
    }
}
report_misses "groups off the mix" $mix_misses
set spare_cells 0
dict for {group cells} $groups {
    incr spare_cells [llength $cells]
}
if {$with_record} {
    lappend results "groups [dict size $groups] (expected $expected_groups), [llength $full_groups] full of\
[expr {[dict size $groups] - [llength $used_groups]}] held to the mix, $spare_cells spare cells"
} else {
    lappend results "groups [dict size $groups] (expected $expected_groups), [llength $full_groups] full,\
$spare_cells spare cells"
}
lappend results "mix of [llength $mix] cells: [join [lmap {master count} $mix_masters {string cat "$count $master"}] {, }]"

# Capture strip
# Given as SPARE_STRIP in um, or found as the placement stage finds it: from
# the core's west edge to the capture registers, over the read cap_* pins and
# those registers, through up to four levels of buffers and delay cells.
if {[info exists ::env(SPARE_STRIP)] && [string trim $::env(SPARE_STRIP)] ne ""} {
    set strip [lmap value $::env(SPARE_STRIP) {expr {round($value * $dbu)}}]
    set strip_source "SPARE_STRIP"
} else {
    set core [$block getCoreArea]
    set strip_x1 [$core xMin]
    set strip_y0 [$core yMax]
    set strip_y1 [$core yMin]
    set registers 0
    foreach bterm [$block getBTerms] {
        if {![string match cap_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
            continue
        }
        set pin_box [$bterm getBBox]
        set strip_y0 [expr {min($strip_y0, [$pin_box yMin])}]
        set strip_y1 [expr {max($strip_y1, [$pin_box yMax])}]
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master findMTerm CLK] ne "NULL"} {
                        set box [$inst getBBox]
                        set strip_x1 [expr {max($strip_x1, [$box xMax])}]
                        set strip_y0 [expr {min($strip_y0, [$box yMin])}]
                        set strip_y1 [expr {max($strip_y1, [$box yMax])}]
                        incr registers
                    } elseif {[regexp {^sg13g2_(buf_|dly)} [$master getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend next [$out getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    if {$registers == 0} {
        puts "SPARE CHECK FAIL: no capture register found from the cap_* ports"
        exit 1
    }
    set strip [list [$core xMin] $strip_y0 $strip_x1 $strip_y1]
    set strip_source "from the cap_* ports"
}
if {[llength $strip] != 4} {
    puts "SPARE CHECK FAIL: the capture strip is not four numbers ($strip)"
    exit 1
}
lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
set in_strip {}
dict for {group cells} $groups {
    foreach cell $cells {
        set box [[lindex $cell 1] getBBox]
        if {[$box xMax] > $strip_x0 && [$box xMin] < $strip_x1 && [$box yMax] > $strip_y0 && [$box yMin] < $strip_y1} {
            lappend in_strip "[[lindex $cell 1] getName] overlaps the capture strip"
        }
    }
}
report_misses "spare cells in the capture strip" $in_strip
lappend results [format "capture strip (%s) x %.2f to %.2f um, y %.2f to %.2f um: %d spare cells in it" \
    $strip_source [um $strip_x0] [um $strip_x1] [um $strip_y0] [um $strip_y1] [llength $in_strip]]

# Ties and outputs
# Every input sits on a tie net of its own group (RESET_B high, every other
# input low), whose one driver is the group's tie cell and whose name is the
# tie cell's. No other output of a spare cell is connected.
proc signal_pin {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}
set tie_misses {}
set output_misses {}
set fanout_misses {}
set tie_nets 0
set most_loads 0
set most_loaded ""
dict for {group cells} $groups {
    foreach cell $cells {
        lassign $cell role inst
        set name [$inst getName]
        if {[string match tie_* $role]} {
            set pin [expr {[string match tie_low_* $role] ? "L_LO" : "L_HI"}]
            set output [$inst findITerm $pin]
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            incr tie_nets
            set loads 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $output || ![signal_pin $iterm]} {
                    continue
                }
                incr loads
                if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
                    lappend tie_misses "tie net [$net getName] reaches [[$iterm getInst] getName], outside group $group"
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend tie_misses "tie net [$net getName] reaches a port"
            }
            if {$loads > $most_loads} {
                set most_loads $loads
                set most_loaded [$net getName]
            }
            if {$loads > 8} {
                lappend fanout_misses "tie net [$net getName] has $loads loads, over 8"
            }
            continue
        }
        if {[dict exists $in_use $name] || [dict exists $used $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![signal_pin $iterm]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                if {$net ne "NULL"} {
                    lappend output_misses "$name output $pin is connected to [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend tie_misses "$name input $pin floats"
                continue
            }
            set value [expr {$pin eq "RESET_B" ? "high" : "low"}]
            set drivers [lmap driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver
            }]
            set tie [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
            if {$tie eq "NULL" || [llength [$net getBTerms]]} {
                lappend tie_misses "$name input $pin is on [$net getName], which no tie cell drives alone"
            } elseif {![string match spare_${group}_tie_${value}_* [$tie getName]]} {
                lappend tie_misses "$name input $pin is on [$net getName] from [$tie getName], not a tie-$value cell of group $group"
            } elseif {[$net getName] ne [string map {_tie_ _} [$tie getName]]} {
                lappend tie_misses "$name input $pin is on net [$net getName], not on [string map {_tie_ _} [$tie getName]]"
            }
        }
    }
}
report_misses "inputs off their group's ties" $tie_misses
report_misses "spare outputs connected" $output_misses
report_misses "tie nets over 8 loads" $fanout_misses
lappend results "tie nets $tie_nets, most loads $most_loads ($most_loaded), limit 8"

# Distance to the nearest full group
# A group stands at the centroid of its cells' centres.
set physical {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set centroids {}
set group_points [dict create]
set widest {-1 "" ""}
dict for {group cells} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign [centre [lindex $cell 1]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set group_x [expr {$sum_x / [llength $cells]}]
    set group_y [expr {$sum_y / [llength $cells]}]
    foreach cell $cells {
        lassign [centre [lindex $cell 1]] x y
        set spread [um [expr {hypot($x - $group_x, $y - $group_y)}]]
        if {$spread > [lindex $widest 0]} {
            set widest [list $spread $group [[lindex $cell 1] getName]]
        }
    }
    if {$group in $full_groups} {
        lappend centroids [list $group $group_x $group_y]
    }
    dict set group_points $group [list $group_x $group_y]
}
lappend results [format "widest group %s: %s lies %.1f um from its centroid" \
    [lindex $widest 1] [lindex $widest 2] [lindex $widest 0]]
set worst [dict create base {-1 "" ""} dense {-1 "" ""}]
set far [dict create base {} dense {}]
set checked [dict create base 0 dense 0]
# Dense tiles: 100 um tiles from the core's lower left corner with at least
# 1,000 um2 of cells, of which the dense units hold at least half. Every cell
# but fill and macros counts, as in the stage that placed the groups.
set tile_pitch [expr {100 * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set tile_area [dict create]
set tile_dense [dict create]
set pattern_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* $name]} {
        continue
    }
    lassign [centre $inst] x y
    set tile "[expr {int(($x - [$core xMin]) / $tile_pitch)}],[expr {int(($y - [$core yMin]) / $tile_pitch)}]"
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $tile_area $tile]} {
        dict set tile_area $tile 0.0
        dict set tile_dense $tile 0.0
    }
    dict set tile_area $tile [expr {[dict get $tile_area $tile] + $area}]
    foreach pattern $dense_patterns {
        if {[string match $pattern $name]} {
            dict set tile_dense $tile [expr {[dict get $tile_dense $tile] + $area}]
            dict incr pattern_cells $pattern
            break
        }
    }
}
set dense_tiles [dict create]
set least_area [expr {1000.0 * $dbu * $dbu}]
dict for {tile area} $tile_dense {
    if {[dict get $tile_area $tile] >= $least_area && $area >= [dict get $tile_area $tile] / 2.0} {
        dict set dense_tiles $tile 1
    }
}
lappend results "dense tiles [dict size $dense_tiles]"

if {$with_record} {
    # Coverage per cell type
    # Each type is measured on its own, from every standard cell to the nearest
    # group that still holds an unused cell of that type. A tile whose cells lie
    # over the limit has lost coverage: it is listed and written to
    # SPARE_COVERAGE for the release notes and the spare map, and is no miss.
    set types {
        flop {flop_0 flop_1} clock_buffer clock_buffer buffer buffer mux mux xor xor
        a21oi a21oi o21ai o21ai nand2 {nand2_0 nand2_1} nor2 {nor2_0 nor2_1} inv {inv_0 inv_1}
    }
    set holders [dict create]
    dict for {type roles} $types {
        dict set holders $type [dict create]
        dict for {group cells} $groups {
            foreach cell $cells {
                lassign $cell role inst
                if {$role in $roles && ![dict exists $in_use [$inst getName]] && ![dict exists $used [$inst getName]]} {
                    dict set holders $type $group 1
                }
            }
        }
        if {[dict size [dict get $holders $type]] == 0} {
            lappend misses "no group holds an unused $type, so its coverage cannot be measured"
            dict unset holders $type
        }
    }
    set type_worst [dict create]
    set lost [dict create]
    dict for {type held} $holders {
        dict set type_worst $type [dict create base {-1 "" ""} dense {-1 "" ""}]
        dict set lost $type [dict create]
    }
    set checked [dict create base 0 dense 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master getType] in $physical || [string match spare_* $name]} {
            continue
        }
        lassign [centre $inst] x y
        set tile "[expr {int(($x - [$core xMin]) / $tile_pitch)}],[expr {int(($y - [$core yMin]) / $tile_pitch)}]"
        set kind [expr {[dict exists $dense_tiles $tile] ? "dense" : "base"}]
        set limit [expr {$kind eq "dense" ? $dense_limit : $distance_limit}]
        dict incr checked $kind
        set nearest -1
        set nearest_group ""
        dict for {group point} $group_points {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        dict for {type held} $holders {
            set best $nearest
            set best_group $nearest_group
            if {![dict exists $held $nearest_group]} {
                set best -1
                dict for {group point} $group_points {
                    if {![dict exists $held $group]} {
                        continue
                    }
                    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set best_group $group
                    }
                }
            }
            set best [um $best]
            if {$best > [lindex [dict get $type_worst $type $kind] 0]} {
                dict set type_worst $type $kind [list $best $name $best_group]
            }
            if {$best > $limit} {
                if {![dict exists $lost $type $tile]} {
                    dict set lost $type $tile [list 0 -1 "" "" $kind $limit]
                }
                lassign [dict get $lost $type $tile] count far far_name far_group
                incr count
                if {$best > $far} {
                    lassign [list $best $name $best_group] far far_name far_group
                }
                dict set lost $type $tile [list $count $far $far_name $far_group $kind $limit]
            }
        }
    }
    foreach pattern $dense_patterns {
        if {![dict exists $pattern_cells $pattern]} {
            lappend misses "dense unit pattern $pattern matches no cell"
        }
    }

    # Coverage lines and file
    set pitch_um [um $tile_pitch]
    set rows {}
    set summary {}
    lappend results [format "coverage per cell type over %d standard cells (%d in dense tiles), limit %s um, %s um in\
dense tiles, from the nearest group with an unused cell of the type:" [expr {[dict get $checked base] +
        [dict get $checked dense]}] [dict get $checked dense] $distance_limit $dense_limit]
    dict for {type held} $holders {
        set master [dict get $mix_roles [lindex [dict get $types $type] 0]]
        lassign [dict get $type_worst $type base] base_far base_name base_group
        lassign [dict get $type_worst $type dense] dense_far dense_name dense_group
        set tiles [lsort -real -decreasing -stride 2 -index {1 1} [dict get $lost $type]]
        set lost_tiles [expr {[llength $tiles] / 2}]
        lappend results [format "  %s (%s): %d groups, worst %.1f um (%s to %s), in dense tiles %.1f um (%s to %s),\
%d %s lost coverage" $type $master [dict size $held] $base_far $base_name $base_group $dense_far $dense_name \
            $dense_group $lost_tiles [expr {$lost_tiles == 1 ? "tile" : "tiles"}]]
        foreach {tile entry} $tiles {
            lassign $entry count far far_name far_group kind limit
            lassign [split $tile ,] column row
            set x0 [expr {[um [$core xMin]] + $column * $pitch_um}]
            set y0 [expr {[um [$core yMin]] + $row * $pitch_um}]
            set x1 [expr {$x0 + $pitch_um}]
            set y1 [expr {$y0 + $pitch_um}]
            lappend results [format "    tile %s (x %.0f to %.0f um, y %.0f to %.0f um, %s): %d %s over %s um,\
worst %.1f um (%s to %s)" $tile $x0 $x1 $y0 $y1 $kind $count [expr {$count == 1 ? "cell" : "cells"}] $limit \
                $far $far_name $far_group]
            lappend rows [join [list $type $master $tile [format %.2f $x0] [format %.2f $y0] [format %.2f $x1] \
                [format %.2f $y1] $kind $limit $count [format %.1f $far] $far_name $far_group] \t]
        }
        lappend summary [format "# %s (%s): %d groups with an unused one, worst %.1f um, in dense tiles %.1f um" \
            $type $master [dict size $held] $base_far $dense_far]
    }
    lappend results "coverage: [llength $rows] tiles lost coverage over all types"
} elseif {[llength $centroids] == 0} {
    lappend misses "no full spare group, so no distance can be measured"
} else {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master getType] in $physical || [string match spare_* $name]} {
            continue
        }
        lassign [centre $inst] x y
        set nearest -1
        set nearest_group ""
        foreach centroid $centroids {
            lassign $centroid group group_x group_y
            set distance [expr {hypot($x - $group_x, $y - $group_y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        set nearest [um $nearest]
        set tile "[expr {int(($x - [$core xMin]) / $tile_pitch)}],[expr {int(($y - [$core yMin]) / $tile_pitch)}]"
        set kind [expr {[dict exists $dense_tiles $tile] ? "dense" : "base"}]
        dict incr checked $kind
        if {$nearest > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $nearest $name $nearest_group]
        }
        set limit [expr {$kind eq "dense" ? $dense_limit : $distance_limit}]
        if {$nearest > $limit} {
            dict lappend far $kind [list $nearest $name $nearest_group $limit]
        }
    }
    foreach pattern $dense_patterns {
        if {![dict exists $pattern_cells $pattern]} {
            lappend misses "dense unit pattern $pattern matches no cell"
        }
    }
    foreach kind {base dense} label {"standard cells" "cells in the dense tiles"} {
        lassign [dict get $worst $kind] distance name group
        set limit [expr {$kind eq "dense" ? $dense_limit : $distance_limit}]
        if {$name eq ""} {
            lappend misses "no $label found"
            continue
        }
        lappend results [format "%s: %d, worst %.1f um (%s to group %s), limit %s um" \
            $label [dict get $checked $kind] $distance $name $group $limit]
        set lines [lmap entry [lsort -real -decreasing -index 0 [dict get $far $kind]] {
            lassign $entry distance name group limit
            format "%s lies %.1f um from the nearest full group (%s), over %s um" $name $distance $group $limit
        }]
        report_misses "$label too far from a group" $lines
    }
}

# Coverage file
# Written only when the check passes, and the file of an earlier run is
# removed at the start, so that the release notes never take a list of a
# failed layout.
if {$with_record} {
    if {[llength $misses] == 0 && [catch {
        set file [open $::env(SPARE_COVERAGE) w]
        puts $file "# spare coverage per cell type of $::env(LAYOUT_DEF) with the used spares of $::env(USED_SPARES)"
        puts $file "# limit $distance_limit um, $dense_limit um in dense tiles; tiles of $pitch_um um from the core's\
lower left corner"
        puts $file [join $summary \n]
        puts $file [join {type master tile x0_um y0_um x1_um y1_um kind limit_um cells_over worst_um worst_cell
            nearest_group} \t]
        foreach row $rows {
            puts $file $row
        }
        close $file
    } error]} {
        lappend misses "coverage not written to $::env(SPARE_COVERAGE): $error"
    } elseif {[llength $misses] == 0} {
        lappend results "coverage list: $::env(SPARE_COVERAGE)"
    }
}

# Verdict
puts [join $results \n]
if {[llength $misses]} {
    puts [join [lmap miss $misses {string cat "SPARE CHECK FAIL: " $miss}] \n]
    exit 1
}
puts "SPARE CHECK PASS"
