# Closure ECO of the 153.6 MHz grade on its routed database
#
# The capture inputs' surplus delay cells (CLOSURE_TRIM) are removed. Setup
# endpoints under CLOSURE_SETUP_MARGIN at the slow corner and hold
# endpoints under CLOSURE_HOLD_MARGIN at the fast one, timed on the routed
# layout's own extraction at each RC corner, are repaired. Cells that are not
# new or resized stay where they are, and only the nets with a new or changed
# pin are routed again.

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CLOSURE_START_DB)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(CLOSURE_FLOW_DIR)/fastroute.tcl
read_spef -corner slow $::env(CLOSURE_SLOW_SPEF)
read_spef -corner fast $::env(CLOSURE_FAST_SPEF)

set block [ord::get_db_block]
set log {}
proc note {text} {
    global log
    lappend log $text
    puts "CLOSURE: $text"
}

proc endpoints_under {delay margin} {
    return [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
}

proc path_rows {paths} {
    set rows {}
    foreach path $paths {
        lappend rows [format "  %8.3f  %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $rows
}

set setup_margin $::env(CLOSURE_SETUP_MARGIN)
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set setup_before [endpoints_under max $setup_margin]
set hold_before [endpoints_under min $hold_margin]
note [format "start: setup WNS %.3f ns, %d endpoints under %.3f ns; hold WNS %.3f ns, %d under %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $setup_before] $setup_margin \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $hold_before] $hold_margin]

# Cells as routed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Delay cells on the capture inputs that hold does not need, as timed at the
# fast corner alone (grade_153/capture_hold.tcl): "remove NAME" or "replace
# NAME CELL"
set removals {}
set replacements {}
set file [open $::env(CLOSURE_TRIM)]
foreach line [split [read $file] \n] {
    switch [lindex $line 0] {
        remove { lappend removals [lindex $line 1] }
        replace { lappend replacements [lrange $line 1 2] }
        "" {}
        default { error "capture trim list: unknown line '$line'" }
    }
}
close $file
set trims [concat $removals [lmap entry $replacements {lindex $entry 0}]]
set trim_nets {}
foreach name $trims {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "delay cell $name is not in the database"
    }
    lappend trim_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
}

if {[llength $trims] || [llength $setup_before] || [llength $hold_before]} {
    remove_fillers
    global_route -start_incremental

    # The trimmed nets keep their one driver and register, and repair leaves
    # them and the smaller cells alone.
    if {[llength $removals]} {
        remove_buffers {*}$removals
    }
    foreach entry $replacements {
        lassign $entry name master
        replace_cell [get_cells $name] $master
        set_dont_touch [get_cells $name]
    }
    set kept_nets {}
    foreach name $trim_nets {
        if {[$block findNet $name] ne "NULL"} {
            lappend kept_nets $name
        }
    }
    if {[llength $kept_nets]} {
        set_dont_touch [get_nets $kept_nets]
    }
    set_dont_touch [get_nets -of_objects [get_ports cap_*]]
    note "capture delay cells: [llength $removals] removed, [llength $replacements] made smaller"

    # Repair, with the routed cells locked in place
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {[llength $setup_before]} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[llength $hold_before]} {
        repair_timing -hold -hold_margin $hold_margin
    }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend moved $inst
        } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
            $inst setPlacementStatus PLACED
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
        }
    }
    note "[llength $moved] cells new or resized"

    # Routes of every net on a new or resized cell, and of the trimmed nets
    set rerouted [dict create]
    foreach name $kept_nets {
        dict set rerouted [$block findNet $name] 1
    }
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
                dict set rerouted $net 1
            }
        }
    }
    foreach net [dict keys $rerouted] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "[dict size $rerouted] nets to route"
    global_route -end_incremental
    detailed_route -output_drc $::env(CLOSURE_OUT_DIR)/closure_route_drc.rpt -or_seed 1 -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::env(CLOSURE_OUT_DIR)/closure_route_drc.rpt -or_seed 1 -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    # Slack on placement-free estimates of the new wires is not sign-off's, so
    # the stage only reports what repair saw; make grade-closure-report times the
    # result on a fresh extraction.
    set setup_after [endpoints_under max $setup_margin]
    set hold_after [endpoints_under min $hold_margin]
    note "after repair (routed parasitics of the start, new nets estimated): [llength $setup_after] setup and [llength $hold_after] hold endpoints under the margins"
} else {
    note "nothing under the margins: the routed database is kept as it is"
}

set file [open $::env(CLOSURE_OUT_DIR)/closure.txt w]
puts $file [join $log \n]
puts $file "setup endpoints under the margin at the start:"
puts $file [join [path_rows $setup_before] \n]
puts $file "hold endpoints under the margin at the start:"
puts $file [join [path_rows $hold_before] \n]
puts $file "capture delay cells removed:"
puts $file [join $trims \n]
close $file

write_db $::env(CLOSURE_OUT_DB)
