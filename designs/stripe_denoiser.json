{
  "top": "stripe_denoiser",
  "files": [
    "rtl/melodica_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/stripe/detail_delay.sv",
    "rtl/stripe/lift_column_forward.sv",
    "rtl/stripe/lift_column_inverse.sv",
    "rtl/stripe/lift_row_forward.sv",
    "rtl/stripe/lift_row_inverse.sv",
    "rtl/stripe/mbist_engine.sv",
    "rtl/stripe/shrink_engine.sv",
    "rtl/stripe/shrink_scheduler.sv",
    "rtl/stripe/stripe_input.sv",
    "rtl/stripe/stripe_output.sv",
    "rtl/stripe/stripe_schedule.sv",
    "rtl/stripe/weight_store.sv",
    "rtl/stripe/window_rows.sv",
    "rtl/stripe/stripe_denoiser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "melodica_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/sram_256x256.sv",
      "rtl/top/clock_control.sv",
      "rtl/top/csr.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/pixel_input.sv",
      "rtl/top/pixel_output.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/row_merger.sv",
      "rtl/top/row_scheduler.sv",
      "rtl/top/row_splitter.sv",
      "rtl/top/weight_broadcast.sv",
      "rtl/top/melodica_nr.sv",
      "tb/melodica_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_stripe0",
    "plusargs": [
      "+test=workload",
      "+test=preview",
      "+test=sizes",
      "+test=identity",
      "+test=switch",
      "+test=resets",
      "+test=weights",
      "+test=mbist",
      "+test=mbist_faults +sram_fault0=u_stripe0,u_weights,stuck0,37,201 +sram_fault1=u_stripe1,g_ring[2].g_macro[2],neighbours,90,20 +sram_fault2=u_stripe2,u_window_rows.u_level1,coupled,51,7,51,6 +sram_fault3=u_input_buffer1,u_macro,stuck1,200,100 +sram_fault4=u_output_buffer0,u_macro,coupled,11,5,10,5",
      "+test=backpressure",
      "+test=malformed",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/melodica.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/stripe_denoiser_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
