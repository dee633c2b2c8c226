# Spare cell groups in the free sites of the routed 2.0 grade

read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set record_dir $::env(SPARE_RECORD_DIR)
file mkdir $record_dir

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc note {text} {
    puts "SPARE: $text"
}

set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
    global fill_masters
    return [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
}

# Masters by query
# The scan flop is the design's own scan-flop cell, and the clock buffer the
# master that drives most of the tree's leaf nets.
set flop_count [dict create]
set leaf_count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm RESET_B] eq "NULL"} {
        continue
    }
    dict incr flop_count [$master getName]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict incr leaf_count [[[$iterm getInst] getMaster] getName]
        }
    }
}
proc most_common {counts} {
    set best ""
    set best_count -1
    foreach name [lsort [dict keys $counts]] {
        if {[dict get $counts $name] > $best_count} {
            set best $name
            set best_count [dict get $counts $name]
        }
    }
    return $best
}
set scan_flop [most_common $flop_count]
set leaf_buffer [most_common $leaf_count]
note "scan flop $scan_flop, clock leaf buffer $leaf_buffer"

# Group mix, widest first so that the flops find the longest runs
set mix [list \
    flop_0 $scan_flop flop_1 $scan_flop \
    clock_buffer $leaf_buffer \
    mux sg13g2_mux2_1 \
    xor sg13g2_xor2_1 \
    buffer sg13g2_buf_4 \
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 \
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 \
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 \
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1]
set tie_low_master sg13g2_tielo
set tie_high_master sg13g2_tiehi
set tie_fanout 8

# Tie values: high for the flops' reset, low for every other input
proc tie_value {master_name pin_name} {
    if {$pin_name eq "RESET_B"} {
        return 1
    }
    return 0
}

# Inputs of one group
set low_inputs 0
set high_inputs 0
foreach {role master_name} $mix {
    foreach mterm [[$db findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[tie_value $master_name [$mterm getName]]} {
            incr high_inputs
        } else {
            incr low_inputs
        }
    }
}
set tie_low_count [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}]
set tie_high_count [expr {($high_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $tie_low_count} {incr index} {
    lappend mix tie_low_$index $tie_low_master
}
for {set index 0} {$index < $tie_high_count} {incr index} {
    lappend mix tie_high_$index $tie_high_master
}
note "group: [expr {[llength $mix] / 2}] cells, $low_inputs inputs tied low by $tie_low_count cells,\
$high_inputs tied high by $tie_high_count"

# Capture strip
# The box from the core's west edge to the capture registers, over the
# capture pins and registers, where the capture inputs' wires run.
set strip_x1 $core_x0
set strip_y0 $core_y1
set strip_y1 $core_y0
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
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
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
                } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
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
set strip [list $core_x0 $strip_y0 $strip_x1 $strip_y1]
note [format "capture strip: x %.2f to %.2f um, y %.2f to %.2f um" \
    [um $core_x0] [um $strip_x1] [um $strip_y0] [um $strip_y1]]

# Rows and their sites
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Keep-outs: every non-fill instance (macros with their halos), every
# blockage and the capture strip
set keepouts {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend keepouts [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keepouts $strip

# 2.0 wiring over the rows
# The spares' pins are on Metal1 and reached through Via1 from Metal2. A site
# under a 2.0 wire or via on Metal1 is taken, since a cell there would short
# to it, and a pin needs a Metal2 track over it that no 2.0 wire holds in its
# row. The router may not move those wires, so the search has to avoid them.
set pin_margin [expr {round(0.45 * $dbu)}]
set metal1_margin [expr {round(0.25 * $dbu)}]
set row_base_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
    set row_base_y [expr {min($row_base_y, [lindex [$row getOrigin] 1])}]
}
array set metal2_used {}
array set metal3_used {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set layers [shape_layers $shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {[lsearch -exact $layers Metal1] >= 0} {
            lappend keepouts [list [expr {$x0 - $metal1_margin}] $y0 [expr {$x1 + $metal1_margin}] $y1]
        }
        if {[lsearch -exact $layers Metal3] >= 0 && [lsearch -exact $layers Metal2] < 0} {
            set first [expr {max(0, ($y0 - $row_base_y) / $row_height)}]
            set last [expr {($y1 - 1 - $row_base_y) / $row_height}]
            for {set index $first} {$index <= $last} {incr index} {
                lappend metal3_used($index) [list $x0 $x1]
            }
        }
        if {[lsearch -exact $layers Metal2] >= 0} {
            set first [expr {max(0, ($y0 - $row_base_y) / $row_height)}]
            set last [expr {($y1 - 1 - $row_base_y) / $row_height}]
            for {set index $first} {$index <= $last} {incr index} {
                lappend metal2_used($index) [list [expr {$x0 - $pin_margin}] [expr {$x1 + $pin_margin}]]
            }
        }
    }
}

# Signal pins' Metal1 spans across the row, by master
array set pin_spans {}
proc pin_spans {master} {
    global pin_spans
    set name [$master getName]
    if {[info exists pin_spans($name)]} {
        return $pin_spans($name)
    }
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set x0 {}
        set x1 {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
                    lappend x0 [$box xMin]
                    lappend x1 [$box xMax]
                }
            }
        }
        lappend spans [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
    }
    set pin_spans($name) $spans
    return $spans
}

