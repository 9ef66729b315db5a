{
  "top": "sorong_bst",
  "files": [
    "build/eco/rtl/sbst_adder.sv",
    "build/eco/rtl/sbst_apb_registers.sv",
    "build/eco/rtl/sbst_assembly.sv",
    "build/eco/rtl/sbst_axis_input.sv",
    "build/eco/rtl/sbst_axis_output.sv",
    "build/eco/rtl/sbst_carry_save_tree.sv",
    "build/eco/rtl/sbst_clock_gate.sv",
    "build/eco/rtl/sbst_complex_multiplier.sv",
    "build/eco/rtl/sbst_config_sync.sv",
    "build/eco/rtl/sbst_conjugate_multiplier.sv",
    "build/eco/rtl/sbst_control.sv",
    "build/eco/rtl/sbst_cordic.sv",
    "build/eco/rtl/sbst_correction.sv",
    "build/eco/rtl/sbst_cross_spectrum.sv",
    "build/eco/rtl/sbst_divider.sv",
    "build/eco/rtl/sbst_fit.sv",
    "build/eco/rtl/sbst_forward_fft.sv",
    "build/eco/rtl/sbst_inverse_fft.sv",
    "build/eco/rtl/sbst_overlap_buffer.sv",
    "build/eco/rtl/sbst_reset_sync.sv",
    "build/eco/rtl/sbst_sdf_stage.sv",
    "build/eco/rtl/sbst_sram_1r1w.sv",
    "build/eco/rtl/sbst_status_sync.sv",
    "build/eco/rtl/sbst_synchronizer.sv",
    "build/eco/rtl/sbst_tap_table.sv",
    "build/eco/rtl/sbst_twiddle_forward_w16.sv",
    "build/eco/rtl/sbst_twiddle_forward_w64.sv",
    "build/eco/rtl/sbst_twiddle_inverse_w128.sv",
    "build/eco/rtl/sbst_twiddle_inverse_w32.sv",
    "build/eco/rtl/sbst_twiddle_inverse_w8.sv",
    "build/eco/rtl/sbst_twiddle_stage.sv",
    "build/eco/rtl/sorong_bst.sv",
    "build/eco/rtl/macros/fakeregfile_64x64.v",
    "build/eco/rtl/macros/fakeregfile_32x46.v",
    "build/eco/rtl/macros/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorong_bst_tb",
    "files": [
      "tb/sorong_bst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sink_half",
      "+test=backpressure",
      "+test=gaps",
      "+test=offset31",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=fit_swap",
      "+test=clipped",
      "+test=record",
      "+test=offset_change",
      "+test=cross_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbst_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sorong_bst_func.sdc",
      "constraints/sorong_bst_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
