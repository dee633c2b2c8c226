# Verilog netlist of a stage's database, for the simulator and the equivalence check

read_db $::env(STAGE_DB)

# Cells without logic
# Fill, decap, tap and antenna cells have no function and no model in the
# equivalence check, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match CORE_SPACER [$master getType]]
                || [string match CORE_ANTENNACELL [$master getType]]
                || [string match CORE_WELLTAP [$master getType]]
                || [string match ENDCAP* [$master getType]]
                || [string match sg13g2_decap_* $name]
                || [string match sg13g2_fill_* $name]} {
            lappend physical $name
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST), [llength $physical] physical cells left out"
