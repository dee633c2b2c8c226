# Late clocks for the capture and SRAM read registers
#
# Each group's clock pins on every leaf net are moved behind a chain of
# buffers, one buffer at a time, until their late arrival at the slow corner
# is the group's delay past the mean of all register clock pins. Needs
# clock_report.tcl and propagated clocks.
#   capture registers (CAPTURE_CLOCK_DELAY): the flops that the cap_* ports
#     reach, each feeding only a plain register stage
#   SRAM read registers (READ_CLOCK_DELAY): the flops that the macros' A_DOUT
#     pins reach, whose own fan-out has the slack to give

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_block [get_cells -of_objects $pin]]} {
        lappend register_pins $pin
    }
}
set mean_arrival [mean [lmap pin $register_pins {late_arrival $pin}]]

# The script is sourced inside the flow's procedure, so the procedure gets
# everything it needs as arguments.
proc late_group {name registers delay mean_arrival} {
    set block [ord::get_db_block]
    set max_chain 8
    set target [expr {$mean_arrival + $delay}]

    # Clock pins by leaf net
    set groups [dict create]
    foreach cell $registers {
        if {![get_property $cell is_sequential] || [is_block $cell]} {
            error "$name: [get_full_name $cell] is not a register"
        }
        set pin [clock_pin $cell]
        set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
        dict lappend groups [[$iterm getNet] getName] [get_full_name $pin]
    }
    puts [format "%s: %d registers on %d leaf nets, target %.3f ns" $name [llength $registers] \
        [dict size $groups] $target]

    set index 0
    set prefix [string map {" " _} $name]
    dict for {net pins} $groups {
        for {set length 0} {$length < $max_chain} {incr length} {
            set arrival [mean [lmap pin $pins {late_arrival [get_pins $pin]}]]
            if {$arrival >= $target - 0.03} {
                break
            }
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
            set_dont_touch [get_cells [$buffer getName]]
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr index
            estimate_parasitics -placement
        }
        set arrival [mean [lmap pin $pins {late_arrival [get_pins $pin]}]]
        puts [format "%s: %-32s %3d pins, %d buffers, late arrival %.3f ns" $name $net \
            [llength $pins] $length $arrival]
        if {$arrival < $target - 0.1} {
            error "$name: $net reaches only [format %.3f $arrival] ns of [format %.3f $target] ns"
        }
    }
}

if {[info exists ::env(CAPTURE_CLOCK_DELAY)]} {
    late_group "capture clock" [get_fanout -from [get_ports cap_*] -endpoints_only -only_cells] \
        $::env(CAPTURE_CLOCK_DELAY) $mean_arrival
}
if {[info exists ::env(READ_CLOCK_DELAY)]} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend outputs {*}[get_pins [$inst getName]/A_DOUT*]
        }
    }
    late_group "read clock" [get_fanout -from $outputs -endpoints_only -only_cells] \
        $::env(READ_CLOCK_DELAY) $mean_arrival
}
