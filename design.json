{
  "top": "sorong_bst",
  "files": [
    "rtl/sbst_adder.sv",
    "rtl/sbst_apb_registers.sv",
    "rtl/sbst_assembly.sv",
    "rtl/sbst_axis_input.sv",
    "rtl/sbst_axis_output.sv",
    "rtl/sbst_carry_save_tree.sv",
    "rtl/sbst_clock_gate.sv",
    "rtl/sbst_complex_multiplier.sv",
    "rtl/sbst_config_sync.sv",
    "rtl/sbst_conjugate_multiplier.sv",
    "rtl/sbst_control.sv",
    "rtl/sbst_cordic.sv",
    "rtl/sbst_correction.sv",
    "rtl/sbst_cross_spectrum.sv",
    "rtl/sbst_divider.sv",
    "rtl/sbst_fit.sv",
    "rtl/sbst_forward_fft.sv",
    "rtl/sbst_inverse_fft.sv",
    "rtl/sbst_overlap_buffer.sv",
    "rtl/sbst_reset_sync.sv",
    "rtl/sbst_sdf_stage.sv",
    "rtl/sbst_sram_1r1w.sv",
    "rtl/sbst_status_sync.sv",
    "rtl/sbst_synchronizer.sv",
    "rtl/sbst_tap_table.sv",
    "rtl/sbst_twiddle_forward_w16.sv",
    "rtl/sbst_twiddle_forward_w64.sv",
    "rtl/sbst_twiddle_inverse_w128.sv",
    "rtl/sbst_twiddle_inverse_w32.sv",
    "rtl/sbst_twiddle_inverse_w8.sv",
    "rtl/sbst_twiddle_stage.sv",
    "rtl/sorong_bst.sv",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/macros/fakeregfile_32x46.v",
    "rtl/macros/fakeregfile_128x64.v"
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
