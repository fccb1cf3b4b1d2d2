{
  "top": "fpn_corrector",
  "files": [
    "rtl/fpn_sync.sv",
    "rtl/fpn_reset_sync.sv",
    "rtl/fpn_clock_gate.sv",
    "rtl/fpn_sram_256x64.sv",
    "rtl/fpn_sram_256x128.sv",
    "rtl/fpn_async_fifo.sv",
    "rtl/fpn_map_fill.sv",
    "rtl/fpn_map_store.sv",
    "rtl/fpn_map_decoder.sv",
    "rtl/fpn_map_fifo.sv",
    "rtl/fpn_lane.sv",
    "rtl/fpn_black_tracker.sv",
    "rtl/fpn_lane_slice.sv",
    "rtl/fpn_dark_scale.sv",
    "rtl/fpn_frame_ctrl.sv",
    "rtl/fpn_regs.sv",
    "rtl/fpn_config_cdc.sv",
    "rtl/fpn_status_cdc.sv",
    "rtl/fpn_corrector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fpn_tb",
    "files": ["tb/fpn_tb_pkg.sv", "tb/fpn_tb_pixel_agent.sv", "tb/fpn_tb_map_agent.sv",
              "tb/fpn_tb_control.sv", "tb/fpn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=escapes", "+test=blocks", "+test=tracker",
                 "+test=core_reset", "+test=fabric_reset", "+test=reg_reset", "+test=reset_min",
                 "+test=config", "+test=line_errors", "+test=missing_rule", "+test=missing_resets"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpn_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func_1100.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
