# Placed design against the floorplan and scan targets
# Reads PLACED_DEF with LEF_FILES, and exits 1 on any miss.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses {}
set results {}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization
# Standard cells and macros over the core, on the scan-inserted netlist before
# repair. Buffers count only at ports, since repair adds the others. All cells
# together must leave room for the clock tree and later repair.
proc at_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}
set planned_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {![string match sg13g2_buf_* [$master getName]] || [at_port $inst]} {
        set planned_area [expr {$planned_area + $area}]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $planned_area / $core_area}]
set filled [expr {100.0 * $placed_area / $core_area}]
lappend results [format "utilization %.2f%% before repair, %.2f%% with it" $utilization $filled]
# The window is 1.0's, around the 52% that sized the die; the 153.6 MHz grade
# sets its own, since its larger netlist sits in the same die.
lassign {51.5 53.5 58.0} lowest highest filled_max
if {[info exists ::env(UTILIZATION_WINDOW)]} {
    lassign $::env(UTILIZATION_WINDOW) lowest highest filled_max
}
if {$utilization < $lowest || $utilization > $highest} {
    lappend misses [format "utilization %.2f%% before repair lies outside %.1f%% to %.1f%%" \
        $utilization $lowest $highest]
}
if {$filled > $filled_max} {
    lappend misses [format "utilization %.2f%% with repair leaves too little room for the tree" $filled]
}

# Outline
set width [um [$core dx]]
set height [um [$core dy]]
lappend results [format "core %.2f x %.2f um" $width $height]
foreach {side inner outer} [list \
        west [$core xMin] [$die xMin] south [$core yMin] [$die yMin] \
        east [$die xMax] [$core xMax] north [$die yMax] [$core yMax]] {
    if {[um [expr {$inner - $outer}]] < 20.0} {
        lappend misses "core lies less than 20 um inside the die on the $side"
    }
}

# Die outline
# The ratio is held to 0.0005, not to an exact 1.5, because the placement grid
# of 0.48 um by 3.78 um seldom allows an exact one.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
lappend results [format "die %.2f x %.2f um (%.4f:1), %.0f um2" $die_width $die_height $die_aspect $die_area]
if {abs($die_aspect - 1.5) > 0.0005} {
    lappend misses [format "die width over height %.4f, not 1.5 within 0.0005 (long edges north and south)" \
        $die_aspect]
}
if {$die_area > 3050300.0} {
    lappend misses [format "die area %.0f um2 exceeds 3050300 um2" $die_area]
}

# Macros: rows, orientation and columns
proc macro_named {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set rows {
    north {*full*receive* *coarse*list*} R0
    middle {*decim*basis* *decim*receive*} R0
    south {*full*basis* *residual*} MX
}
if {[llength $macros] != 6} {
    lappend misses "[llength $macros] macros placed, not six"
}
set columns {}
set pairs {}
foreach {row patterns orient} $rows {
    set pair {}
    foreach pattern $patterns {
        set found [macro_named $macros $pattern]
        if {[llength $found] != 1} {
            lappend misses "$row row: $pattern matches [llength $found] macros"
            continue
        }
        set inst [lindex $found 0]
        lappend pair $inst
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX}} {
            lappend misses "[$inst getName] is turned [$inst getOrient]; only R0 and MX keep its pins on a long edge"
        } elseif {[$inst getOrient] ne $orient} {
            lappend misses "[$inst getName] is $row row but [$inst getOrient], not $orient"
        }
        if {$row eq "north" && [$box yMax] != [$core yMax]} {
            lappend misses "[$inst getName] does not touch the north core edge"
        }
        if {$row eq "south" && [$box yMin] != [$core yMin]} {
            lappend misses "[$inst getName] does not touch the south core edge"
        }
    }
    if {[llength $pair] != 2} {
        continue
    }
    lassign $pair left right
    dict set pairs $row $pair
    dict lappend columns left [[$left getBBox] xMin]
    dict lappend columns right [[$right getBBox] xMin]
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {abs($gap - 110.0) > 0.5} {
        lappend misses [format "$row row: gap %.2f um, not 110 um" $gap]
    }
    if {$row eq "middle"} {
        if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
            lappend misses "middle row: macros stand at different heights"
        }
    }
    if {[um [expr {[[$left getBBox] xMin] - [$core xMin]}]] < 169.5} {
        lappend misses "$row row: the west column is narrower than 170 um"
    }
}
dict for {column edges} $columns {
    if {[llength [lsort -unique $edges]] != 1} {
        lappend misses "macros of the $column column are not aligned in x"
    }
}

