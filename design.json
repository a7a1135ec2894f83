{
  "top": "facade_fsd",
  "files": [
    "rtl/facade_fsd_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/input_port.sv",
    "rtl/packet_decoder.sv",
    "rtl/config_registers.sv",
    "rtl/history.sv",
    "rtl/acquisition.sv",
    "rtl/pn_generator.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/peak_search.sv",
    "rtl/pass_control.sv",
    "rtl/tap_store.sv",
    "rtl/rebuild_store.sv",
    "rtl/output_path.sv",
    "rtl/walsh_correlator.sv",
    "rtl/status_packer.sv",
    "rtl/facade_fsd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "facade_fsd_tb",
    "files": ["tb/facade_fsd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pn420",
      "+test=pn595",
      "+test=pn945_clip",
      "+test=reset",
      "+test=packets",
      "+test=midpass_15",
      "+test=midpass_16",
      "+test=mode_change",
      "+test=si",
      "+test=estimation",
      "+test=unlocked"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/facade_fsd.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
