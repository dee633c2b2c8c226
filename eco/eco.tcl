# Release 1.1 functional ECO on the routed release 1.0 database

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(ECO_FLOW_DIR)/fastroute.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log {}
proc note {text} {
    global log
    lappend log $text
    puts "ECO: $text"
}

# Cells of the 1.0 database
# Their places and states are kept, and restored after each legalization.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "start: [dict size $start_cells] instances in [file tail $::env(ECO_START_DB)]"

remove_fillers
global_route -start_incremental

# New cells
# Flops are created as their scan twins, as the layout's scan swap does.
set added {}
foreach entry $eco_cells {
    lassign $entry name master_name
    if {[string match sg13g2_dfrbp* $master_name]} {
        set master_name [regsub {^sg13g2_d} $master_name sg13g2_sd]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}
note "[llength $added] cells created"

# Nets
# A reference is a 1.0 pin or port, whose net is taken as it stands, or a new
# cell's output, which gets a net of its own.
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            return [output_net [$block findInst $name] $pin]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "1.0 instance $name is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [output_net $inst $pin]
            }
            return $net
        }
        next {
            # The net ahead of a register's D pin, before any hold buffers
            set net [[[$block findInst $name] findITerm $pin] getNet]
            while {1} {
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                    return $net
                }
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        port {
            # An input port's logic hangs behind its input buffer.
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "port $name is not in the database"
            }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    return [[[$iterm getInst] findITerm X] getNet]
                }
            }
            return $net
        }
    }
    error "unknown reference $reference"
}

foreach entry $eco_connections {
    lassign $entry name pin reference
    [[$block findInst $name] findITerm $pin] connect [reference_net $reference]
}

# Changed registers take their new next state; what fed the old one and now
# drives nothing is removed.
set removed {}
proc sweep {net} {
    global removed
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [$driver isDoNotTouch]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        lappend ::shrunk [$input getName]
        sweep $input
    }
}

# An output port takes its new driver at the input of its output buffer.
proc port_buffer_input {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set input NULL
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set net [$input getNet]
    }
    if {$input eq "NULL"} {
        error "output port $name has no buffer"
    }
    return $input
}

set shrunk {}
foreach entry $eco_rewires {
    lassign $entry name pin reference
    if {$name eq "port"} {
        set iterm [port_buffer_input $pin]
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    lappend shrunk [$old getName]
    sweep $old
}
set port_rewires [llength [lsearch -all -index 0 $eco_rewires port]]
note "[expr {[llength $eco_rewires] - $port_rewires}] register inputs and $port_rewires output ports rewired,\
    [llength $removed] cells removed as dead"

# Places
# Each new cell starts at the centre of the 1.0 cells it connects to, over
# nets of a few pins, and a cell that sees only new cells at theirs.
proc neighbours {inst {limit 12}} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $limit} {
            continue
        }
        foreach other $pins {
            if {[$other getInst] ne $inst} {
                lappend result [$other getInst]
            }
        }
    }
    return $result
}

