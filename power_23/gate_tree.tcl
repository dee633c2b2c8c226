# Clock subtree of every clock gate: sinks, buffers, insertion delay, slew and enable slack

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB)
set estimate $::env(ESTIMATE)
if {$estimate eq ""} {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
if {$estimate ne ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -$estimate
}

set block [ord::get_db_block]
set fanout_limit 8

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc slack_at {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Subtree below a gate
# Buffers and inverters are followed, and every other load is a sink. A gate
# below the gate is a sink too.
proc subtree {net} {
    set buffers 0
    set depth 0
    set max_fanout 0
    set sinks {}
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    lappend sinks $iterm
                }
            }
            set max_fanout [expr {max($max_fanout, $loads)}]
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    return [list $sinks $buffers $depth $max_fanout]
}

# Every clk_core register, for the reference figures
set all_late {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate] && ![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        lappend all_late [get_property $pin arrival_max_rise]
    }
}
set mean_late [expr {[tcl::mathop::+ {*}$all_late] / double([llength $all_late])}]

set lines [list [format "clk_core registers %d, slow arrival min %.3f mean %.3f max %.3f ns (spread %.3f)" \
    [llength $all_late] [tcl::mathfunc::min {*}$all_late] $mean_late \
    [tcl::mathfunc::max {*}$all_late] [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]]
lappend lines "" [format "%-56s %5s %4s %5s %6s %7s %7s %7s %7s %7s %7s %8s %8s" \
    gate sinks bufs depth fanout gate_clk sink_min sink_mean sink_max insert slew enable_s enable_h]

set misses {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set name [$inst getName]
    lassign [subtree [[$inst findITerm GCLK] getNet]] sinks buffers depth max_fanout
    set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set arrivals {}
    set slew 0.0
    foreach iterm $sinks {
        set pin [pin_of $iterm]
        lappend arrivals [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {![llength $sinks]} {
        lappend misses "$name drives no clock pin"
        continue
    }
    set sink_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set enable_setup [slack_at [get_pins $name/GATE] max]
    set enable_hold [slack_at [get_pins $name/GATE] min]
    lappend lines [format "%-56s %5d %4d %5d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8s %8s" \
        [regsub {\.u_cell$} $name {}] [llength $sinks] $buffers $depth $max_fanout \
        $gate_clock [tcl::mathfunc::min {*}$arrivals] $sink_mean \
        [tcl::mathfunc::max {*}$arrivals] [expr {$sink_mean - $gate_clock}] $slew \
        [expr {$enable_setup eq "" ? "-" : [format %.3f $enable_setup]}] \
        [expr {$enable_hold eq "" ? "-" : [format %.3f $enable_hold]}]]
    if {$max_fanout > $fanout_limit} {
        lappend misses "$name: a net of its subtree drives $max_fanout pins, over the limit of $fanout_limit"
    }
    if {$enable_setup ne "" && $enable_setup < 0} {
        lappend misses [format "%s: enable setup %.3f ns" $name $enable_setup]
    }
    if {$enable_hold ne "" && $enable_hold < 0} {
        lappend misses [format "%s: enable hold %.3f ns" $name $enable_hold]
    }
}
lappend lines "" "clock gates $gates, [llength $misses] misses"
foreach miss $misses {
    lappend lines "  $miss"
}

file mkdir [file dirname $::env(REPORT)]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses]} {
    exit 1
}
