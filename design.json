{
  "top": "ted",
  "files": [
    "rtl/ted_clock_gate.sv",
    "rtl/ted_sync.sv",
    "rtl/ted_reset_sync.sv",
    "rtl/ted_sram.sv",
    "rtl/ted_capture.sv",
    "rtl/ted_ring.sv",
    "rtl/ted_fetch.sv",
    "rtl/ted_lane.sv",
    "rtl/ted_accum.sv",
    "rtl/ted_det.sv",
    "rtl/ted_norm.sv",
    "rtl/ted_atan.sv",
    "rtl/ted_loop.sv",
    "rtl/ted_version.sv",
    "rtl/ted_apb.sv",
    "rtl/ted_cdc.sv",
    "rtl/ted_ctrl.sv",
    "rtl/ted.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ted_tb",
    "files": ["tb/ted_ref_pkg.sv", "tb/ted_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_spectra.memh", "tests/cases/model_expect.memh"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=idle",
      "+test=acquisition",
      "+test=windows",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=framing",
      "+test=review",
      "+test=model",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ted_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ted.sdc"]},
  "goal": {"figure": "bench_cycles_per_spectrum", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
