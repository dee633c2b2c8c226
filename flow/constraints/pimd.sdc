# Pterosaur-PIMD constraints for every mode

# PIMD_MODE names the mode. Sign-off times func and shift. The layout flow uses
# layout, which has the func clocks with test_mode and scan_en left free and
# timed, so that scan paths get hold repair and scan_en gets a buffer tree. It
# also keeps the hold checks between the two clocks, because in shift one tester
# clock drives both ports and the crossings must then meet hold.
if {[info exists ::env(PIMD_MODE)]} {
    set mode $::env(PIMD_MODE)
} elseif {[info exists ::PIMD_MODE]} {
    set mode $::PIMD_MODE
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "PIMD_MODE must be func, shift or layout, not $mode"
}

# PIMD_CORE_PERIOD names the functional clk_core period in ns: 8.138 for
# releases 1.0 and 1.1 (122.88 MHz), 6.510 for release 2.0 (153.6 MHz). The
# setup uncertainty is 3% of it.
if {[info exists ::env(PIMD_CORE_PERIOD)]} {
    set core_period $::env(PIMD_CORE_PERIOD)
} else {
    set core_period 8.138
}
if {$core_period ni {8.138 6.510}} {
    error "PIMD_CORE_PERIOD must be 8.138 or 6.510, not $core_period"
}
set core_uncertainty [expr {$core_period == 8.138 ? 0.2442 : 0.1953}]

set capture_inputs [get_ports {cap_tx_i* cap_tx_q* cap_rx_i* cap_rx_q* cap_valid cap_trigger}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set reset_inputs [get_ports {rst_core_n presetn}]

# A renamed or resized port must not lose its budget without notice.
foreach {interface ports width} [list capture $capture_inputs 66 apb $apb_inputs 47 \
        apb $apb_outputs 34 reset $reset_inputs 2 scan [get_ports {scan_in* scan_out*}] 8] {
    if {[llength $ports] != $width} {
        error "$interface ports: [llength $ports] found, $width expected"
    }
}

# Clocks
if {$mode eq "shift"} {
    # Both clock ports are driven in phase by the tester's 20 MHz scan clock.
    create_clock -name clk_core -period 50.0 [get_ports clk_core]
    create_clock -name pclk -period 50.0 [get_ports pclk]
    set_clock_uncertainty -setup 1.5 [get_clocks {clk_core pclk}]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
    set_clock_uncertainty -setup 0.6 [get_clocks pclk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# Test controls
if {$mode eq "func"} {
    # The reset synchronizers are in use, and the reset pins reach only them.
    set_case_analysis 0 [get_ports test_mode]
    # Scan muxes pass functional data, and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # The chains shift, and every clock gate passes the clock.
    set_case_analysis 1 [get_ports scan_en]
    # test_mode stays high through scan test, so the reset pins reach the flops
    # past their synchronizers.
    set_case_analysis 1 [get_ports test_mode]
}

# Layout slew target
if {$mode eq "layout"} {
    # Long wires of the wide read muxes stay within the Liberty's 2.5 ns slew
    # limit yet cost up to 1.7 ns a gate at the slow corner. The layout flow
    # buffers them to 0.8 ns instead.
    set_max_transition 0.8 [current_design]
}

# Port drivers and loads
# Timing views are written with PIMD_PORT_DRIVERS=0. The model would otherwise
# count the clock port's driver into every arc, and the parent adds its own.
if {![info exists ::env(PIMD_PORT_DRIVERS)] || $::env(PIMD_PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# Capture bus
set_input_delay {*}$core_outside -max 5.29 $capture_inputs
set_input_delay {*}$core_outside -min 0.0 $capture_inputs

# APB
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Done interrupt
set_output_delay {*}$core_outside -max 3.7 [get_ports irq_done]
set_output_delay {*}$core_outside -min 0.0 [get_ports irq_done]

# Scan ports
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 2.0
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
if {$mode eq "layout"} {
    set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
}

# Asynchronous resets
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]
# The reset pins reach only the flops of the reset and reset-state
# synchronizers, so only that travel is bounded. One clk_core period keeps a
# reset that lands at a guard's sampling edge inside the guard's window.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# Clock domain crossings
if {$mode ne "shift"} {
    # Data crossing from pclk is held stable and sampled only after its request has
    # passed a two-flop synchronizer, so it needs to arrive within one clk_core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
    # Answers to pclk are held the same way behind a synchronized acknowledge.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
}
if {$mode eq "func"} {
    # The clocks are asynchronous, so a crossing has no hold relation.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
    # The same holds in the other direction.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
}
