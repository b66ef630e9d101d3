{
  "top": "pic_engine",
  "files": [
    "build/eco2/source/rtl/clock_gate.v",
    "build/eco2/source/rtl/mem_collar_sp.v",
    "build/eco2/source/rtl/mem_collar_tp.v",
    "build/eco2/source/rtl/mul18.v",
    "build/eco2/source/rtl/mul_array.v",
    "build/eco2/source/rtl/hold_chain.v",
    "build/eco2/source/rtl/rsqrt_table.v",
    "build/eco2/source/rtl/gather.v",
    "build/eco2/source/rtl/boris.v",
    "build/eco2/source/rtl/mover.v",
    "build/eco2/source/rtl/zigzag.v",
    "build/eco2/source/rtl/deposit.v",
    "build/eco2/source/rtl/push_pipe.v",
    "build/eco2/source/rtl/tile_ingress.v",
    "build/eco2/source/rtl/tile_ctrl.v",
    "build/eco2/source/rtl/tile_egress.v",
    "build/eco2/source/rtl/mbist_ctrl.v",
    "build/eco2/source/rtl/push_tile.v",
    "build/eco2/source/rtl/sync_cell.v",
    "build/eco2/source/rtl/reset_sync.v",
    "build/eco2/source/rtl/cdc_handshake.v",
    "build/eco2/source/rtl/ingress_parser.v",
    "build/eco2/source/rtl/dispatcher.v",
    "build/eco2/source/rtl/row_bus.v",
    "build/eco2/source/rtl/egress_merge.v",
    "build/eco2/source/rtl/egress_packer.v",
    "build/eco2/source/rtl/metal_revision.v",
    "build/eco2/source/rtl/apb_regs.v",
    "build/eco2/source/rtl/core_regs.v",
    "build/eco2/source/rtl/bist_top.v",
    "build/eco2/source/rtl/pic_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "pic_engine_tb",
    "files": [
      "build/eco2/source/tb/pic_engine_tb.sv"
    ],
    "inc": [
      "build/eco2/source/tb"
    ],
    "data": [
      "build/eco2/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=top_workload +multipliers=6 +case_dir=build/eco2/source/tests/cases",
      "+test=traffic,overflow_clear_meet +case=top_fewblocks,top_overflow +ready_percent=70 +gap_percent=10 +seed=2 +case_dir=build/eco2/source/tests/cases",
      "+test=traffic,units +case=top_sequential,top_units +seed=3 +case_dir=build/eco2/source/tests/cases",
      "+test=ninth +case=top_ninth +case_dir=build/eco2/source/tests/cases",
      "+test=framing,units_clear +case=top_framing,top_units +ready_percent=80 +seed=4 +case_dir=build/eco2/source/tests/cases",
      "+test=bist +stuck_macro=u_ram +stuck_addr=21 +stuck_bit=60 +stuck_value=1 +case_dir=build/eco2/source/tests/cases",
      "+test=bist +stuck_macro=u_tile_3.u_pbuf_1.u_ram +stuck_addr=200 +stuck_bit=77 +stuck_value=1 +case_dir=build/eco2/source/tests/cases",
      "+test=bist_busy +case=top_fewblocks +case_dir=build/eco2/source/tests/cases",
      "+test=egress_hold,overflow_clear +case=top_fewblocks,top_overflow +seed=5 +case_dir=build/eco2/source/tests/cases",
      "+test=reset_core,units_reset,overflow_clear_reset +case=top_fewblocks,top_units,top_overflow +seed=6 +case_dir=build/eco2/source/tests/cases",
      "+test=reset_apb,reset_apb_clear,overflow_clear_presetn +case=top_fewblocks,top_units,top_overflow +pclk_ns=9.97 +seed=7 +case_dir=build/eco2/source/tests/cases",
      "+test=reset_both +case=top_fewblocks +pclk_phase_ns=3.71 +seed=8 +case_dir=build/eco2/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/source/model/pic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "push_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "particle_slots",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
