# Constraints of one mode as the timer reads them on the routed block

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The port budgets are placed against the registers' mean clock arrival, so the
# parasitics are read ahead of the constraints.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(MODE_SDC)
