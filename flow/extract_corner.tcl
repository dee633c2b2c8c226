# Parasitics of the routed block at one RC corner

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}

# The layout is read from the DEF, so the cut resistances are the technology
# LEF's (20 ohm a via). The routed database holds the flow's estimate of 2 ohm
# a via instead.
read_def $::env(VIEWS_DEF)

# RC corner
# The kit gives the extractor one set of rules, at nominal RC. Sign-off times
# the slow corner with every capacitance 12% above it (maximum RC) and the fast
# corner 12% below (minimum RC), resistance nominal, so adjust_rc scales the
# extraction the same way. Per-layer set_layer_rc values would only reach the
# estimates, never the extractor.
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(CAP_SCALE) -gndc_factor $::env(CAP_SCALE)
write_spef $::env(SPEF)
