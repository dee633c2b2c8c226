# SRAM clock branches, port budgets on the built tree, and timing repair

source [file dirname [info script]]/clock_report.tcl

# Constraints on the tree
# The port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap points
# Nets of the clk_core tree ahead of every clock gate, with the clock upright,
# and the late arrival where each begins.
set taps {}
set level [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $level]} {
    set next {}
    foreach entry $level {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {[get_property $cell is_buffer]} {
                set flip $inverted
            } elseif {[get_property $cell is_inverter]} {
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] $flip]
                    if {!$flip} {
                        set driver [get_pins [$inst getName]/[[$output getMTerm] getName]]
                        lappend taps [list [$output getNet] [late_arrival $driver] $inst]
                    }
                }
            }
        }
    }
    set level $next
}
puts "SRAM clock: [llength $taps] upright nets ahead of the clock gates"

# Branches
# Each macro gets a buffer at its tap and another beside its clock pin. The tap
# is the net whose arrival, with the branch's own delay, comes nearest the
# registers' mean less the advance, among those with room under the fanout
# limit. The branch delay is measured on the first tap, and the choice is made
# again until it settles.
set advance $::env(SRAM_CLOCK_ADVANCE)
set max_fanout 8
set tap_cell [[ord::get_db] findMaster sg13g2_buf_8]
set pin_cell [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers [interface_registers [get_cells [$inst getName]]]
    set target [expr {[mean [lmap cell $registers {late_arrival [clock_pin $cell]}]] - $advance}]

    # The pin buffer stands just outside the halo, in front of the clock pin.
    set clock_iterm [$inst findITerm A_CLK]
    set pin_box [$clock_iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set offset [expr {25 * $dbu}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set pin_y [expr {[$macro_box yMin] - $offset}]
    } else {
        set pin_y [expr {[$macro_box yMax] + $offset}]
    }

    set name [regsub {\.u_macro$} [$inst getName] {}]
    set tap_buffer [odb::dbInst_create $block $tap_cell "${name}_clock_tap"]
    set pin_buffer [odb::dbInst_create $block $pin_cell "${name}_clock_pin"]
    set branch_net [odb::dbNet_create $block "${name}_clock_branch"]
    set macro_net [odb::dbNet_create $block "${name}_clock"]
    $branch_net setSigType CLOCK
    $macro_net setSigType CLOCK
    [$tap_buffer findITerm X] connect $branch_net
    [$pin_buffer findITerm A] connect $branch_net
    [$pin_buffer findITerm X] connect $macro_net
    $clock_iterm disconnect
    $clock_iterm connect $macro_net
    $pin_buffer setLocation $pin_x $pin_y
    $pin_buffer setPlacementStatus PLACED
    $tap_buffer setPlacementStatus PLACED

    set branch_delay 0.3
    set chosen ""
    for {set round 0} {$round < 4} {incr round} {
        set best ""
        set best_cost 0
        foreach tap $taps {
            lassign $tap net arrival driver
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $tap_buffer} {
                    incr loads
                }
            }
            if {$loads >= $max_fanout} {
                continue
            }
            lassign [$driver getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            # A millimetre of wire weighs as much as 0.1 ns off the target.
            set cost [expr {abs($arrival + $branch_delay - $target) + 1e-4 * $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best eq $chosen} {
            break
        }
        set chosen $best
        lassign $chosen net arrival driver
        set tap_input [$tap_buffer findITerm A]
        if {[$tap_input getNet] ne "NULL"} {
            $tap_input disconnect
        }
        $tap_input connect $net
        $tap_buffer setLocation {*}[$driver getLocation]
        estimate_parasitics -placement
        set branch_delay [expr {[late_arrival [get_pins [$inst getName]/A_CLK]] - $arrival}]
    }
    puts "SRAM clock: [$inst getName] hangs on [[lindex $chosen 0] getName]"

    # Repair must keep the branch, since nothing else knows its purpose.
    set_dont_touch [get_cells [list [$tap_buffer getName] [$pin_buffer getName]]]
}
odb::dbNet_destroy [$block findNet sram_clock]

# Late capture and SRAM read clocks, in the 153.6 MHz grade
if {[info exists ::env(CAPTURE_CLOCK_DELAY)] || [info exists ::env(READ_CLOCK_DELAY)]} {
    source [file dirname [info script]]/late_clocks.tcl
}

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
