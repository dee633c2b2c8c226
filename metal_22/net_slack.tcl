# Worst setup and hold slack through each listed net, one mode at one corner

set corner $::env(SLACK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(NET_SLACK_TABLE) w]
puts $file "net\tdriver\tloads\tsetup_ns\thold_ns"
foreach name [split [string trim [read [open $::env(NET_SLACK_NETS)]]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "net $name is not in the layout"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        error "net $name has no driving pin"
    }
    set row [list $name [get_full_name $driver] [llength [get_pins -of_objects $net -filter "direction == input"]]]
    foreach delay {max min} {
        set paths [find_timing_paths -through $driver -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            lappend row -
        } else {
            lappend row [format %.4f [get_property [lindex $paths 0] slack]]
        }
    }
    puts $file [join $row \t]
}
close $file
