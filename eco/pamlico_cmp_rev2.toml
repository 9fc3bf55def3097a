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

# the ECO's own targets: no old cell moved or resized, and at most 1,000 nets routed (the patch's 507 and the old nets
# beside it that eco/route_free_nets.txt and the ECO's own check add); the untouched nets' wires are compared by
# eco/kept_wires.py in make rev2
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# The divider loads its divisor as {1'b1, b[22:0]} at each start and has no reset, so synthesis ties bit 23 to 1
# (release 1.1's netlist, which the ECO keeps). Release 1.1's rtl run matched it on these cells; revision 2's
# (run 16, try F) found no partner for it, and every register difference that it reported came through it.
[[retimed]]
registers = ["sequencer.u_divide.divisor[23]"]
reason = "synthesis ties the divider's divisor bit 23, loaded with 1 at every start and never reset, to 1"
