# Routing of the nets that the change touched, with every other 2.1 net held

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_CHANGED_DEF)
set block [ord::get_db_block]

set touched [dict create]
set file [open $::env(METAL_TOUCHED)]
while {[gets $file name] >= 0} {
    dict set touched $name 1
}
close $file

# Hold every routed net as special wiring, with exactly its shapes, so that
# the router moves none of them.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set tech_via [$shape getTechVia]
            if {$tech_via ne "NULL"} {
                odb::dbSBox_create $swire $tech_via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
puts "METAL: $held nets held as special wiring, [llength $open_nets] nets to route"
foreach name $open_nets {
    if {![dict exists $touched $name]} {
        error "net $name has no wiring and is not touched by the change"
    }
}

# Route the touched nets
# A long new wire slows the 2.1 wires that run beside it, even at three times
# the usual spacing, so the routed nets keep METAL_NDR_SPACING of it. The
# clock net keeps its own rule.
create_ndr -name metal_change -spacing $::env(METAL_NDR_SPACING)
foreach name $open_nets {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK"} {
        assign_ndr -ndr metal_change -net $name
    }
}
source $::env(METAL_FLOW_DIR)/fastroute.tcl
lassign [split $::env(METAL_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
set drc_report $::env(METAL_ROUTE_DIR)/route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 0
if {![file exists $drc_report]} {
    error "the router wrote no violation report"
}
if {[file size $drc_report] > 0} {
    # Violations on trimmed nets alone send those nets back to be routed whole.
    set offenders [dict create]
    set others 0
    set report [open $drc_report]
    while {[gets $report line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set trimmed_only 1
            foreach source $sources {
                if {![regexp {^net:(.*)} $source -> name] || [dict exists $touched $name]} {
                    set trimmed_only 0
                }
            }
            if {$trimmed_only} {
                foreach source $sources {
                    regexp {^net:(.*)} $source -> name
                    dict set offenders $name 1
                }
            } else {
                incr others
            }
        }
    }
    close $report
    if {$others == 0 && [dict size $offenders] > 0} {
        set file [open $::env(METAL_REROUTE) a]
        foreach name [dict keys $offenders] {
            puts $file $name
        }
        close $file
        puts "METAL: trimmed nets to route whole: [dict keys $offenders]"
        exit 3
    }
    error "the change's routing leaves violations, see $drc_report"
}

# Only the touched nets' wiring leaves this session.
foreach net [$block getNets] {
    if {[$net isSpecial] && [llength [$net getSWires]] == 1 && [$net getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy [lindex [$net getSWires] 0]
        $net clearSpecial
    }
}
write_def $::env(METAL_ROUTED_DEF)