# Channels
# Each channel lies between the halos of the rows above and below it.
proc row_bottom {pair} {
    return [tcl::mathfunc::min {*}[lmap inst $pair {[$inst getBBox] yMin}]]
}
proc row_top {pair} {
    return [tcl::mathfunc::max {*}[lmap inst $pair {[$inst getBBox] yMax}]]
}
if {[llength [dict keys $pairs]] == 3} {
    set upper [expr {[um [expr {[row_bottom [dict get $pairs north]]
                                - [row_top [dict get $pairs middle]]}]] - 40.0}]
    set lower [expr {[um [expr {[row_bottom [dict get $pairs middle]]
                                - [row_top [dict get $pairs south]]}]] - 40.0}]
    lappend results [format "channels: lower %.2f um, upper %.2f um" $lower $upper]
    if {abs($upper - 180.0) > 0.5} {
        lappend misses [format "upper channel %.2f um, not 180 um" $upper]
    }
    if {$lower < 500.0} {
        lappend misses [format "lower channel %.2f um, under 500 um" $lower]
    }
}

# Rows in the gaps
# A strip of rows between the two macros of a row draws its own power strap
# and via stacks into the gap.
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name pair} $pairs {
        lassign [lmap inst $pair {$inst getBBox}] left right
        if {[$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin]
                && [$box yMin] < min([$left yMax], [$right yMax])
                && [$box yMax] > max([$left yMin], [$right yMin])} {
            incr gap_rows
        }
    }
}
if {$gap_rows} {
    lappend misses "$gap_rows placement rows lie inside a macro gap"
}

# Keep-outs
# No standard cell within 20 um of a macro, and a soft blockage over every gap.
set halo [expr {20 * $dbu}]
set intrusions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intrusions
            if {$intrusions <= 5} {
                lappend misses "[$inst getName] lies within 20 um of [$macro getName]"
            }
        }
    }
}
if {$intrusions > 5} {
    lappend misses "... [expr {$intrusions - 5}] more cells within 20 um of a macro"
}
foreach {row patterns orient} $rows {
    set pair [concat {*}[lmap pattern $patterns {macro_named $macros $pattern}]]
    if {[llength $pair] != 2} {
        continue
    }
    set gap_left [[[lindex $pair 0] getBBox] xMax]
    set gap_right [[[lindex $pair 1] getBBox] xMin]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $gap_left && [$box xMax] >= $gap_right} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend misses "$row row: no soft blockage over the gap"
    }
}

# Pins
set edges {
    west {cap_*}
    north {apb_* presetn}
    south {clk_core pclk rst_core_n irq_done test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    } elseif {$expected eq ""} {
        lappend misses "port $name has no edge in the plan"
        continue
    }
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {$side ne $expected} {
        lappend misses "port $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not $expected"
    }
}

# Routing layers
# Signals and pins end at TopMetal1, the supply pins are TopMetal1 straps, and
# TopMetal2 is left to the chip grid.
set config [open [file dirname [info script]]/../flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = TopMetal1$} $settings]} {
    lappend misses "flow/config.mk does not set MAX_ROUTING_LAYER = TopMetal1"
}
set top [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top} {
                lappend misses "net [$net getName] is routed above TopMetal1"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend misses "supply net [$net getName] has wires on TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "TopMetal1"} {
                    lappend misses "supply pin [$bterm getName] on [$layer getName], not TopMetal1"
                }
            } elseif {[$layer getRoutingLevel] > $top} {
                lappend misses "pin [$bterm getName] on [$layer getName], above TopMetal1"
            }
        }
    }
}

