{
  "top": "amrum_spf",
  "files": [
    "rtl/spf_clock_gate.sv",
    "rtl/spf_sync.sv",
    "rtl/spf_reset_sync.sv",
    "rtl/spf_table_ram.sv",
    "rtl/spf_frag_ram.sv",
    "rtl/spf_stream_in.sv",
    "rtl/spf_table_lane.sv",
    "rtl/spf_window_and.sv",
    "rtl/spf_cand_queue.sv",
    "rtl/spf_extractor.sv",
    "rtl/spf_verify.sv",
    "rtl/spf_hit_queue.sv",
    "rtl/spf_regs.sv",
    "rtl/spf_reg_port.sv",
    "rtl/amrum_spf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "amrum_spf_tb",
    "files": ["tb/amrum_spf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=flood",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=reg_reset",
      "+test=registers",
      "+test=table_load",
      "+test=boundaries"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spf_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/amrum_spf/setup.tcl", "sdc": ["constraints/amrum_spf.func.sdc"]},
  "goal": {"figure": "bench_scan_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
