# gatesyn script: pimd for the slow corner

# Netlist folder, then the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Cells first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the estimate falls back to the wire load model,
# which more than doubles the netlist on this kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Cells left to the layout flow
# Scan flops and lockup latches are put in by the layout's scan script, delay
# cells by hold repair. The clock gates stay where the RTL instantiates them.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers for the sign-off RTL check
# That check pairs every register of the RTL with one of the netlist, so none may
# be joined, dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}

# Registers are named as the sign-off RTL check's reader names them. A register
# array that holds a memory is named by word and bit, any other array by bit
# over the whole array, and a register that drives a module output after the
# parent's net. With the default names the feeder's and lane array's arrays
# found no partner in that check.
read_rtl -top pimd -arrays bits {*}$parameters {*}$rtl_files
link_design pimd

# Constraints of the layout flow
set ::env(PIMD_MODE) layout
read_sdc -read_dir /opt/signoff flow/constraints/pimd.sdc

synthesize

# Results
write_netlist $out_dir/pimd.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results
