# Setup and hold slack of every endpoint, one mode at one corner

set corner $::env(SLACK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
# This runs in the open timer, whose port budgets count from the mean clock
# arrival as sign-off's do. The layout tool's stand-in for that procedure takes
# one register's arrival instead, so a change of that register between two
# layouts moves every port.
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]

set slacks [dict create]
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6] {
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set slacks $endpoint $delay [get_property $path slack]
    }
}

file mkdir [file dirname $::env(SLACK_TABLE)]
set file [open $::env(SLACK_TABLE) w]
puts $file "endpoint\tsetup_ns\thold_ns"
foreach endpoint [lsort [dict keys $slacks]] {
    set row [list $endpoint]
    foreach delay {max min} {
        if {[dict exists $slacks $endpoint $delay]} {
            lappend row [format %.4f [dict get $slacks $endpoint $delay]]
        } else {
            lappend row -
        }
    }
    puts $file [join $row \t]
}
close $file
puts "SLACK: [dict size $slacks] endpoints, $::env(PIMD_MODE) mode at the $corner corner"
