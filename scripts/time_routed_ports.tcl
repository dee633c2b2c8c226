# Port timing of the routed netlist at one corner, on that corner's extraction

foreach lib $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design pimd
read_spef $::env(VIEWS_SPEF)

# Every loaded net must carry the extraction, or the figures are estimates.
# Only the unread capture inputs may go without.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated 0
set open_outputs 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        if {$section ne "unannotated" && $count} {
            error "[string trim $line]"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    # The spare cells of release 2.1 leave their outputs open, with no net to extract.
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
        incr open_outputs
        continue
    }
    set net [get_nets -quiet $name]
    if {![llength [get_ports -quiet $name]] || $net eq "" || [llength [get_pins -quiet -of_objects $net]]} {
        error "$name has no parasitics in $::env(VIEWS_SPEF)"
    }
    incr unannotated
}
if {$section eq ""} {
    error "no parasitic annotation report"
}
puts "parasitics: every loaded net annotated, $unannotated unloaded ports without[expr {$open_outputs ? ", $open_outputs open outputs" : ""}]"

# Constraints of the model's mode
# Clocks, case analysis, derates and loads come from the SDC that the models
# were written with. Its port delays and exceptions are left out, so the ports
# are timed exactly as the model check times them.
set file [open $::env(MODEL_SDC)]
set kept 0
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate|set_load) } $line]} {
        eval $line
        incr kept
    }
}
close $file
puts "$kept lines of [file tail $::env(MODEL_SDC)] applied"

source [file join [file dirname [info script]] port_timing.tcl]

file mkdir [file dirname $::env(FIGURES)]
set file [open $::env(FIGURES) w]
puts $file [join [port_figures $port_groups] \n]
close $file
puts "routed figures: $::env(FIGURES)"
