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

# register map
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp", "s_axi_rdata[16]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "every response is OKAY, and these read-data bits are 0 in every register of the map"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so address bits 1:0 and the upper write half are not used"

# hand-off views under views/, each equal to the one built from the final database
[[rebuilt]]
committed = "views/sucrose_mfnr.lef"
built = "build/views/sucrose_mfnr.lef"

[[rebuilt]]
committed = "views/sucrose_mfnr_*.lib"
built = "build/views/sucrose_mfnr_*.lib"

[[rebuilt]]
committed = "views/sucrose_mfnr_vt_mix.rpt"
built = "build/views/sucrose_mfnr_vt_mix.rpt"

[power]
mode = "func"
workload = "test=workload"

# faults of the project's own checks, run by the release
# The routed database and the views are taken as built (make -o), so that a check reads the planted file and
# make does not run the flow or write the views again.

# four-state reset check
[[fault]]
name = "unreset_out_eof"
patch = "tests/faults/unreset_out_eof.patch"
command = "scripts/four_state.sh"
says = "four_state: FAIL out_eof is unknown"
release = true

# Vt mix of the routed database
[[fault]]
name = "slvt_everywhere"
build = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make -o final vt-mix"
says = "vt_mix: FAIL SLVT share"
release = true
needs = ["build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb"]

# shift through every chain
[[fault]]
name = "broken_chain"
build = "openroad -no_init -no_splash -exit tests/faults/broken_chain.tcl"
command = "make -o final scan-shift"
says = "scan_shift: FAIL chain 3"
release = true
needs = ["build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb"]

# balance of the aclk and clk trees
[[fault]]
name = "slow_aclk_root"
build = "openroad -no_init -no_splash -exit tests/faults/slow_aclk_root.tcl"
command = "make -o final clock-report"
says = "clock_report: FAIL aclk and clk mean arrivals differ"
release = true
needs = ["build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb", "build/flow/results/asap7/sucrose_mfnr/scan/6_final.spef"]

# Liberty views against the flat timing
[[fault]]
name = "shifted_setup"
build = "tests/faults/shifted_setup.sh"
command = "make -o views liberty-check"
says = "liberty_check: FAIL SS the view and the flat timing differ"
release = true
needs = ["build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb", "build/views/sucrose_mfnr_SS.spef", "build/views/sucrose_mfnr_FF.spef"]

# abstract against the pin plan and the routed die
[[fault]]
name = "moved_pin"
build = "tests/faults/moved_pin.sh"
command = "make -o views lef-check"
says = "lef_check: FAIL"
release = true
needs = ["build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb"]
