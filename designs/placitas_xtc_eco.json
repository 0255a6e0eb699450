{
  "top": "placitas_xtc",
  "files": [
    "build/eco/src/rtl/xtc_pkg.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/adc_capture.sv",
    "build/eco/src/rtl/dark_subtract.sv",
    "build/eco/src/rtl/integrator.sv",
    "build/eco/src/rtl/set_fifo.sv",
    "build/eco/src/rtl/window.sv",
    "build/eco/src/rtl/unmixer.sv",
    "build/eco/src/rtl/update_offer.sv",
    "build/eco/src/rtl/part_config.sv",
    "build/eco/src/rtl/xtc_partition.sv",
    "build/eco/src/rtl/coef_bank.sv",
    "build/eco/src/rtl/seq_input.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/frame_ctrl.sv",
    "build/eco/src/rtl/bank_ctrl.sv",
    "build/eco/src/rtl/lms_engine.sv",
    "build/eco/src/rtl/lms_slice.sv",
    "build/eco/src/rtl/pixel_out.sv",
    "build/eco/src/rtl/placitas_xtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pix_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pix_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pix_clk2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pix_clk3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "placitas_xtc_tb",
    "files": [
      "build/eco/src/tb/fakeram_256x128.sv",
      "build/eco/src/tb/xtc_model_pkg.sv",
      "build/eco/src/tb/placitas_xtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_min +seed=3",
      "+test=lms +seed=4",
      "+test=regload +seed=5",
      "+test=swap +seed=6",
      "+test=disable +seed=7",
      "+test=realign +seed=8",
      "+test=edges +seed=9",
      "+test=dither +seed=10",
      "+test=core_reset +seed=11",
      "+test=joins +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/xtc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "xtc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/placitas_xtc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
