# Abstract LEF of the routed block

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
