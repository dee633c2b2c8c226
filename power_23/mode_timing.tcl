# Setup at the slow corner or hold at the fast one, in one mode, one corner a session

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set estimate $::env(ESTIMATE)
if {$estimate eq ""} {
    read_spef $::env([string toupper $corner]_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
if {$estimate ne ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -$estimate
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
set lines [list [format "%-5s %-4s %-5s WNS %8.3f ns  TNS %9.3f ns  failing endpoints %d (%s)" \
    $::env(PIMD_MODE) $corner $check $worst $total [llength $failing] \
    [expr {$estimate eq "" ? "extracted" : "$estimate estimate"}]]]

# Worst endpoints
lappend lines "" [format "%9s  %-60s %s" slack endpoint startpoint]
set rows {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    lappend rows [list [get_property $path slack] [format "%9.3f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lappend lines [lindex $row 1]
}

file mkdir [file dirname $::env(REPORT)]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
