# Worst endpoints and port groups of the routed block, one mode at one corner
# Environment: STAGE_DB, PIMD_SDC, PIMD_MODE, CORNER (slow or fast), SPEF, REPORT

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] units.tcl]

proc endpoint_rows {delay count} {
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lappend rows [list [get_property $path slack] [format "%9.3f  %-58s %-58s %s / %s" \
            [get_property $path slack] [get_full_name $start] [get_full_name $end] \
            [unit_of $start] [unit_of $end]]]
    }

    # Each path group gives its own worst, so the rows are merged by slack.
    return [lmap row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {lindex $row 1}]
}

proc group_slack {delay ports direction} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $delay -from $ports -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return "no path"
    }
    set path [lindex $paths 0]
    return [format "%.3f ns (%s to %s)" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set lines [list "$::env(PIMD_MODE) mode, $corner corner, $check"]
lappend lines [format "%9s  %-58s %-58s %s" slack start end "units (start / end)"]
lappend lines {*}[endpoint_rows $delay 5]

# Port groups
lappend lines "" "port groups, worst $check slack"
foreach {group ports direction} [list \
        "capture bus" [get_ports {cap_*}] in \
        "APB inputs" [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] in \
        "APB outputs" [get_ports {apb_prdata* apb_pready apb_pslverr}] out \
        "irq_done" [get_ports irq_done] out \
        "scan inputs" [get_ports {scan_in* scan_en}] in \
        "scan outputs" [get_ports {scan_out*}] out] {
    lappend lines [format "%-14s %s" $group [group_slack $delay $ports $direction]]
}

file mkdir [file dirname $::env(REPORT)]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
