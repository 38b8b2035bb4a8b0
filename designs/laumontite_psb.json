{
  "top": "laumontite_psb",
  "files": [
    "rtl/psb_pkg.sv",
    "rtl/laumontite_psb.sv",
    "rtl/psb_allocator.sv",
    "rtl/psb_apb_bridge.sv",
    "rtl/psb_apb_regs.sv",
    "rtl/psb_bank_pair.sv",
    "rtl/psb_clock_gate.sv",
    "rtl/psb_completion_queue.sv",
    "rtl/psb_descriptor_queue.sv",
    "rtl/psb_dispatch.sv",
    "rtl/psb_gearbox.sv",
    "rtl/psb_ingress.sv",
    "rtl/psb_partition.sv",
    "rtl/psb_read_path.sv",
    "rtl/psb_reset_sync.sv",
    "rtl/psb_sequencer.sv",
    "rtl/psb_sram_256x128.sv",
    "rtl/psb_sram_256x64.sv",
    "rtl/psb_sync.sv",
    "rtl/psb_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laumontite_psb_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/psb_ref_model.sv",
      "tb/psb_channel_model.sv",
      "tb/laumontite_psb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=retry",
      "+test=reservation",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=queues",
      "+test=latency",
      "+test=errors",
      "+test=dispatch",
      "+test=model_cases +cases=model_release_same_cycle,model_reserve_bound,model_reserve_sum,wp_first_attempt,wp_reissue,wp_fail_clear,wp_limit_zero,wp_after_pass,wp_double_status,model_done_pair,model_plane_bit_odd,model_reject_high_slots,model_confirm_stray_even",
      "+test=write_protect +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/psb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "psb_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/laumontite_psb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
