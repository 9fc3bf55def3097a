include = ["signoff/pamlico_cmp.limits.toml", "signoff/pamlico_cmp.common.toml"]
design = "design.json"
patience = 4

# the flow's FLOW_VARIANT folder: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/pamlico_cmp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pamlico_cmp/$variant/6_final.odb"
gds = "build/flow/results/asap7/pamlico_cmp/$variant/6_final.gds"
