# Port groups of the timing views and the worst figure of each

# Ports at the clock edge, with the constraints' output load
set_input_delay 0 -clock clk_core [get_ports {cap_*}]
set_input_delay 0 -clock pclk [get_ports {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite}]
set_output_delay 0 -clock clk_core [get_ports {irq_done scan_out*}]
set_output_delay 0 -clock pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.015 [all_outputs]

# Group, ports, path delay and which figure is the worst
# The early clock-to-output groups bound hold at the parent.
set port_groups {
    cap_setup {cap_*} max max
    cap_hold {cap_*} min max
    apb_setup {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite} max max
    apb_hold {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite} min max
    irq_done_clock_to_output irq_done max max
    irq_done_clock_to_output_min irq_done min min
    apb_clock_to_output {apb_prdata* apb_pready apb_pslverr} max max
    apb_clock_to_output_min {apb_prdata* apb_pready apb_pslverr} min min
    scan_clock_to_output {scan_out*} max max
    scan_clock_to_output_min {scan_out*} min min
}

# Figure of one port in ns, or "" where no path is timed
# An input's figure is what it asks of its data around the clock edge at the
# clock port: the setup before the edge, or the hold after it. Both count the
# clock tree to the capturing register, so the model's own check arcs and the
# routed registers read alike. An output's figure is its clock-to-output delay.
proc port_figure {port delay} {
    set input [expr {[get_property $port direction] eq "input"}]
    set side [expr {$input ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set figures {}
    foreach path $paths {
        set arrival [$path data_arrival_time]
        if {$input != [$path is_check]} {
            continue
        } elseif {!$input} {
            lappend figures $arrival
        } elseif {$delay eq "max"} {
            lappend figures [expr {$arrival - [$path target_clk_delay] + [$path margin]}]
        } else {
            lappend figures [expr {[$path target_clk_delay] - $arrival + [$path margin]}]
        }
    }
    if {![llength $figures]} {
        return ""
    }
    set worst [expr {$input || $delay eq "max" ? "max" : "min"}]
    return [expr {[tcl::mathfunc::$worst {*}$figures] * 1e9}]
}

# Figures of every port of every group, as lines of group, port and ns
proc port_figures {groups} {
    set lines {}
    foreach {name pattern delay -} $groups {
        foreach port [get_ports $pattern] {
            set value [port_figure $port $delay]
            if {$value ne ""} {
                lappend lines [format "%s %s %.4f" $name [get_name $port] $value]
            }
        }
    }
    return $lines
}

# Figures file as a dictionary of group, port and value
proc read_port_figures {path} {
    set figures {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+) (\S+) (-?[\d.]+)$} $line -> name port value]} {
            error "$path: unreadable line '$line'"
        }
        dict set figures $name $port $value
    }
    close $file
    return $figures
}
