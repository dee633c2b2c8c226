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

# Clocks of the model's own constraints
set file [open $::env(MODEL_SDC)]
set text [read $file]
close $file
foreach {- name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $text] {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]

# Ports at the clock edge, with the constraints' output load
set_input_delay 0 -clock clk_core [get_ports {cap_*}]
set_input_delay 0 -clock pclk [get_ports {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite}]
set_output_delay 0 -clock clk_core [get_ports irq_done]
set_output_delay 0 -clock pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.015 [all_outputs]

# Worst figure of a group of ports, the check's margin at an input or the arrival at an output
proc worst {what ports delay} {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set figure margin
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set figure data_arrival_time
    }
    if {![llength $paths]} {
        fail "$what: no timed path"
        return ""
    }
    set values [lmap path $paths {expr {[$path $figure] * 1e9}}]
    set value [tcl::mathfunc::max {*}$values]
    puts [format "  %-34s %8.3f ns over %d ports" $what $value [llength $paths]]
    return $value
}

set period [expr {[get_property [get_clocks clk_core] period]}]
set figures {}
foreach {name ports delay} {
    cap_setup {cap_*} max
    cap_hold {cap_*} min
    apb_setup {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite} max
    irq_done_clock_to_output irq_done max
    apb_clock_to_output {apb_prdata* apb_pready apb_pslverr} max
} {
    set value [worst $name [get_ports $ports] $delay]
    if {$value eq ""} {
        continue
    }
    dict set figures $name $value
    if {[string match *clock_to_output $name] && ($value <= 0 || $value >= $period)} {
        fail "$name: $value ns outside 0 to $period ns"
    }
    if {[string match *_setup $name] && abs($value) >= $period} {
        fail "$name: $value ns against a period of $period ns"
    }
}

# A faster corner must give a shorter clock-to-output than the slower one.
if {[info exists ::env(SLOWER_FIGURES)] && $::env(SLOWER_FIGURES) ne ""} {
    set file [open $::env(SLOWER_FIGURES)]
    set slower [read $file]
    close $file
    foreach name {irq_done_clock_to_output apb_clock_to_output} {
        if {![dict exists $slower $name] || ![dict exists $figures $name]} {
            fail "$name: missing at one corner"
        } elseif {[dict get $figures $name] >= [dict get $slower $name]} {
            fail [format "%s: %.3f ns, not below %.3f ns at the slower corner" \
                $name [dict get $figures $name] [dict get $slower $name]]
        }
    }
}

set file [open $::env(FIGURES) w]
dict for {name value} $figures {
    puts $file [format "%s %.4f" $name $value]
}
close $file

if {[llength $failures]} {
    puts "timing view check FAILED: [llength $failures] faults"
    exit 1
}
puts "timing view check passed"