# 2.0 wires on Metal2 and Metal3 over a cell at this place
# Tie wires over the cell run beside and across them, and each one adds
# coupling to a 2.0 net, so the search counts them against a place.
proc wires_over {index left width} {
    global metal2_used metal3_used
    set count 0
    foreach layer {metal2_used metal3_used} {
        if {![info exists ${layer}($index)]} {
            continue
        }
        foreach used [set ${layer}($index)] {
            if {[lindex $used 0] < $left + $width && [lindex $used 1] > $left} {
                incr count
            }
        }
    }
    return $count
}

# A Metal2 track over every signal pin of a cell at this place
set track_grid [[$block findTrackGrid [[$db getTech] findLayer Metal2]] getGridX]
set track_pitch [expr {[lindex $track_grid 1] - [lindex $track_grid 0]}]
if {[lindex $track_grid 0] % $track_pitch != 0} {
    error "Metal2 tracks are off the origin's grid"
}
proc pins_reachable {index left master} {
    global metal2_used track_pitch
    foreach span [pin_spans $master] {
        lassign $span x0 x1
        set x0 [expr {$left + $x0}]
        set x1 [expr {$left + $x1}]
        set reachable 0
        for {set track [expr {(($x0 + $track_pitch - 1) / $track_pitch) * $track_pitch}]} \
            {$track <= $x1 && !$reachable} {incr track $track_pitch} {
            set reachable 1
            if {[info exists metal2_used($index)]} {
                foreach used $metal2_used($index) {
                    if {[lindex $used 0] < $track && [lindex $used 1] > $track} {
                        set reachable 0
                        break
                    }
                }
            }
        }
        if {!$reachable} {
            return 0
        }
    }
    return 1
}

# Nets kept apart
# A second placement keeps every spare cell a margin away from the wires of
# the 2.0 nets that the first placement's tie wires slowed too much.
set kept_apart 0
if {[info exists ::env(SPARE_KEEP_APART)] && $::env(SPARE_KEEP_APART) ne ""} {
    set keep_margin [expr {round($::env(SPARE_KEEP_MARGIN_UM) * $dbu)}]
    foreach name [split [string trim [read [open $::env(SPARE_KEEP_APART)]]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $name to keep apart is not a routed net of the design"
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            lappend keepouts [list [expr {[$shape xMin] - $keep_margin}] [expr {[$shape yMin] - $keep_margin}] \
                [expr {[$shape xMax] + $keep_margin}] [expr {[$shape yMax] + $keep_margin}]]
        }
        incr kept_apart
    }
}
note "$kept_apart nets kept apart"

