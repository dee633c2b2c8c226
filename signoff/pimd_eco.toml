# Pterosaur-PIMD release 1.1 sign-off configuration: the functional ECO on the
# routed release 1.0 database, with 1.0's limits
include = ["signoff/pimd.limits.toml", "signoff/pimd.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/pimd.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"
