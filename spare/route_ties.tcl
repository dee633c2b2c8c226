# Routing of the spare groups' tie nets, with every 2.0 net held

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_PLACED_DEF)
set block [ord::get_db_block]

# Hold every routed net as special wiring
# The router also moves the wires of nets next to the ones it routes, clock
# trunks included, whatever their wire type. Here every routed net becomes
# special wiring with exactly its shapes, so that only the tie nets, which
# have no wiring, are routed.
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
puts "SPARE: $held nets held as special wiring, [llength $open_nets] nets to route"
foreach name $open_nets {
    if {![string match spare_* $name]} {
        error "net $name has no wiring and is not a spare tie net"
    }
}

# Route the tie nets
# A tie net couples to the 2.0 wires beside it and slows them, so it keeps
# three times the usual spacing from them.
create_ndr -name spare_tie -spacing *3
foreach name $open_nets {
    assign_ndr -ndr spare_tie -net $name
}
source $::env(SPARE_FLOW_DIR)/fastroute.tcl
lassign [split $::env(SPARE_TIE_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(SPARE_TIE_LAYERS)
global_route -verbose
set drc_report $::env(SPARE_ROUTE_DIR)/tie_route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 0
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "the tie nets' routing leaves violations, see $drc_report"
}

# Only the tie nets' wiring leaves this session. The held wiring is dropped
# before the DEF is written, since some of its patches are too small for DEF's
# special wiring.
foreach net [$block getNets] {
    if {[$net isSpecial] && [llength [$net getSWires]] == 1 && [$net getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy [lindex [$net getSWires] 0]
        $net clearSpecial
    }
}
write_def $::env(SPARE_TIES_DEF)