# Free site runs by row slot: intervals [x0, x1) in database units
# Rows are cut at the macros, so a slot (a row height above the lowest row)
# can hold several row segments, or none.
set row_base $row_base_y
array set row_segments {}
array set row_orient {}
foreach row $rows {
    lassign [$row getOrigin] x y
    set slot [expr {($y - $row_base) / $row_height}]
    lappend row_segments($slot) [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
    set row_orient($slot) [$row getOrient]
}
set slots [lsort -integer [array names row_segments]]
set slot_count [expr {[lindex $slots end] + 1}]
array set taken {}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {min($slot_count - 1, ($y1 - 1 - $row_base) / $row_height)}]
    for {set slot $first} {$slot <= $last} {incr slot} {
        lappend taken($slot) [list $x0 $x1]
    }
}
array set free {}
foreach slot $slots {
    set spans {}
    if {[info exists taken($slot)]} {
        set spans [lsort -integer -index 0 $taken($slot)]
    }
    set aligned {}
    foreach segment [lsort -integer -index 0 $row_segments($slot)] {
        lassign $segment origin end
        set cursor $origin
        set runs {}
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= $cursor || $x0 >= $end} {
                continue
            }
            if {$x0 > $cursor} {
                lappend runs [list $cursor $x0]
            }
            set cursor [expr {max($cursor, $x1)}]
        }
        if {$cursor < $end} {
            lappend runs [list $cursor $end]
        }
        foreach run $runs {
            lassign $run x0 x1
            set x0 [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
            set x1 [expr {$origin + (($x1 - $origin) / $site_width) * $site_width}]
            if {$x1 > $x0} {
                lappend aligned [list $x0 $x1]
            }
        }
    }
    set free($slot) $aligned
}

# Grid of target points
# The core is cut into 200 um tiles, each into four 100 um subtiles. A subtile
# where the APB register file, the sequencer or the peak unit hold half of
# the cell area gets a group of its own at its centre. The other subtiles of
# a tile share one group at the tile's centre, if at least half of the tile
# (as far as it lies in the core) is outside the macros and their halos.
# Cells of a tile that is mostly macro are left to the groups beside it.
set fine_pitch [expr {100 * $dbu}]
set coarse_pitch [expr {200 * $dbu}]
set dense_patterns {u_apb_regs.* u_core.u_sequencer.* u_core.u_peak_unit.*}
set min_cell_area [expr {1000.0 * $dbu * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc open_area {x0 y0 x1 y1} {
    global macro_boxes core_x1 core_y1
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - double($dx) * $dy}]
        }
    }
    return $area
}
array set tile_area {}
array set tile_dense {}
array set tile_sum_x {}
array set tile_sum_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile "[expr {($cx - $core_x0) / $fine_pitch}],[expr {($cy - $core_y0) / $fine_pitch}]"
    foreach key {area dense sum_x sum_y} {
        if {![info exists tile_${key}($tile)]} {
            set tile_${key}($tile) 0.0
        }
    }
    set tile_area($tile) [expr {$tile_area($tile) + $area}]
    set tile_sum_x($tile) [expr {$tile_sum_x($tile) + $area * $cx}]
    set tile_sum_y($tile) [expr {$tile_sum_y($tile) + $area * $cy}]
    foreach pattern $dense_patterns {
        if {[string match $pattern [$inst getName]]} {
            set tile_dense($tile) [expr {$tile_dense($tile) + $area}]
            break
        }
    }
}
set targets {}
array set coarse_area {}
array set coarse_open {}
array set coarse_size {}
array set dense_tile {}
array set coarse_sum_x {}
array set coarse_sum_y {}
foreach tile [lsort -dictionary [array names tile_area]] {
    lassign [split $tile ,] tx ty
    if {$tile_area($tile) >= $min_cell_area && $tile_dense($tile) >= $tile_area($tile) / 2.0} {
        set dense_tile($tile) 1
        set x0 [expr {$core_x0 + $tx * $fine_pitch}]
        set y0 [expr {$core_y0 + $ty * $fine_pitch}]
        lappend targets [list dense [expr {($x0 + min($x0 + $fine_pitch, $core_x1)) / 2}] \
            [expr {($y0 + min($y0 + $fine_pitch, $core_y1)) / 2}]]
        continue
    }
    set coarse "[expr {$tx / 2}],[expr {$ty / 2}]"
    foreach key {area open sum_x sum_y} {
        if {![info exists coarse_${key}($coarse)]} {
            set coarse_${key}($coarse) 0.0
        }
    }
    set x0 [expr {$core_x0 + $tx * $fine_pitch}]
    set y0 [expr {$core_y0 + $ty * $fine_pitch}]
    set coarse_open($coarse) [expr {$coarse_open($coarse) + \
        [open_area $x0 $y0 [expr {$x0 + $fine_pitch}] [expr {$y0 + $fine_pitch}]]}]
    set coarse_x0 [expr {$core_x0 + ($tx / 2) * $coarse_pitch}]
    set coarse_y0 [expr {$core_y0 + ($ty / 2) * $coarse_pitch}]
    set coarse_size($coarse) [expr {(min($coarse_x0 + $coarse_pitch, $core_x1) - $coarse_x0) * \
        double(min($coarse_y0 + $coarse_pitch, $core_y1) - $coarse_y0)}]
    set coarse_area($coarse) [expr {$coarse_area($coarse) + $tile_area($tile)}]
    set coarse_sum_x($coarse) [expr {$coarse_sum_x($coarse) + $tile_sum_x($tile)}]
    set coarse_sum_y($coarse) [expr {$coarse_sum_y($coarse) + $tile_sum_y($tile)}]
}
foreach coarse [lsort -dictionary [array names coarse_area]] {
    if {$coarse_area($coarse) >= $min_cell_area && $coarse_open($coarse) >= 0.5 * $coarse_size($coarse)} {
        lassign [split $coarse ,] cx cy
        set x0 [expr {$core_x0 + $cx * $coarse_pitch}]
        set y0 [expr {$core_y0 + $cy * $coarse_pitch}]
        lappend targets [list base [expr {($x0 + min($x0 + $coarse_pitch, $core_x1)) / 2}] \
            [expr {($y0 + min($y0 + $coarse_pitch, $core_y1)) / 2}]]
    }
}

