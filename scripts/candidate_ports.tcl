# Worst setup slack of each candidate file port at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::env(PIMD_MODE) func
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]

# A routed database has its clock tree, so port budgets follow the tree and clocks
# are propagated.
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc [file dirname [info script]]/../flow/constraints/pimd.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Names are flat, so '?' in a pattern stands for the hierarchy separator ('.' or '/').
set file_prefix u_core?u_candidate_file?
set misses {}
set rows {}

proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    return $result
}

# Worst path of one port, or a miss when a set is empty or no path is timed
proc port_row {port starts ends what} {
    if {![llength $starts]} {
        lappend ::misses "$port: no start register ($what)"
        return
    }
    if {![llength $ends]} {
        lappend ::misses "$port: no end register ($what)"
        return
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend ::misses "$port: no timed path from [llength $starts] to [llength $ends] registers"
        return
    }
    set worst [lindex $paths 0]
    set slack [expr {[$worst slack] * 1e9}]
    set start [get_full_name [get_cells -of_objects [get_property $worst startpoint]]]
    set end [get_full_name [get_cells -of_objects [get_property $worst endpoint]]]
    lappend ::rows [list $port $slack [llength $starts] [llength $ends] $start $end]
    if {$slack < 0} {
        lappend ::misses [format "%s: slack %.3f ns from %s to %s" $port $slack $start $end]
    }
    report_checks -from $starts -to $ends -path_delay max -group_path_count 1 -digits 3 \
        -fields {fanout capacitance slew} >> $::env(REPORT).paths
}

file mkdir [file dirname $::env(REPORT)]
close [open $::env(REPORT).paths w]

# Read ports
# Each index register reaches, through the read mux, the data register that its
# reader keeps in its own module. Those are found as the registers outside the
# file that both the index and the entries reach, because synthesis names a
# data register after whatever net the RTL copies it to.
set entries [get_cells -quiet ${file_prefix}entry_q*]
set entry_reach {}
if {[llength $entries]} {
    set entry_outputs [get_pins -of_objects $entries -filter "direction == output"]
    set entry_reach [names [get_fanout -from $entry_outputs -endpoints_only -only_cells]]
}
for {set port 0} {$port < 4} {incr port} {
    set starts [get_cells -quiet ${file_prefix}r${port}_index_q*]
    set ends {}
    if {[llength $starts]} {
        set outputs [get_pins -of_objects $starts -filter "direction == output"]
        foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
            set name [get_full_name $cell]
            if {![string match $file_prefix* $name] && $name in $entry_reach} {
                lappend ends $cell
            }
        }
    }
    port_row R$port $starts $ends "r${port}_index_q to its reader's data register"
}

# Write ports
# Only an insert writes an entry's lag field, so the peak unit's registers in the
# fanin of the lag fields are the insert request (valid, lag and power). The other
# registers of the peak and subtraction units that reach the entries are the update
# request (valid, index and amplitude). The power register is shared by both
# requests and is reported under W0, where it passes the sorted compare.
# Entry bits are numbered over the whole file, 40 to an entry.
# The 153.6 MHz grade's file also has registers of its own ahead of the insert
# (each entry's compare with the next insert's power). They count as W0 starts
# where they reach the lag fields, and as W0 ends, since the next insert's power
# reaches them from the peak unit.
set data_pins {}
set lag_pins {}
if {[llength $entries]} {
    set data_pins [get_pins -of_objects $entries -filter "lib_pin_name == D"]
}
foreach pin $data_pins {
    if {[regexp {entry_q\[(\d+)\]} [get_full_name $pin] -> bit] && $bit % 40 >= 30} {
        lappend lag_pins $pin
    }
}
if {![llength $lag_pins]} {
    lappend misses "W0, W1: no lag field among [llength $data_pins] entry data pins"
}

set file_registers {}
foreach cell [get_cells -quiet ${file_prefix}*] {
    set name [get_full_name $cell]
    if {[get_property $cell is_sequential] && ![string match ${file_prefix}entry_q* $name]
            && ![regexp {r\d_index_q} $name]} {
        lappend file_registers $cell
    }
}
set file_names [names $file_registers]

set insert_starts {}
set update_starts {}
if {[llength $lag_pins]} {
    set lag_sources [names [get_fanin -to $lag_pins -startpoints_only -only_cells]]
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {([string match u_core?u_peak_unit?* $name] || $name in $file_names) && $name in $lag_sources} {
            lappend insert_starts $cell
        } elseif {[string match u_core?u_peak_unit?* $name] || [string match u_core?u_subtract?* $name]} {
            lappend update_starts $cell
        }
    }
}
port_row W0 $insert_starts [concat $entries $file_registers] \
    "peak unit and file registers in the fanin of the lag fields"
port_row W1 $update_starts $entries "peak and subtraction unit registers in the fanin of the entries only"

# Table
set table [list [format "%-4s %10s %7s %5s  %s" port slack_ns starts ends "worst path"]]
foreach row $rows {
    lassign $row port slack starts ends start end
    lappend table [format "%-4s %10.3f %7d %5d  %s -> %s" $port $slack $starts $ends $start $end]
}
foreach miss $misses {
    lappend table "MISS $miss"
}
set file [open $::env(REPORT) w]
puts $file [join $table \n]
close $file
puts [join $table \n]

if {[llength $misses] || [llength $rows] != 6} {
    puts "candidate port check FAILED"
    exit 1
}
puts "candidate port check passed"
