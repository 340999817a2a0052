{
  "top": "nqg",
  "files": [
    "rtl/nqg_pkg.sv",
    "rtl/handshake_source.sv",
    "rtl/handshake_destination.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/fixed_to_fp32.sv",
    "rtl/fp32_to_bf16.sv",
    "rtl/norm_unit_clock_enable.sv",
    "rtl/norm_unit.sv",
    "rtl/activation_ingress.sv",
    "rtl/block_quantizer.sv",
    "rtl/square_sum_clock_enable.sv",
    "rtl/square_sum.sv",
    "rtl/vector_descriptor_clock_enable.sv",
    "rtl/front_end.sv",
    "rtl/activation_store.sv",
    "rtl/scale_store.sv",
    "rtl/weight_ingress.sv",
    "rtl/activation_slot_clock_enable.sv",
    "rtl/activation_broadcast.sv",
    "rtl/mac_lane.sv",
    "rtl/row_scale_clock_enable.sv",
    "rtl/block_sum_bank.sv",
    "rtl/scale_accumulate.sv",
    "rtl/partial_row_clock_enable.sv",
    "rtl/partial_bank.sv",
    "rtl/row_finish.sv",
    "rtl/result_entry_clock_enable.sv",
    "rtl/result_output_clock_enable.sv",
    "rtl/result_egress.sv",
    "rtl/gemv.sv",
    "rtl/register_file.sv",
    "rtl/engine_control.sv",
    "rtl/nqg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nqg_tb",
    "files": [
      "tb/nqg_model_pkg.sv",
      "tb/nqg_job_pkg.sv",
      "tb/nqg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=strips",
      "+test=specials",
      "+test=framing",
      "+test=registers +pclk_ns=0.6",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep +step=1",
      "+test=nonfinite_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nqg_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/nqg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrix_cycles",
    "claimed": 32832
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
