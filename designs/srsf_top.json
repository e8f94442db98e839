{
  "top": "srsf_top",
  "files": [
    "rtl/srsf_pkg.sv",
    "rtl/srsf_clock_gate.sv",
    "rtl/srsf_sram_256x64.sv",
    "rtl/srsf_sync.sv",
    "rtl/srsf_reset_sync.sv",
    "rtl/srsf_ingress.sv",
    "rtl/srsf_slice_store.sv",
    "rtl/srsf_read_path.sv",
    "rtl/srsf_lane.sv",
    "rtl/srsf_energy_out.sv",
    "rtl/srsf_hold_port.sv",
    "rtl/srsf_ru_ctrl.sv",
    "rtl/srsf_ru.sv",
    "rtl/srsf_ahb_slave.sv",
    "rtl/srsf_cdc_handshake.sv",
    "rtl/srsf_regs.sv",
    "rtl/srsf_bseq_table.sv",
    "rtl/srsf_corr_seq.sv",
    "rtl/srsf_energy_sum.sv",
    "rtl/srsf_sorter.sv",
    "rtl/srsf_combiner.sv",
    "rtl/srsf_egress.sv",
    "rtl/srsf_passthru.sv",
    "rtl/srsf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "fabric_clk", "period_ns": 1.4286, "target_ns": 1.4286}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "srsf_tb",
    "files": ["tb/srsf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=combs +seed=2",
      "+test=small +seed=3",
      "+test=modes +seed=4",
      "+test=backpressure +seed=5",
      "+test=config +seed=6",
      "+test=race +seed=7",
      "+test=sections +seed=8",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=crossing +seed=11",
      "+test=powerup +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srsf_model.py",
  "macros": ["fakeram_256x64", "srsf_ru"],
  "platform": "asap7",
  "flow": {
    "config": "flow/srsf_top/config.mk",
    "sdc": ["constraints/srsf_top_flow.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