set placed {}
foreach pass {1 2 3 4 5 6 7 8} {
    set limit [expr {$pass < 7 ? 12 : 100000}]
    foreach inst $added {
        if {[dict exists $placed $inst]} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [neighbours $inst $limit] {
            if {[dict exists $start_cells [$other getName]] || [dict exists $placed $other]} {
                lassign [$other getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $added {
    if {![dict exists $placed $inst]} {
        error "new cell [$inst getName] ([[$inst getMaster] getName]) has no placed neighbour"
    }
}

# Branches of buffer trees
# A new pin on a net that a buffer tree spreads (clock, reset, scan enable or a
# repaired high-fanout net) moves to the branch with a load nearest to it that
# has room under the fanout limit of 8.
set max_fanout 8
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend nets $out
            }
        }
    }
    return $nets
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A clock pin goes only to a leaf that clocks registers, never to the SRAMs'
# early branches.
proc register_leaf {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
            return 0
        }
        if {[string match sg13g2_sdf* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    return [expr {$registers > 0}]
}

# Clock leaves
# A new flop is clocked from the nearest leaf of its tree. A full leaf gets a
# twin buffer beside the flop, on the same parent net, so that the flop sees
# the leaf's own latency.
set clock_buffers 0
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set leaves {}
    foreach net [tree_nets [$clock_pin getNet]] {
        if {![register_leaf $net]} {
            continue
        }
        set nearest -1
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $inst} {
                continue
            }
            lassign [[$load getInst] getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend leaves [list $nearest $net]
    }
    $clock_pin disconnect
    set done 0
    foreach entry [lsort -integer -index 0 $leaves] {
        set leaf [lindex $entry 1]
        if {[input_count $leaf] < $max_fanout} {
            $clock_pin connect $leaf
            note "clock: [$inst getName] on leaf [$leaf getName]"
            set done 1
            break
        }
        set leaf_driver NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [$iterm getInst]
            }
        }
        set parent [[$leaf_driver findITerm A] getNet]
        if {[input_count $parent] >= $max_fanout} {
            continue
        }
        set name eco_clock_leaf_$clock_buffers
        set twin [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        [$twin findITerm A] connect $parent
        set twin_net [odb::dbNet_create $block ${name}_clock]
        $twin_net setSigType CLOCK
        [$twin findITerm X] connect $twin_net
        $clock_pin connect $twin_net
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        lappend added $twin
        incr clock_buffers
        note "clock: [$inst getName] on $name, a twin of [$leaf_driver getName]"
        set done 1
        break
    }
    if {!$done} {
        error "no clock leaf or parent with room for [$inst getName]"
    }
}
note "$clock_buffers clock leaf buffers added"

set moved_pins 0
foreach inst $added {
    if {[string match eco_clock_leaf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set nets [tree_nets $net]
        if {[llength $nets] == 1 && [input_count $net] <= $max_fanout} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set clock [expr {$pin eq "CLK"}]
        set best NULL
        set best_distance 0
        foreach candidate $nets {
            if {[input_count $candidate] >= $max_fanout + ($candidate eq $net)} {
                continue
            }
            if {[llength [$candidate getBTerms]] || ($clock && ![register_leaf $candidate])} {
                continue
            }
            foreach load [$candidate getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} {
                    continue
                }
                if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                    continue
                }
                lassign [[$load getInst] getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best ne "NULL" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_pins
        }
    }
}
note "$moved_pins new pins moved to a nearer branch of their net's buffer tree"

# Scan
# Each new flop goes into the shortest chain, after its nearest clk_core flop
# whose output feeds exactly one more clk_core flop's scan input.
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
            break
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    return ""
}

# Scan chain, traced from its scan input through buffers, inverters and hold
# delay cells: its flops in order and the number of lockup latches
proc scan_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set latches 0
    set seen {}
    while {1} {
        set next {}
        set nets [list $net]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
                    lappend next $iterm
                } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
                    set out [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
                    if {[$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        if {[llength $next] > 1} {
            error "scan chain $chain branches after [[lindex $flops end] getName]"
        }
        if {[llength $next] == 0 || [dict exists $seen [[lindex $next 0] getInst]]} {
            break
        }
        set inst [[lindex $next 0] getInst]
        dict set seen $inst 1
        if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            incr latches
        } else {
            lappend flops $inst
        }
        set net [[$inst findITerm Q] getNet]
    }
    return [list $flops $latches]
}

# Chains, so that each new flop joins the shortest
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 4} {incr chain} {
    set flops [lindex [scan_chain $chain] 0]
    foreach flop $flops {
        dict set chain_of $flop $chain
    }
    dict set chain_length $chain [llength $flops]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_nets [tree_nets $scan_enable]
set stitched {}
foreach inst $added {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y

    # Scan enable from the nearest leaf of its tree
    set best NULL
    set best_distance 0
    foreach net $scan_enable_nets {
        if {[input_count $net] >= $max_fanout} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "SCE"} {
                continue
            }
            lassign [[$load getInst] getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "no scan enable branch for [$inst getName]"
    }
    [$inst findITerm SCE] connect $best

    # Chain position, in the shortest chain
    set shortest 0
    dict for {chain length} $chain_length {
        if {$length < [dict get $chain_length $shortest]} {
            set shortest $chain
        }
    }
    set domain [clock_port [$inst findITerm CLK]]
    set choice {}
    set choice_distance 0
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match sg13g2_sdf* [[$other getMaster] getName]]} {
            continue
        }
        if {[string match *sync* [$other getName]] || [lsearch -exact $added $other] >= 0} {
            continue
        }
        if {![dict exists $chain_of $other] || [dict get $chain_of $other] != $shortest} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {[llength $choice] && $distance >= $choice_distance} {
            continue
        }
        set next {}
        foreach load [[[$other findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] != 1} {
            continue
        }
        set follower [lindex $next 0]
        if {[string match *sync* [$follower getName]] || [lsearch -exact $added $follower] >= 0} {
            continue
        }
        if {[clock_port [$other findITerm CLK]] ne $domain || [clock_port [$follower findITerm CLK]] ne $domain} {
            continue
        }
        set choice [list $other $follower]
        set choice_distance $distance
    }
    if {![llength $choice]} {
        error "no chain position for [$inst getName]"
    }
    lassign $choice previous follower
    [$follower findITerm SCD] disconnect
    [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
    [$follower findITerm SCD] connect [output_net $inst Q]
    dict set chain_of $inst $shortest
    dict incr chain_length $shortest
    lappend stitched [list [$inst getName] [$previous getName] [$follower getName]]
    note "scan: [$inst getName] in chain $shortest between [$previous getName] and [$follower getName]"
}