# Targets in the strip
# With SPARE_COVER_OUTSIDE_STRIP=1 the grid's targets leave the strip before
# the cover step, and a cover group that falls in the strip goes to its
# nearest edge, south, north or east, so that the cover step counts the reach
# from where the groups will stand. Unset, every target moves east afterwards.
set strip_margin [expr {10 * $dbu}]
set cover_outside_strip [expr {[info exists ::env(SPARE_COVER_OUTSIDE_STRIP)] && $::env(SPARE_COVER_OUTSIDE_STRIP) eq "1"}]

proc in_strip {x y} {
    global strip_x1 strip_y0 strip_y1 strip_margin
    return [expr {$x < $strip_x1 + $strip_margin && $y >= $strip_y0 && $y <= $strip_y1}]
}

proc strip_nearest_edge {x y} {
    global strip_x1 strip_y0 strip_y1 strip_margin core_y0 core_y1
    set best [list [expr {$strip_x1 + $strip_margin}] $y]
    set best_shift [expr {$strip_x1 + $strip_margin - $x}]
    foreach edge_y [list [expr {$strip_y0 - $strip_margin}] [expr {$strip_y1 + $strip_margin}]] {
        if {$edge_y > $core_y0 && $edge_y < $core_y1 && abs($edge_y - $y) < $best_shift} {
            set best [list $x $edge_y]
            set best_shift [expr {abs($edge_y - $y)}]
        }
    }
    return $best
}

if {$cover_outside_strip} {
    set targets [lmap target $targets {
        lassign $target kind x y
        if {[in_strip $x $y]} {
            set x [expr {$strip_x1 + $strip_margin}]
        }
        list $kind $x $y
    }]
}

# Cover the rest
# Every standard cell must lie within SPARE_DISTANCE_UM of a group, and those
# in the dense tiles within SPARE_DENSE_DISTANCE_UM. Cells that the grid
# leaves farther, less a margin for the group's own spread, get one more
# group at the centroid of their neighbours that are left over too.
set cover_margin [expr {20 * $dbu}]
set reach [expr {$::env(SPARE_DISTANCE_UM) * $dbu - $cover_margin}]
set dense_reach [expr {$::env(SPARE_DENSE_DISTANCE_UM) * $dbu - $cover_margin}]
set uncovered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile "[expr {($cx - $core_x0) / $fine_pitch}],[expr {($cy - $core_y0) / $fine_pitch}]"
    set limit [expr {[info exists dense_tile($tile)] ? $dense_reach : $reach}]
    set covered 0
    foreach target $targets {
        if {hypot([lindex $target 1] - $cx, [lindex $target 2] - $cy) <= $limit} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend uncovered [list $cx $cy $limit]
    }
}
note "[llength $uncovered] cells beyond the grid's reach"
set uncovered [lsort -integer -index 1 [lsort -integer -index 0 $uncovered]]
while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] seed_x seed_y seed_limit
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $uncovered {
        if {hypot([lindex $cell 0] - $seed_x, [lindex $cell 1] - $seed_y) <= $seed_limit} {
            incr sum_x [lindex $cell 0]
            incr sum_y [lindex $cell 1]
            incr count
        }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$cover_outside_strip && [in_strip $x $y]} {
        lassign [strip_nearest_edge $x $y] x y
    }
    lappend targets [list cover $x $y]
    set left [llength $uncovered]
    set uncovered [lmap cell $uncovered {
        if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= [lindex $cell 2]} continue
        set cell
    }]
    if {[llength $uncovered] == $left} {
        note [format "cell at %.2f, %.2f um is out of reach from outside the capture strip" [um $seed_x] [um $seed_y]]
        set uncovered [lrange $uncovered 1 end]
    }
}

