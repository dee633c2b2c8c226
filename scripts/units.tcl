# Unit of a pin or port, by instance name, for the timing reports

proc unit_of {pin} {
    set name [get_full_name $pin]
    foreach {pattern unit} {
        u_core.u_capture.* "capture front" u_core.u_lane_array.* "correlator lanes"
        u_core.u_peak_unit.* "peak unit" u_core.u_candidate_file.* "candidate file"
        u_core.u_subtract.* "subtraction unit" u_core.u_feeder.* "feeder"
        u_core.u_sequencer.* "sequencer" u_apb_regs.* "APB registers"
        u_core.u_*.u_macro/* "SRAM" u_core.* "memory ports and results"
        *_reset_sync.* "reset synchronizer"
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    return other
}