# Scan chains
# Each chain is followed from scan_in through SCD pins, buffers and lockup
# latches to scan_out. The clock domain of a flop is its clock port.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc scan_successor {net} {
    set next {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend next [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend next [list flop $inst $inverted]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend next [list latch $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $next
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Used spares
# With USED_SPARES, the record of a metal change (columns cell, master, group
# and use), its spare flops are scan flops on their chains. A spare cell on a
# net other than its group's tie nets is used and must be in the record.
set used [dict create]
set with_record [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
if {$with_record} {
    if {[catch {open $::env(USED_SPARES)} record]} {
        puts "FLOORPLAN CHECK FAILED"
        puts "  no used-spares record: $record"
        exit 1
    }
    set rows [lmap line [split [read $record] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set line
    }]
    close $record
    if {[lindex $rows 0] ne "cell\tmaster\tgroup\tuse"} {
        puts "FLOORPLAN CHECK FAILED"
        puts "  $::env(USED_SPARES) does not start with the columns cell, master, group and use"
        exit 1
    }
    foreach row [lrange $rows 1 end] {
        set fields [split $row \t]
        if {[llength $fields] != 4 || ![regexp {^spare_g[0-9][0-9]_} [lindex $fields 0]]} {
            puts "FLOORPLAN CHECK FAILED"
            puts "  unparsed line in $::env(USED_SPARES): $row"
            exit 1
        }
        dict set used [lindex $fields 0] [lrange $fields 1 2]
    }
    set used_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(g[0-9][0-9])_} $name -> group]} {
            continue
        }
        set use ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
                    && ![regexp "^spare_${group}_(low|high)_\[0-9\]+\$" [$net getName]]} {
                set use "[[$iterm getMTerm] getName] on [$net getName]"
                break
            }
        }
        if {[dict exists $used $name]} {
            lassign [dict get $used $name] master group_listed
            if {[[$inst getMaster] getName] ne $master} {
                lappend misses "$name is a [[$inst getMaster] getName], the used-spares record says $master"
            }
            if {$group_listed ne $group} {
                lappend misses "$name is listed in group $group_listed of the used-spares record"
            }
            if {$use eq ""} {
                lappend misses "$name is in the used-spares record but still tied"
            }
            incr used_cells
        } elseif {$use ne ""} {
            lappend misses "spare cell $name is used ($use) but not in the used-spares record"
        }
    }
    foreach name [dict keys $used] {
        if {[$block findInst $name] eq "NULL"} {
            lappend misses "the used-spares record lists $name, which the layout does not hold"
        }
    }
    lappend results "used spare cells [dict size $used] in the record, $used_cells of them in the layout"
}

