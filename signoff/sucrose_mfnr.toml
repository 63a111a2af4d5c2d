include = "signoff/sucrose_mfnr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sucrose_mfnr/scan/1_2_yosys.v"
odb = "build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb"
gds = "build/flow/results/asap7/sucrose_mfnr/scan/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sucrose_mfnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sucrose_mfnr_shift.sdc"]

# resets, from the SoC reset synchronizers beside the block
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 0.4]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports in functional mode, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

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
