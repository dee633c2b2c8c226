# Setup at the slow corner and hold at the fast one, for a stage from the tree on

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(STAGE_DB)]]
source [file dirname [info script]]/clock_report.tcl
file mkdir $reports

# Parasitics
# A routed stage is extracted, the others are estimated from their placement
# or global routes.
if {$::env(PARASITICS) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $reports/$stage.spef
    read_spef $reports/$stage.spef
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# Slack
proc summary {side} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]]
    return [format "WNS %8.3f ns  TNS %9.3f ns  failing endpoints %d" \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}
set lines [list "$stage" "setup, slow corner: [summary max]" "hold, fast corner:  [summary min]"]

# Cells and area
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend lines [format "standard cells %d, %.0f um2 without fill and antenna cells" $cells $area]

set file [open $reports/${stage}_timing.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_checks -path_delay max -group_path_count 10 -digits 3 -fields {fanout capacitance slew} \
    > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -fields {fanout capacitance slew} \
    > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
report_design_area
clock_report $reports/${stage}_clock.rpt