# Spare flops (instances named spare_*) are counted apart, since they must
# stay off every chain, unless the record lists them as used.
set scan_flops 0
set spare_flops {}
set used_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {[dict exists $used [$inst getName]]} {
            lappend used_flops [$inst getName]
            incr scan_flops
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spare_flops $inst
        } else {
            incr scan_flops
        }
    }
}
set all_flops [expr {$scan_flops + [llength $spare_flops]}]
set lengths {}
set stitched 0
set spares_stitched 0
set stitched_used {}
for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend misses "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set domain ""
    set last ""
    set ended ""
    while {$ended eq ""} {
        set next [scan_successor $net]
        if {[llength $next] != 1} {
            lappend misses "chain $chain breaks after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            lappend misses "chain $chain inverts after $length flops"
        }
        switch $kind {
            port {
                set ended $object
            }
            latch {
                set net [[$object findITerm Q] getNet]
                set domain ""
            }
            flop {
                set flop_domain [clock_port [$object findITerm CLK]]
                if {$flop_domain eq ""} {
                    lappend misses "[$object getName] has no clock port"
                } elseif {$domain ne "" && $flop_domain ne $domain} {
                    lappend misses "chain $chain changes from $domain to $flop_domain without a lockup latch"
                }
                set domain $flop_domain
                set last [$object getName]
                set net [[$object findITerm Q] getNet]
                incr length
                if {$last in $used_flops} {
                    lappend stitched_used "$last on chain $chain"
                } elseif {[string match spare_* $last]} {
                    if {$with_record} {
                        lappend misses "spare flop $last is on chain $chain but not in the used-spares record"
                    } else {
                        lappend misses "spare flop $last is on chain $chain"
                    }
                    incr spares_stitched
                }
                if {$length > $all_flops} {
                    lappend misses "chain $chain loops"
                    break
                }
            }
        }
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        lappend misses "chain $chain ends at $ended"
    }
    if {[string match *stage1_q* $last]} {
        lappend misses "chain $chain ends on a synchronizer's first stage, $last"
    }
    lappend lengths $length
    incr stitched $length
}
lappend results "scan chains [join $lengths {, }] of $scan_flops scan flops"
if {[llength $lengths] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 2} {
        lappend misses "chains differ by $spread flops"
    }
}
if {$stitched - $spares_stitched != $scan_flops} {
    lappend misses "chains hold [expr {$stitched - $spares_stitched}] of $scan_flops scan flops"
}

# Clock gates
# In shift every gate must pass the clock, so each test enable comes from
# scan_en through buffers, or pairs of inverters that repair put in, alone. A
# gate without a test enable fails too.
proc port_behind_buffers {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return "[$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set gates 0
set gates_off 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*lgcp* $master]} {
        continue
    }
    incr gates
    set test_pin [$inst findITerm SCE]
    if {$test_pin eq "NULL"} {
        incr gates_off
        lappend misses "clock gate [$inst getName] ($master) has no test enable"
        continue
    }
    set source [port_behind_buffers [$test_pin getNet]]
    if {$source ne "scan_en"} {
        incr gates_off
        if {$gates_off <= 5} {
            set shown [expr {$source eq "" ? "no port" : $source}]
            lappend misses "clock gate [$inst getName] has its test enable on $shown, not scan_en"
        }
    }
}
if {$gates_off > 5} {
    lappend misses "... [expr {$gates_off - 5}] more clock gates with the test enable off scan_en"
}
lappend results "clock gates $gates, [expr {$gates - $gates_off}] with the test enable on scan_en"

# Spare flops
# Every input must sit on a net that a tie cell drives and nothing else.
proc tie_driven {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $drivers] != 1} {
        return 0
    }
    return [regexp {^sg13g2_tie(lo|hi)$} [[[[lindex $drivers 0] getInst] getMaster] getName]]
}
set untied 0
foreach inst $spare_flops {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![tie_driven [$iterm getNet]]} {
            incr untied
            if {$untied <= 5} {
                lappend misses "spare flop [$inst getName] has [$mterm getName] not tied to a tie cell"
            }
        }
    }
}
if {$untied > 5} {
    lappend misses "... [expr {$untied - 5}] more spare flop inputs not tied"
}
lappend results "spare flops [llength $spare_flops], $spares_stitched on a chain, $untied inputs not tied"
if {[llength $used_flops]} {
    lappend results "used spare flops [llength $used_flops]: [join [lsort $stitched_used] {, }]"
}
foreach name $used_flops {
    if {[lsearch -glob $stitched_used "$name on chain *"] < 0} {
        lappend misses "used spare flop $name is on no chain"
    }
}

# Verdict
puts [join $results \n]
if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAILED"
    puts [join [lmap miss $misses {string cat "  " $miss}] \n]
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
