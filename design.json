{
  "top": "izola_rms",
  "files": [
    "rtl/izola_remosaic_pkg.sv",
    "rtl/izola_clock_gate.sv",
    "rtl/izola_reset_sync.sv",
    "rtl/izola_sync.sv",
    "rtl/izola_sram_line.sv",
    "rtl/izola_sram_gain.sv",
    "rtl/izola_regs.sv",
    "rtl/izola_frame_ctrl.sv",
    "rtl/izola_gain_table.sv",
    "rtl/izola_xtalk.sv",
    "rtl/izola_line_buffer.sv",
    "rtl/izola_window.sv",
    "rtl/izola_binner.sv",
    "rtl/izola_gradient.sv",
    "rtl/izola_direction_select.sv",
    "rtl/izola_interpolator.sv",
    "rtl/izola_output.sv",
    "rtl/izola_rms.sv"
  ],
  "inc": [],
  "defines": ["IZOLA_REV_BASE"],
  "clocks": [
    {"port": "pix_clk", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "cfg_clk", "period_ns": 16.94, "target_ns": 16.94}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "izola_rms_tb",
    "files": ["tb/izola_rms_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=rm_small", "+test=bn_small", "+test=rm_full", "+test=bn_full", "+test=rm_edges", "+test=workload",
                 "+test=gain_seq", "+test=pix_reset", "+test=cfg_reset", "+test=axi", "+test=errors", "+test=gaps"]
  },
  "spec": "doc/specification.rst",
  "model": "model/izola_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/izola_rms/setup.tcl", "sdc": ["constraints/izola_rms.func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": 3.0},
  "lineage": {"kind": "own", "documents": []}
}
