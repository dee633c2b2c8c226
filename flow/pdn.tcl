# Power grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 over the SRAMs

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# TopMetal2 belongs to the chip grid, so the block's own grid ends on TopMetal1,
# whose straps are also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the whole
# height, which the core grid never reaches. Metal5 stripes cross them and
# rise to the TopMetal1 straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams [$inst getName]
    }
}
define_pdn_grid -name sram -macro -instances $srams -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 12.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
