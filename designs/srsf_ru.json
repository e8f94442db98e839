{
  "top": "srsf_ru",
  "files": [
    "rtl/srsf_pkg.sv",
    "rtl/srsf_clock_gate.sv",
    "rtl/srsf_sram_256x64.sv",
    "rtl/srsf_ingress.sv",
    "rtl/srsf_slice_store.sv",
    "rtl/srsf_read_path.sv",
    "rtl/srsf_lane.sv",
    "rtl/srsf_energy_out.sv",
    "rtl/srsf_hold_port.sv",
    "rtl/srsf_ru_ctrl.sv",
    "rtl/srsf_ru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "srsf_ru_tb",
    "files": ["tb/srsf_ru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=comb2",
      "+test=comb4",
      "+test=small",
      "+test=shifts",
      "+test=saturate",
      "+test=sections",
      "+test=late",
      "+test=handshake",
      "+test=reset",
      "+test=window",
      "+test=header_only +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srsf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/srsf_ru/config.mk",
    "sdc": ["constraints/srsf_ru_flow.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
