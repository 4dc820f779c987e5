{
  "top": "flm",
  "files": [
    "rtl/flm_clock_gate.sv",
    "rtl/flm_clock_mux.sv",
    "rtl/flm_sync.sv",
    "rtl/flm_reset_sync.sv",
    "rtl/flm_sram_128x64.sv",
    "rtl/flm_ingress.sv",
    "rtl/flm_packer.sv",
    "rtl/flm_crc.sv",
    "rtl/flm_replay_bank.sv",
    "rtl/flm_replay_ctrl.sv",
    "rtl/flm_mapper.sv",
    "rtl/flm_shifter.sv",
    "rtl/flm_distributor.sv",
    "rtl/flm_lane.sv",
    "rtl/flm_counters.sv",
    "rtl/flm_regs.sv",
    "rtl/flm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "flm_tb",
    "files": ["tb/flm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_x2",
      "+test=rate_x1",
      "+test=nak",
      "+test=lanes",
      "+test=replay",
      "+test=drain",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=ingress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/flm_func.sdc", "constraints/flm_shift.sdc"]},
  "goal": {"figure": "bench_x4_cycles_per_flit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
