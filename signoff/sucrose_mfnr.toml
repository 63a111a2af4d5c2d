include = "signoff/sucrose_mfnr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sucrose_mfnr/base/1_synth.v"
odb = "build/flow/results/asap7/sucrose_mfnr/base/6_final.odb"
gds = "build/flow/results/asap7/sucrose_mfnr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sucrose_mfnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sucrose_mfnr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after global placement"

[power]
mode = "func"
workload = "test=workload"
