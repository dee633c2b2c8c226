# Read-back of the abstract, the netlist and the constraints of the hand-off views

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# A command that reports a warning or an error fails the check.
proc quietly {what command} {
    utl::redirectStringBegin
    set status [catch {uplevel 1 $command} error]
    set messages [utl::redirectStringEnd]
    if {$status} {
        fail "$what: $error"
    }
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line]} {
            fail "$what: $line"
        }
    }
    return [expr {!$status}]
}

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
set db [ord::get_db]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Die of the routed stage
set dbu [[$db getTech] getDbUnitsPerMicron]
set die {}
set def [open $::env(VIEWS_DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        break
    }
}
close $def
if {![llength $die]} {
    fail "no DIEAREA in $::env(VIEWS_DEF)"
}

# Abstract
quietly "abstract" {read_lef $::env(ABSTRACT_LEF)}
set master [$db findMaster pimd]
if {$master eq "NULL"} {
    fail "abstract: no macro pimd"
    set master ""
}
if {$master ne ""} {
    set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    puts [format "abstract: %.2f x %.2f um, %d pins" {*}$size [llength [$master getMTerms]]]
    if {[llength $die] && ([lindex $size 0] != [lindex $die 0] || [lindex $size 1] != [lindex $die 1])} {
        fail "abstract: size $size, die $die"
    }

    set supplies {}
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set pin_layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $name
            if {$pin_layers ne "TopMetal1"} {
                fail "abstract: supply pin $name on $pin_layers"
            }
            continue
        }
        incr signal_pins
        if {![llength $pin_layers]} {
            fail "abstract: pin $name has no shape"
        } else {
            foreach layer $pin_layers {
                if {$layer ni $layers} {
                    fail "abstract: pin $name on $layer"
                }
            }
        }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        fail "abstract: supply pins [lsort $supplies], VDD and VSS expected"
    }

    set blocked {}
    foreach box [$master getObstructions] {
        lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    if {$blocked ne [lsort $layers]} {
        fail "abstract: obstructions on $blocked, $layers expected"
    }
    puts "abstract: supply pins [lsort $supplies] on TopMetal1, obstructions on $blocked"
}

# Netlist
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[quietly "netlist" {read_verilog $::env(VIEWS_NETLIST)}] && [quietly "netlist" {link_design pimd}]} {
    set block [ord::get_db_block]
    set ports 0
    foreach bterm [$block getBTerms] {
        incr ports
        if {$master eq ""} {
            continue
        }
        set mterm [$master findMTerm [$bterm getName]]
        if {$mterm eq "NULL"} {
            fail "netlist port [$bterm getName] has no pin in the abstract"
        } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
            fail "netlist port [$bterm getName] is [$bterm getIoType], [$mterm getIoType] in the abstract"
        }
    }

    set cells 0
    set scan 0
    set physical 0
    set masters {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        incr cells
        dict incr masters $cell
        if {[string match sg13g2_sdf* $cell]} {
            incr scan
        }
        if {[string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]
                || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            incr physical
        }
    }
    puts "netlist: $ports ports, $cells cells, $scan scan flops, $physical fill, decap or tap cells"
    if {$master ne "" && $ports != $signal_pins} {
        fail "netlist: $ports ports, $signal_pins signal pins in the abstract"
    }
    if {$scan == 0} {
        fail "netlist: no scan flop"
    }
    if {$physical} {
        fail "netlist: $physical fill, decap or tap cells"
    }
    foreach cell [dict keys $masters] {
        if {![llength [get_lib_cells -quiet */$cell]]} {
            fail "netlist: $cell has no Liberty cell"
        }
    }

    # Constraints
    foreach {name sdc} $::env(VIEWS_SDCS) {
        if {![quietly "$name constraints" {read_sdc $sdc}]} {
            continue
        }
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$clocks ne {clk_core pclk}} {
            fail "$name constraints: clocks $clocks"
        }
        foreach clock [all_clocks] {
            if {![get_property $clock is_propagated]} {
                fail "$name constraints: [get_name $clock] is ideal"
            }
        }
        set file [open $sdc]
        set drivers [regexp -all -line {^set_driving_cell} [read $file]]
        close $file
        puts "$name constraints: clocks $clocks, $drivers port drivers"
        if {($name eq "model") != ($drivers == 0)} {
            fail "$name constraints: $drivers port drivers"
        }
    }
}

if {[llength $failures]} {
    puts "views check FAILED: [llength $failures] faults"
    exit 1
}
puts "views check passed"
