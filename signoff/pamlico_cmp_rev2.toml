# Revision 2, the stall count, as a functional ECO on release 1.1's closed database
include = ["signoff/pamlico_cmp.limits.toml", "signoff/pamlico_cmp.common.toml", "signoff/pamlico_cmp_rev2.frozen.toml"]
design = "build/rev2/design.json"
patience = 4

[vars]
variant = "rev2"

[files]
synth = "build/flow/results/asap7/pamlico_cmp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pamlico_cmp/$variant/6_final.odb"
gds = "build/flow/results/asap7/pamlico_cmp/$variant/6_final.gds"

# the ECO's own targets: no old cell moved or resized, and no net routed again beyond the patch's
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
