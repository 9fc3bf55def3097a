include = "signoff/pamlico_cmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pamlico_cmp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pamlico_cmp/base/6_final.odb"
gds = "build/flow/results/asap7/pamlico_cmp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"
