# Four scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# Clock domain of a flop
# The clock pin is followed back through buffers and clock gates to its port.
# An inverter on the way, or any other driver, stops the script, because a
# chain must never mix clock edges without a lockup latch of the right kind.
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
    error "clock of [[$iterm getInst] getName] does not come from a port through buffers and clock gates"
}

# Flops, with each synchronizer's first stage tied to its second
# The second stage follows the first in its chain, so no chain ends on a first
# stage and the first stage still feeds one flop only.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# The second stage is found by its D pin, since a second stage that drives a
# module output carries the name of the parent's net.
set followers {}
foreach inst $flops {
    if {![string match *stage1_q* [$inst getName]]} {
        continue
    }
    set second {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
            lappend second [$iterm getInst]
        }
    }
    if {[llength $second] != 1} {
        error "synchronizer stage [$inst getName] drives [llength $second] flops, not one second stage"
    }
    dict set followers $inst [lindex $second 0]
}

# Units in serpentine order within each domain
# Bands 40 um high are walked from south to north, west to east and back, so
# that neighbours in a chain sit close together.
set band [expr {40 * $dbu}]
set units {}
set followed [dict values $followers]
foreach inst $flops {
    if {$inst in $followed} {
        continue
    }
    set members [list $inst]
    if {[dict exists $followers $inst]} {
        lappend members [dict get $followers $inst]
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend units [list [clock_port [$inst findITerm CLK]] $row $key $members]
}
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]
# pclk flops come first, so that every chain ends in clk_core, whose clock the
# scan_out budgets use; a chain ending on a pclk flop is a crossing into them.
set units [lsort -index 0 -decreasing $units]

# Cut into balanced chains
# A unit goes to the chain in whose share of all flops it starts, so chains
# differ by one flop, or two where a synchronizer pair sits on a boundary.
set total [llength $flops]
set chains [lrepeat $chain_count {}]
set position 0
foreach unit $units {
    lassign $unit domain row key members
    set index [expr {$position * $chain_count / $total}]
    foreach inst $members {
        lset chains $index [linsert [lindex $chains $index] end [list $domain $inst]]
    }
    incr position [llength $members]
}

# Chain tails
# A flop without a reset holds X after reset in the functional mode, and so
# would scan_out. Each chain therefore ends on the reset flop of its last domain
# that stands nearest its end, moved there from its place. Synchronizer stages
# stay with their partners.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            return 0
        }
    }
    return 1
}
set synchronizers [concat [dict keys $followers] [dict values $followers]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set entries [lindex $chains $chain]
    set last_domain [lindex $entries end 0]
    set tail -1
    for {set index [expr {[llength $entries] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $entries $index] domain inst
        if {$domain ne $last_domain} {
            break
        }
        if {$inst ni $synchronizers && [has_reset $inst]} {
            set tail $index
            break
        }
    }
    if {$tail < 0} {
        error "chain $chain has no reset flop in its last domain $last_domain to end on"
    }
    set entry [lindex $entries $tail]
    lset chains $chain [linsert [lreplace $entries $tail $tail] end $entry]
}

# Stitching
# A lockup latch (transparent while the launching clock is low) joins two
# domains, so that the capturing flop sees the data a half period later.
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain ""
    set flop_count 0
    set latch_count 0
    set last NULL
    foreach entry [lindex $chains $chain] {
        lassign $entry flop_domain flop
        if {$domain ne "" && $flop_domain ne $domain} {
            set name "scan_lockup_${chain}_$latch_count"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [output_net $block [$latch findITerm Q]]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$last getLocation]
                $cell setPlacementStatus PLACED
            }
            incr latch_count
        }
        set domain $flop_domain
        [$flop findITerm SCD] connect $net
        set net [output_net $block [$flop findITerm Q]]
        set last $flop
        incr flop_count
    }

    # The port takes the last flop's output through a buffer of its own in place
    # of its tie cell, since that flop may also drive a functional port. The
    # buffer is kept from the placer's buffer removal, which would join the two
    # ports' nets.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [$db findMaster sg13g2_tielo]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $old
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    lappend report [format "chain %d: %d flops, %d lockup latches, ends on %s" \
        $chain $flop_count $latch_count [$last getName]]
}

# The latches, buffers and tie cells came after the grid.
global_connect

puts [join $report \n]
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
