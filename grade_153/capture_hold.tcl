# Hold cells on the capture inputs that the fast corner does not need
#
# The tree stage repairs hold with both corners in one session, where the
# capture inputs' budgets, which count from the registers' mean clock arrival,
# read about 0.04 ns worse at the fast corner than sign-off times them one
# corner at a time. Here, with the fast corner alone on the routed
# extraction, each capture path keeps only the delay that its hold needs: a
# delay cell driving one register is listed for removal, or else for the
# smallest cell, while the path's hold slack stays above CLOSURE_HOLD_MARGIN.

foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CLOSURE_START_DB)
read_spef $::env(CLOSURE_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]

set margin $::env(CLOSURE_HOLD_MARGIN)
set block [ord::get_db_block]
set smaller {
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    sg13g2_dlygate4sd1_1 {sg13g2_buf_1}
}

proc hold_slack {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
}

set edits {}
set rows {}
foreach path [find_timing_paths -from [get_ports cap_*] -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set start_slack [get_property $path slack]

    # Delay cells along the path that drive only the next cell
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [get_property $pin direction] eq "output"
                && [string match sg13g2_dlygate* [[$inst getMaster] getName]]
                && [llength [[[$inst findITerm X] getNet] getITerms]] == 2} {
            lappend cells [list $inst [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }

    # Each cell is removed if hold allows, else replaced by the smallest cell
    # that hold allows. A removal is tried as a buf_1 of no delay: the slack
    # less the cell's whole delay.
    set slack $start_slack
    foreach cell $cells {
        lassign $cell inst delay
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$slack - $delay >= $margin} {
            lappend edits "remove $name"
            set slack [expr {$slack - $delay}]
            continue
        }
        foreach candidate [lreverse [dict get $smaller $master]] {
            replace_cell [get_cells $name] $candidate
            set trial [hold_slack $endpoint]
            if {$trial >= $margin} {
                lappend edits "replace $name $candidate"
                set slack $trial
                set master $candidate
                break
            }
            replace_cell [get_cells $name] $master
        }
    }
    lappend rows [format "%-44s hold %6.3f ns, %d delay cells, %6.3f ns after the edits" \
        [get_full_name $endpoint] $start_slack [llength $cells] $slack]
}

set file [open $::env(CLOSURE_TRIM) w]
puts $file [join $edits \n]
close $file
set file [open [file rootname $::env(CLOSURE_TRIM)].txt w]
puts $file [join $rows \n]
close $file
puts "capture hold: [llength $rows] paths, [llength $edits] delay cells removed or made smaller"
