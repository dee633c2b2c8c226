# Interface timing of one Liberty view of the block, on a wrapper that exposes its ports

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Wrapper
# Its ports are the netlist's, so the timer sees every pin of the model.
set declarations {}
set names {}
set netlist [open $::env(VIEWS_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
        lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist
set wrapper $::env(CHECK_DIR)/wrapper.v
file mkdir $::env(CHECK_DIR)
set file [open $wrapper w]
puts $file "module views_check ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  pimd u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $::env(LIBERTY)
read_verilog $wrapper
link_design views_check
puts "[file tail $::env(LIBERTY)]: [llength $names] ports in the netlist, [llength [get_ports *]] bits"

# Clocks and derates of the model's own constraints
# A parent derates the model's arcs as it derates its own cells, so the check
# does too. The clock-to-output arcs are written without the derate and read 5%
# short otherwise, while the check arcs carry it already.
set file [open $::env(MODEL_SDC)]
set text [read $file]
close $file
foreach {- name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $text] {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
foreach line [regexp -all -inline -line {^set_timing_derate .*$} $text] {
    eval $line
}

source [file join [file dirname [info script]] port_timing.tcl]

# Worst figure of each group
set file [open $::env(FIGURES) w]
puts $file [join [port_figures $port_groups] \n]
close $file
set model [read_port_figures $::env(FIGURES)]
proc worst {figures kind} {
    return [tcl::mathfunc::$kind {*}[dict values $figures]]
}

set period [expr {[get_property [get_clocks clk_core] period]}]
foreach {name pattern delay kind} $port_groups {
    if {![dict exists $model $name]} {
        fail "$name: no timed path"
        continue
    }
    set value [worst [dict get $model $name] $kind]
    puts [format "  %-30s %8.3f ns over %d ports" $name $value [dict size [dict get $model $name]]]
    if {[string match *clock_to_output* $name] && ($value <= 0 || $value >= $period)} {
        fail "$name: $value ns outside 0 to $period ns"
    }
    if {[string match *_setup $name] && abs($value) >= $period} {
        fail "$name: $value ns against a period of $period ns"
    }
}

# A faster corner must give a shorter clock-to-output than the slower one.
if {[info exists ::env(SLOWER_FIGURES)] && $::env(SLOWER_FIGURES) ne ""} {
    set slower [read_port_figures $::env(SLOWER_FIGURES)]
    foreach {name pattern delay kind} $port_groups {
        if {![string match *clock_to_output* $name]} {
            continue
        }
        if {![dict exists $slower $name] || ![dict exists $model $name]} {
            fail "$name: missing at one corner"
            continue
        }
        set value [worst [dict get $model $name] $kind]
        set limit [worst [dict get $slower $name] $kind]
        if {$value >= $limit} {
            fail [format "%s: %.3f ns, not below %.3f ns at the slower corner" $name $value $limit]
        }
    }
}

# Model against the routed block
# ROUTED_FIGURES holds the same figures of the routed netlist at this corner, on
# the parasitics that the model was written from. A model figure may be
# optimistic by at most 20 ps or 2% of the routed one, whichever is larger, and
# pessimistic by at most 50 ps or 5%, because a pessimistic arc can't hide a miss
# at the parent. Every port with a routed path must have an arc in the model.
set routed [read_port_figures $::env(ROUTED_FIGURES)]
puts [format "  %-30s %8s %8s %8s" group model routed diff]
foreach {name pattern delay kind} $port_groups {
    if {![dict exists $routed $name]} {
        fail "$name: no routed path"
        continue
    }
    set routed_ports [dict get $routed $name]
    set model_ports [expr {[dict exists $model $name] ? [dict get $model $name] : {}}]
    foreach port [lsort -dictionary [dict keys $model_ports]] {
        if {![dict exists $routed_ports $port]} {
            fail "$name: model arc at $port, which has no routed path"
        }
    }
    foreach port [lsort -dictionary [dict keys $routed_ports]] {
        set expected [dict get $routed_ports $port]
        if {![dict exists $model_ports $port]} {
            fail "$name: no model arc at $port"
            continue
        }
        set pessimism [expr {[dict get $model_ports $port] - $expected}]
        if {[string match *_min $name]} {
            set pessimism [expr {-$pessimism}]
        }
        if {$pessimism < -max(0.020, 0.02 * abs($expected))
                || $pessimism > max(0.050, 0.05 * abs($expected))} {
            fail [format "%s: %s %.3f ns in the model, %.3f ns routed" \
                $name $port [dict get $model_ports $port] $expected]
        }
    }
    if {[dict size $model_ports]} {
        set value [worst $model_ports $kind]
        set expected [worst $routed_ports $kind]
        puts [format "  %-30s %8.3f %8.3f %+8.3f" $name $value $expected [expr {$value - $expected}]]
    }
}

if {[llength $failures]} {
    puts "timing view check FAILED: [llength $failures] faults"
    exit 1
}
puts "timing view check passed"
