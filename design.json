{
  "top": "cathode_readout",
  "files": [
    "rtl/crb_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/event_buffer.sv",
    "rtl/intake_lane.sv",
    "rtl/candidate_loop.sv",
    "rtl/track_history.sv",
    "rtl/accept_queue.sv",
    "rtl/frame_builder.sv",
    "rtl/output_stage.sv",
    "rtl/control_registers.sv",
    "rtl/cathode_readout.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "aclk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cathode_readout_tb",
    "files": ["tb/crb_model.sv", "tb/cathode_readout_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=normal", "+test=deadtime", "+test=workload", "+test=bursts", "+test=window", "+test=filling", "+test=backpressure", "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=frontend", "+test=registers"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/crb_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_accept_rate_khz", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
