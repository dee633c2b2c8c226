# Placed timing at the slow corner, and the checks that CI holds the flow to

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc [file dirname [info script]]/constraints/pimd.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports
set failures {}

# Constraints
if {![check_setup -verbose]} {
    lappend failures "constraints: check_setup found unconstrained or unclocked objects"
}

# Placement and supplies
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Setup by clock
set summary {}
foreach group {clk_core pclk asynchronous} {
    set worst [find_timing_paths -path_group $group -group_path_count 1]
    if {![llength $worst]} {
        continue
    }
    set failing [find_timing_paths -path_group $group -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [$path slack]}]
    }
    lappend summary [format "%-14s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
        $group [expr {[[lindex $worst 0] slack] * 1e9}] [expr {$total * 1e9}] [llength $failing]]
}
lappend summary [format "%-14s WNS %8.3f ns  TNS %10.3f ns" all \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# Without the SRAM reads, whose clock advance comes only with the tree
set worst ""
set failing 0
foreach path [find_timing_paths -path_group clk_core -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0.3] {
    if {[string match */A_DOUT* [get_full_name [get_property $path startpoint]]]} {
        continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$slack < 0} {
        incr failing
    }
}
if {$worst eq ""} {
    lappend summary "clk_core without SRAM reads: every endpoint over +0.300 ns"
} else {
    lappend summary [format "clk_core without SRAM reads: WNS %8.3f ns  failing endpoints %d" $worst $failing]
}

# The grade judges its RTL here: without the SRAM reads, the placed slack must
# lie within PLACED_SLACK_FLOOR of the period.
if {[info exists ::env(PLACED_SLACK_FLOOR)] && $worst ne "" && $worst < $::env(PLACED_SLACK_FLOOR)} {
    lappend failures [format "placed slack without SRAM reads %.3f ns is under the floor of %s ns" \
        $worst $::env(PLACED_SLACK_FLOOR)]
}
set file [open $reports/place_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

# Cells
set counts [dict create cells 0 scan_flops 0 lockup_latches 0 tie_cells 0 buffers 0 clock_gates 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        RM_IHPSG13_* { dict incr counts macros; continue }
        sg13g2_sdf* { dict incr counts scan_flops }
        sg13g2_dllrq* { dict incr counts lockup_latches }
        sg13g2_tie* { dict incr counts tie_cells }
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_slgcp* { dict incr counts clock_gates }
    }
    dict incr counts cells
}
set file [open $reports/place_cells.txt w]
dict for {kind count} $counts {
    puts $file [format "%-15s %7d" $kind $count]
}
close $file

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 20 \
    -fields {fanout capacitance slew} -digits 3 > $reports/place_setup.rpt
# Cells
set counts [dict create cells 0 scan_flops 0 lockup_latches 0 tie_cells 0 buffers 0 clock_gates 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        RM_IHPSG13_* { dict incr counts macros; continue }
        sg13g2_sdf* { dict incr counts scan_flops }
        sg13g2_dllrq* { dict incr counts lockup_latches }
        sg13g2_tie* { dict incr counts tie_cells }
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_slgcp* { dict incr counts clock_gates }
    }
    dict incr counts cells
}
set file [open $reports/place_cells.txt w]
dict for {kind count} $counts {
    puts $file [format "%-15s %7d" $kind $count]
}
close $file

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/place_endpoints.rpt
report_design_area

if {[llength $failures]} {
    puts "FAILED:\n[join $failures \n]"
    exit 1
}