# Legal places
# Only new cells may move: every 1.0 cell stays locked from here to the end,
# through placement, repair and the antenna diodes' legalization.
proc lock_start_cells {status} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        if {$status eq "restore"} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        } elseif {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

lock_start_cells lock
detailed_placement

# Repair of the new logic
# Every 1.0 cell and every net with no new pin is left alone, so repair only
# sizes and buffers the new cells and their nets.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [$iterm getNet] 1
        }
    }
}
foreach entry $eco_rewires {
    lassign $entry name pin
    if {$name eq "port"} {
        dict set touched [[port_buffer_input $pin] getNet] 1
    } else {
        dict set touched [[[$block findInst $name] findITerm $pin] getNet] 1
    }
}
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend frozen_cells [$inst getName]
    }
}
set_dont_touch [get_cells $frozen_cells]
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched $net] && [$net getSigType] eq "SIGNAL"} {
        lappend frozen_nets [$net getName]
    }
}
set_dont_touch [get_nets $frozen_nets]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
note "[llength $new_cells] cells added before routing, [llength $removed] removed"

# Routes
# Every net with a new or moved pin loses its wires and is routed again.
set rerouted {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set rerouted $net 1
        }
    }
}
foreach entry $eco_rewires {
    lassign $entry name pin
    if {$name eq "port"} {
        dict set rerouted [[port_buffer_input $pin] getNet] 1
    } else {
        dict set rerouted [[[$block findInst $name] findITerm $pin] getNet] 1
    }
}
foreach name [lsort -unique $shrunk] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $net 1
    }
}
foreach entry $stitched {
    lassign $entry name previous follower
    dict set rerouted [[[$block findInst $follower] findITerm SCD] getNet] 1
}
foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "[dict size $rerouted] nets to route"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
lock_start_cells restore

# Cells added and removed
# Cells that repair and the antenna step added are renamed with the prefix of
# the patch's cells, so that every new cell but the flops is found as eco_*.
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [[$inst getMaster] isFiller]} {
        continue
    }
    if {![string match eco_* $name] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst rename eco_$name
    }
    lappend new_cells $inst
}
note "[llength $new_cells] cells added in all, [llength $removed] removed"

# Scan chains as they now stand
set report {}
for {set chain 0} {$chain < 4} {incr chain} {
    lassign [scan_chain $chain] flops latches
    lappend report [format "chain %d: %d flops, %d lockup latches, ends on %s" \
        $chain [llength $flops] $latches [[lindex $flops end] getName]]
}
set file [open $::env(ECO_OUT_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
note "scan chains: [join $report {; }]"

# Record
set file [open $::env(ECO_OUT_DIR)/eco_cells.txt w]
puts $file [join $log \n]
puts $file "added:"
foreach inst $new_cells {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "removed:"
foreach entry $removed {
    puts $file "  [join $entry]"
}
puts $file "rerouted nets: [dict size $rerouted]"
close $file

# The frozen check's exceptions: new cells on the clock tree (flops and leaf
# buffers) and removed cells, by name
set file [open $::env(ECO_OUT_DIR)/frozen_except.txt w]
foreach inst $new_cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match eco_clock_leaf_* [$inst getName]]} {
        puts $file [$inst getName]
    }
}
foreach entry [lsort -index 0 $removed] {
    puts $file [lindex $entry 0]
}
close $file

write_db $::env(ECO_OUT_DB)
