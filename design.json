{
  "top": "bolide_vcu",
  "files": [
    "rtl/vcu_ecc_pkg.sv",
    "rtl/vcu_sync.sv",
    "rtl/vcu_clock_gate.sv",
    "rtl/vcu_sram_256x64.sv",
    "rtl/vcu_sram_128x64.sv",
    "rtl/vcu_fifo.sv",
    "rtl/vcu_ecc_encode.sv",
    "rtl/vcu_ecc_decode.sv",
    "rtl/vcu_pending_map.sv",
    "rtl/vcu_race_window.sv",
    "rtl/vcu_trk_lane.sv",
    "rtl/vcu_dir_lane.sv",
    "rtl/vcu_walk_ctrl.sv",
    "rtl/vcu_link_intake.sv",
    "rtl/vcu_rsp_queue.sv",
    "rtl/vcu_poison_queue.sv",
    "rtl/vcu_hp_req.sv",
    "rtl/vcu_viral.sv",
    "rtl/vcu_apb.sv",
    "rtl/vcu_regs.sv",
    "rtl/vcu_mbist.sv",
    "rtl/bolide_vcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "bolide_vcu_tb",
    "files": [
      "tb/models/vcu_macro_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/vcu_ref_model.sv",
      "tb/vcu_link_model.sv",
      "tb/vcu_hp_model.sv",
      "tb/vcu_mc_model.sv",
      "tb/vcu_apb_master.sv",
      "tb/bolide_vcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=sweep_clean",
      "+test=sweep_full",
      "+test=workload",
      "+test=race",
      "+test=alloc_mask",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ecc",
      "+test=bist",
      "+test=second_failure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vcu_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/mbist.sdc"]
  },
  "goal": {"figure": "sweep_full_cycles_per_entry", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
