{
  "top": "sucrose_mfnr",
  "files": [
    "rtl/mfnr_clock_gate.sv",
    "rtl/mfnr_delay.sv",
    "rtl/mfnr_sram_256x128.sv",
    "rtl/mfnr_sram_256x64.sv",
    "rtl/mfnr_ingress.sv",
    "rtl/mfnr_line_buffer.sv",
    "rtl/mfnr_window.sv",
    "rtl/mfnr_local_mean.sv",
    "rtl/mfnr_noise_model.sv",
    "rtl/mfnr_distance.sv",
    "rtl/mfnr_distance_buffer.sv",
    "rtl/mfnr_weight.sv",
    "rtl/mfnr_accumulate.sv",
    "rtl/mfnr_reciprocal.sv",
    "rtl/mfnr_normalize.sv",
    "rtl/mfnr_registers.sv",
    "rtl/mfnr_config_shadow.sv",
    "rtl/sucrose_mfnr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mfnr_tb",
    "files": ["tb/mfnr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=bubbles", "+test=borders", "+test=back_to_back", "+test=update",
                 "+test=resets", "+test=errors", "+test=extremes", "+test=knots", "+test=axi", "+test=shift"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfnr_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sucrose_mfnr_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
