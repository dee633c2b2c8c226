# Nets on the worst setup and hold paths of some endpoints, one corner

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

set nets [dict create]
set endpoints [split [string trim [read [open $::env(PATH_ENDPOINTS)]]] \n]
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq ""} {
        error "endpoint $endpoint not found"
    }
    foreach delay {max min} {
        foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] {
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                if {[get_property $point_pin direction] ne "output"} {
                    continue
                }
                set net [get_nets -quiet -of_objects $point_pin]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] [get_full_name $point_pin]
                }
            }
        }
    }
}
set file [open $::env(PATH_NETS) w]
dict for {net driver} $nets {
    puts $file "$net\t$driver"
}
close $file
puts "SPARE: [dict size $nets] nets on the paths of [llength $endpoints] endpoints"
