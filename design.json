{
  "top": "amethyst_str",
  "files": [
    "rtl/str_pkg.sv",
    "rtl/str_sync.sv",
    "rtl/str_reset_sync.sv",
    "rtl/str_clock_gate.sv",
    "rtl/str_regfile_64x64.sv",
    "rtl/str_table_256x32.sv",
    "rtl/str_ring_node.sv",
    "rtl/str_lane_fifo.sv",
    "rtl/str_index_mu.sv",
    "rtl/str_farrow.sv",
    "rtl/str_mm_detector.sv",
    "rtl/str_interp_bank.sv",
    "rtl/str_lane_regs.sv",
    "rtl/str_lane.sv",
    "rtl/str_desc_queue.sv",
    "rtl/str_correlator.sv",
    "rtl/str_burst_ctl.sv",
    "rtl/str_delay_line.sv",
    "rtl/str_riccati.sv",
    "rtl/str_onu_table.sv",
    "rtl/str_tracker.sv",
    "rtl/str_top_regs.sv",
    "rtl/amethyst_str.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "adc0_clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "adc1_clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "adc2_clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "adc3_clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc0_rst_n", "active": "low", "sync": false},
    {"port": "adc1_rst_n", "active": "low", "sync": false},
    {"port": "adc2_rst_n", "active": "low", "sync": false},
    {"port": "adc3_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "amethyst_str_tb", "files": ["tb/amethyst_str_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 10,
            "plusargs": ["+test=workload", "+test=reset_values,phases", "+test=ppm", "+test=reset_core", "+test=reset_adc",
                         "+test=reset_ring", "+test=reset_all +seed=1", "+test=reset_all +seed=2",
                         "+test=back_to_back,desc_lead,max_len_cut", "+test=close_windows", "+test=replay",
                         "+test=ring"]},
  "spec": "doc/plan.rst",
  "model": "model/amethyst",
  "macros": ["fakeregfile_64x64", "fakeram7_256x32", "str_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/amethyst_str/config.mk", "sdc": ["constraints/amethyst_str.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
