# Liberty view of the routed block at one corner

set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name pimd_$corner -cell_name pimd $::env(LIBERTY)
