# Clock arrival at the SRAMs and the registers, for the tree stage and the stage reports

# Times are late at the slow corner (max) and early at the fast one (min).
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_block {cell} {
    return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

proc clock_pin {cell} {
    return [get_pins -of_objects $cell -filter "is_register_clock == 1"]
}

# Interface registers of a macro
# Every register that reaches an input of the macro, or that an output of the
# macro reaches, through logic alone.
proc interface_registers {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set found {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                      [get_fanout -from $outputs -endpoints_only -only_cells]] {
        if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]
                && ![get_property $cell is_clock_gate] && ![is_block $cell]} {
            lappend found $cell
        }
    }
    return [lsort -unique $found]
}

# Report
# Advance of each SRAM clock pin on the mean of its interface registers, then
# the spread of every register clock pin by clock.
proc clock_report {file} {
    set lines [list [format "%-36s %9s %9s %9s %9s %9s %9s %9s %9s" macro registers \
        slow_mean slow_pin advance fast_mean fast_pin advance read_skew]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set registers [interface_registers [get_cells [$inst getName]]]
        set pins [lmap cell $registers {clock_pin $cell}]
        set slow_mean [mean [lmap register_pin $pins {late_arrival $register_pin}]]
        set fast_mean [mean [lmap register_pin $pins {early_arrival $register_pin}]]
        set macro_pin [get_pins [$inst getName]/A_CLK]
        set slow_pin [late_arrival $macro_pin]
        set fast_pin [early_arrival $macro_pin]
        # Skew between the macro's clock pin and its read registers, slow corner
        set readers [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -only_cells]
        set read_mean [mean [lmap cell $readers {late_arrival [clock_pin $cell]}]]
        lappend lines [format "%-36s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
            [llength $registers] $slow_mean $slow_pin [expr {$slow_mean - $slow_pin}] \
            $fast_mean $fast_pin [expr {$fast_mean - $fast_pin}] [expr {$read_mean - $slow_pin}]]
    }

    lappend lines "" [format "%-10s %9s %9s %9s %9s %9s %9s %9s" clock registers \
        slow_min slow_mean slow_max fast_min fast_mean fast_max]
    foreach clock [all_clocks] {
        set late {}
        set early {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_clock_gate] && ![is_block $cell]} {
                lappend late [late_arrival $pin]
                lappend early [early_arrival $pin]
            }
        }
        lappend lines [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" [get_name $clock] \
            [llength $late] [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [mean $early] [tcl::mathfunc::max {*}$early]]
    }

    # Register groups that the 153.6 MHz grade clocks late, against the mean
    # of every clk_core register
    set all_late {}
    set all_early {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_clock_gate] && ![is_block $cell]} {
            lappend all_late [late_arrival $pin]
            lappend all_early [early_arrival $pin]
        }
    }
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend outputs {*}[get_pins [$inst getName]/A_DOUT*]
        }
    }
    lappend lines "" [format "%-22s %9s %9s %9s %9s %9s %9s %9s" group registers \
        slow_min slow_mean offset fast_min fast_mean offset]
    foreach {group cells} [list \
            "capture registers" [get_fanout -from [get_ports cap_*] -endpoints_only -only_cells] \
            "SRAM read registers" [get_fanout -from $outputs -endpoints_only -only_cells]] {
        set pins [lmap cell $cells {clock_pin $cell}]
        set late [lmap pin $pins {late_arrival $pin}]
        set early [lmap pin $pins {early_arrival $pin}]
        lappend lines [format "%-22s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $group [llength $pins] \
            [tcl::mathfunc::min {*}$late] [mean $late] [expr {[mean $late] - [mean $all_late]}] \
            [tcl::mathfunc::min {*}$early] [mean $early] [expr {[mean $early] - [mean $all_early]}]]
    }

    set report [open $file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
