{
  "top": "bp_slice",
  "files": [
    "rtl/bp_clock_gate.sv",
    "rtl/bp_sync.sv",
    "rtl/bp_reset_sync.sv",
    "rtl/bp_ahb_bridge.sv",
    "rtl/bp_regs.sv",
    "rtl/bp_loader.sv",
    "rtl/bp_row_bank.sv",
    "rtl/bp_xbar.sv",
    "rtl/bp_seq.sv",
    "rtl/bp_sincos.sv",
    "rtl/bp_reciprocal.sv",
    "rtl/bp_pi_window.sv",
    "rtl/bp_colgeom.sv",
    "rtl/bp_lane.sv",
    "rtl/bp_accum.sv",
    "rtl/bp_acc_bank.sv",
    "rtl/bp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.832, "target_ns": 0.832},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bp_slice_tb",
    "files": ["tb/tb_ahb_manager.sv", "tb/tb_projection_source.sv", "tb/tb_voxel_sink.sv", "tb/tb_port_rules.sv", "tb/bp_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=gaps +seed=1", "+test=saturated +seed=2", "+test=conflict", "+test=edges",
                 "+test=saturate", "+test=malformed", "+test=twotiles", "+test=ahb", "+test=reset_compute",
                 "+test=reset_fabric", "+test=pause"]
  },
  "spec": "doc/plan.rst",
  "model": "model/bp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_updates_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
