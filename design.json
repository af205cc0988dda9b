{
  "top": "jonquil_ccu",
  "files": [
    "rtl/ccu_sync.sv",
    "rtl/ccu_reset_sync.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_clock_mux.sv",
    "rtl/ccu_sram.sv",
    "rtl/ccu_pll.sv",
    "rtl/ccu_clock_root.sv",
    "rtl/ccu_pll_ctrl.sv",
    "rtl/ccu_revision_bit.sv",
    "rtl/ccu_apb.sv",
    "rtl/ccu_irq.sv",
    "rtl/ccu_regs.sv",
    "rtl/ccu_watchdog.sv",
    "rtl/ccu_sequencer.sv",
    "rtl/ccu_unload.sv",
    "rtl/ccu_compress.sv",
    "rtl/ccu_pack.sv",
    "rtl/ccu_crc.sv",
    "rtl/ccu_image_mem.sv",
    "rtl/ccu_dump.sv",
    "rtl/jonquil_ccu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pll_ref_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "ccu_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "jonquil_ccu_tb",
    "files": ["model/ccu_ref_model.sv", "tb/jonquil_ccu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=freeze_release",
      "+test=resets",
      "+test=pll_frozen",
      "+test=unload_release",
      "+test=order",
      "+test=cycles",
      "+test=held_image",
      "+test=capacity",
      "+test=interrupts",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccu_ref_model.sv",
  "macros": ["fakeram_256x64", "ccu_pll"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/jonquil_ccu_func.sdc"]},
  "goal": {"figure": "bench_dump_slices_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
