# Macro rows, halos, channel blockages and pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Memories by role
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    error "expected six SRAM macros, found [llength $macros]"
}
proc macro_named {macros pattern} {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances: $found"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}
set full_receive [macro_named $macros *full*receive*]
set coarse_list [macro_named $macros *coarse*list*]
set decimated_basis [macro_named $macros *decim*basis*]
set decimated_receive [macro_named $macros *decim*receive*]
set full_basis [macro_named $macros *full*basis*]
set residual [macro_named $macros *residual*]

# Rows and columns
# Every macro has its pins on one long edge in Metal2, so rows are R0 (pins
# south) or MX (pins north). The west column stays free for the capture front.
set halo [expr {20 * $dbu}]
set west_column [expr {170 * $dbu}]
set wide [[$full_basis getMaster] getWidth]
set tall [[$full_basis getMaster] getHeight]

# The gap carries about 250 vertical tracks between the channels. The global
# router filled narrower gaps to their derated capacity and overflowed at their
# ends.
set column_gap [expr {110 * $dbu}]
set left_x [expr {[$core xMin] + $west_column}]
set right_x [expr {$left_x + $wide + $column_gap}]

# The upper channel is sized for what belongs north of the middle row (the APB
# register file, the result registers, the sequencer and the north macros'
# wrappers), and the lower channel gets the rest of the height. At a fixed
# 410 um the lower channel's units spilled north and crossed back through the
# gap.
set upper_channel [expr {180 * $dbu}]
set south_y [$core yMin]
set middle_y [expr {[$core yMax] - $tall - $halo - $upper_channel - $halo - $tall}]

set rows [list \
    north $full_receive $coarse_list R0 \
    middle $decimated_basis $decimated_receive R0 \
    south $full_basis $residual MX]

foreach {row left right orient} $rows {
    foreach inst [list $left $right] x [list $left_x $right_x] {
        switch $row {
            north { set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}] }
            middle { set y $middle_y }
            south { set y $south_y }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# Room left over
set east_edge [expr {[[$residual getBBox] xMax] + $halo}]
if {$east_edge > [$core xMax]} {
    error "macro rows end at [expr {$east_edge / $dbu}] um, beyond the core"
}
set lower_channel [expr {$middle_y - $south_y - $tall - 2 * $halo}]
if {$lower_channel < 500 * $dbu} {
    error "lower channel is only [expr {$lower_channel / $dbu}] um high"
}
puts [format "Channels: lower %.1f um, upper %.1f um, east column %.1f um" \
    [expr {$lower_channel / double($dbu)}] [expr {$upper_channel / double($dbu)}] \
    [expr {([$core xMax] - $east_edge) / double($dbu)}]]

# Gap mouths
# The gaps between the two macros of a row carry vertical routes and the south
# pins. Soft blockages keep the placer from packing logic into them and into
# their mouths, where global routing otherwise overflows.
set mouth [expr {2 * $halo}]
foreach {row left right orient} $rows {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set bottom [expr {max([$core yMin], min([$left_box yMin], [$right_box yMin]) - $mouth)}]
    set top [expr {min([$core yMax], max([$left_box yMax], [$right_box yMax]) + $mouth)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$left_box xMax] - $halo}] $bottom [expr {[$right_box xMin] + $halo}] $top]
    $blockage setSoft
}

# Pins
# Capture bus west beside the capture front, APB north over the east column
# where the APB registers sit, the clock through the south row's gap with the
# resets, interrupt and test pins beside it, and pclk south-east.
set die_right [expr {[$die xMax] / double($dbu)}]
set gap_left [expr {[[$full_basis getBBox] xMax] / double($dbu)}]
set gap_right [expr {[[$residual getBBox] xMin] / double($dbu)}]
set north_start [expr {([[$coarse_list getBBox] xMax] + $halo) / double($dbu)}]
set east_start [expr {$east_edge / double($dbu)}]

set_io_pin_constraint -region left:* -pin_names [get_ports {cap_*}]
set_io_pin_constraint -region top:$north_start-$die_right -pin_names [get_ports {apb_* presetn}]
set_io_pin_constraint -region bottom:[expr {$gap_left + 5}]-[expr {$gap_right - 5}] \
    -pin_names [get_ports {rst_core_n irq_done test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:$east_start-$die_right -pin_names [get_ports pclk]
place_pin -pin_name clk_core -layer Metal2 -force_to_die_boundary \
    -location [list [expr {($gap_left + $gap_right) / 2}] 0]