# Targets in the strip move to its east edge.
set moved_targets {}
foreach target $targets {
    lassign $target kind x y
    if {$x < $strip_x1 + $strip_margin && $y >= $strip_y0 && $y <= $strip_y1} {
        set x [expr {$strip_x1 + $strip_margin}]
    }
    lappend moved_targets [list $kind $x $y]
}
set targets [lsort -command {apply {{a b} {
    set dy [expr {[lindex $a 2] - [lindex $b 2]}]
    if {$dy != 0} {
        return [expr {$dy < 0 ? -1 : 1}]
    }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}}} $moved_targets]
note "[llength $targets] groups: [llength [lsearch -all -index 0 $targets dense]] at 100 um,\
[llength [lsearch -all -index 0 $targets base]] at 200 um, [llength [lsearch -all -index 0 $targets cover]] to cover the rest"

# Nearest free position for a width, within a window of rows around a point
set wire_cost [expr {round($::env(SPARE_WIRE_COST_UM) * $dbu)}]
proc nearest_site {x y master} {
    global free slot_count row_height row_base site_width wire_cost
    set width [$master getWidth]
    set centre_row [expr {max(0, min($slot_count - 1, ($y - $row_base) / $row_height))}]
    set best {}
    set best_cost -1
    # Rows outwards from the point's own, until a row is farther than the
    # best place found
    for {set offset 0} {$offset <= 64} {incr offset} {
        foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
            if {$index < 0 || $index >= $slot_count || ![info exists free($index)]} {
                continue
            }
            set dy [expr {abs($row_base + $index * $row_height + $row_height / 2 - $y)}]
            if {$best_cost >= 0 && $dy >= $best_cost} {
                continue
            }
            set run_index 0
            foreach run $free($index) {
                lassign $run x0 x1
                if {$best_cost >= 0 && ($x0 - $x > $best_cost || $x - $x1 > $best_cost)} {
                    incr run_index
                    continue
                }
                if {$x1 - $x0 >= $width} {
                    # Places in the run, nearest the point first
                    set left [expr {$x - $width / 2}]
                    set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
                    set left [expr {max($x0, min($x1 - $width, $left))}]
                    set places [list $left]
                    for {set step 1} {$step <= 40} {incr step} {
                        foreach place [list [expr {$left - $step * $site_width}] [expr {$left + $step * $site_width}]] {
                            if {$place >= $x0 && $place + $width <= $x1} {
                                lappend places $place
                            }
                        }
                    }
                    foreach place $places {
                        set cost [expr {abs($place + $width / 2 - $x) + $dy}]
                        if {$best_cost >= 0 && $cost >= $best_cost} {
                            continue
                        }
                        set cost [expr {$cost + $wire_cost * [wires_over $index $place $width]}]
                        if {$best_cost >= 0 && $cost >= $best_cost} {
                            continue
                        }
                        if {[pins_reachable $index $place $master]} {
                            set best_cost $cost
                            set best [list $index $run_index $place]
                        }
                    }
                }
                incr run_index
            }
        }
    }
    return $best
}

proc take_site {index run_index left width} {
    global free
    lassign [lindex $free($index) $run_index] x0 x1
    set pieces {}
    if {$left > $x0} {
        lappend pieces [list $x0 $left]
    }
    if {$left + $width < $x1} {
        lappend pieces [list [expr {$left + $width}] $x1]
    }
    set free($index) [lreplace $free($index) $run_index $run_index {*}$pieces]
}

# Fill by row, to clear the spares' sites
array set row_fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    lappend row_fill([expr {([$box yMin] - $row_base) / $row_height}]) $inst
}

