# Setup slack of every endpoint under a bound, one mode at the slow corner, as
# tab-separated rows: slack, endpoint, startpoint, start unit, end unit.
# Environment: STAGE_DB, SPEF (empty for placement estimates), PIMD_SDC,
# PIMD_MODE, SLACK_MAX (ns), REPORT

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
source [file join [file dirname [info script]] units.tcl]

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(SLACK_MAX)] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend rows [format "%.3f\t%s\t%s\t%s\t%s" [get_property $path slack] [get_full_name $end] \
        [get_full_name $start] [unit_of $start] [unit_of $end]]
}
file mkdir [file dirname $::env(REPORT)]
set file [open $::env(REPORT) w]
foreach row [lsort -real -index 0 [lmap row $rows {split $row \t}]] {
    puts $file [join $row \t]
}
close $file
puts "[llength $rows] endpoints under $::env(SLACK_MAX) ns written to $::env(REPORT)"
