{
  "top": "dfu_top",
  "files": [
    "build/b17/eco/rtl/common/dfu_pkg.sv",
    "build/b17/eco/rtl/common/dfu_bank_ram.sv",
    "build/b17/eco/rtl/common/dfu_clock_gate.sv",
    "build/b17/eco/rtl/common/dfu_reset_sync.sv",
    "build/b17/eco/rtl/common/dfu_sync.sv",
    "build/b17/eco/rtl/common/dfu_window_ram.sv",
    "build/b17/eco/rtl/part/dfu_part.sv",
    "build/b17/eco/rtl/part/dfu_part_blur.sv",
    "build/b17/eco/rtl/part/dfu_part_credits.sv",
    "build/b17/eco/rtl/part/dfu_part_egress.sv",
    "build/b17/eco/rtl/part/dfu_part_ingress.sv",
    "build/b17/eco/rtl/part/dfu_part_normalize.sv",
    "build/b17/eco/rtl/part/dfu_part_rmw.sv",
    "build/b17/eco/rtl/part/dfu_part_schedule.sv",
    "build/b17/eco/rtl/part/dfu_part_share.sv",
    "build/b17/eco/rtl/part/dfu_part_window.sv",
    "build/b17/eco/rtl/top/dfu_back.sv",
    "build/b17/eco/rtl/top/dfu_bank_array.sv",
    "build/b17/eco/rtl/top/dfu_comp.sv",
    "build/b17/eco/rtl/top/dfu_decode.sv",
    "build/b17/eco/rtl/top/dfu_depth.sv",
    "build/b17/eco/rtl/top/dfu_divider.sv",
    "build/b17/eco/rtl/top/dfu_frame_queue.sv",
    "build/b17/eco/rtl/top/dfu_reg_bridge.sv",
    "build/b17/eco/rtl/top/dfu_reg_file.sv",
    "build/b17/eco/rtl/top/dfu_revision.sv",
    "build/b17/eco/rtl/top/dfu_reg_port.sv",
    "build/b17/eco/rtl/top/dfu_rgb.sv",
    "build/b17/eco/rtl/top/dfu_slicer.sv",
    "build/b17/eco/rtl/top/dfu_slicer_blend.sv",
    "build/b17/eco/rtl/top/dfu_splat_in.sv",
    "build/b17/eco/rtl/top/dfu_station.sv",
    "build/b17/eco/rtl/top/dfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfu_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "models/fakeram_256x64.sv",
      "build/b17/eco/tb/dfu_tb_pkg.sv",
      "build/b17/eco/tb/dfu_tb_reg_master.sv",
      "build/b17/eco/tb/dfu_tb_reg_monitor.sv",
      "build/b17/eco/tb/dfu_tb_reset_monitor.sv",
      "build/b17/eco/tb/dfu_tb_scoreboard.sv",
      "build/b17/eco/tb/dfu_tb_sink.sv",
      "build/b17/eco/tb/dfu_tb_source.sv",
      "build/b17/eco/tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_rev3"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=stalls +seed=1",
      "+test=workload",
      "+test=settings",
      "+test=tail,floor_levels",
      "+test=stale,floor_edges",
      "+test=markers,backpressure",
      "+test=main_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=regs",
      "+test=pressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/b17/eco/model/dfu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "dfu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfu_top_1333_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