# Place one cell at the free site nearest a point, clearing the fill there
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set removed_fill {}
set added {}
proc place_cell {group kind role master_name x y target_x target_y} {
    global db block row_base row_height row_fill row_orient removed_fill added vdd vss
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set site [nearest_site $x $y $master]
    if {$site eq ""} {
        error "no free site for $group $role near [um $x] [um $y] um"
    }
    lassign $site index run_index left
    take_site $index $run_index $left $width
    set bottom [expr {$row_base + $index * $row_height}]
    if {![info exists row_fill($index)]} {
        set row_fill($index) {}
    }
    set kept {}
    foreach fill $row_fill($index) {
        set box [$fill getBBox]
        if {[$box xMax] > $left && [$box xMin] < $left + $width} {
            lappend removed_fill [list [$fill getName] [[$fill getMaster] getName] \
                [um [$box xMin]] [um [$box yMin]]]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $fill
        }
    }
    set row_fill($index) $kept
    set name "spare_${group}_${role}"
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $row_orient($index)
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    lappend added [list $group $kind $name $master_name [um $left] [um $bottom] \
        $row_orient($index) [um $target_x] [um $target_y]]
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the groups
# The gates and flops go nearest the group's point. Their inputs are then
# taken eight at a time in order along the rows, and each batch gets its tie
# cell at its centroid, which keeps the tie nets short: every micron of tie
# wire next to a 2.0 wire adds coupling to it.
set group_index 0
foreach target $targets {
    lassign $target kind target_x target_y
    set group [format "g%02d" $group_index]
    set cells {}
    foreach {role master_name} $mix {
        if {![string match tie_* $role]} {
            lappend cells [place_cell $group $kind $role $master_name $target_x $target_y $target_x $target_y]
        }
    }

    foreach value {0 1} value_name {low high} tie_master [list $tie_low_master $tie_high_master] \
            pin {L_LO L_HI} {
        set prefix tie_$value_name
        set inputs {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && \
                    [tie_value [[$inst getMaster] getName] [$mterm getName]] == $value} {
                    lassign [pin_centre $iterm] x y
                    lappend inputs [list [expr {($y - $row_base) / $row_height}] $x $y $iterm]
                }
            }
        }
        set inputs [lsort -integer -index 1 $inputs]
        set inputs [lsort -integer -index 0 $inputs]
        set tie_index 0
        for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
            set batch [lrange $inputs $first [expr {$first + $tie_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach input $batch {
                incr sum_x [lindex $input 1]
                incr sum_y [lindex $input 2]
            }
            set role ${prefix}_$tie_index
            set tie [place_cell $group $kind $role $tie_master [expr {$sum_x / [llength $batch]}] \
                [expr {$sum_y / [llength $batch]}] $target_x $target_y]
            # The net is named apart from its tie cell, since a parasitics
            # file would read a net named like an instance as its pins.
            set net [odb::dbNet_create $block "spare_${group}_${value_name}_$tie_index"]
            [$tie findITerm $pin] connect $net
            foreach input $batch {
                [lindex $input 3] connect $net
            }
            incr tie_index
        }
    }
    incr group_index
}
note "[llength $added] cells added in [llength $targets] groups, [llength $removed_fill] fill cells removed"

# Fill the gaps again
filler_placement -prefix FILLER_SPARE_ $fill_masters
set new_fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER_SPARE_* [$inst getName]]} {
        incr new_fill
    }
}
note "$new_fill fill cells added"

# Record
set out [open $record_dir/spare_cells.tsv w]
puts $out "group\tkind\tinstance\tmaster\tx_um\ty_um\torient\ttarget_x_um\ttarget_y_um"
foreach row $added {
    puts $out [join $row "\t"]
}
close $out
set out [open $record_dir/removed_fill.tsv w]
puts $out "instance\tmaster\tx_um\ty_um"
foreach row $removed_fill {
    puts $out [join $row "\t"]
}
close $out
set out [open $record_dir/frozen_except.txt w]
foreach group [lsort -unique [lmap row $added {lindex $row 0}]] {
    puts $out "spare_${group}_*"
}
close $out
set out [open $record_dir/capture_strip.txt w]
puts $out [format "%.3f %.3f %.3f %.3f" [um $core_x0] [um $strip_y0] [um $strip_x1] [um $strip_y1]]
close $out

write_db $::env(SPARE_PLACED_DB)
write_def $::env(SPARE_PLACED_DEF)
