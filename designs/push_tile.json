{
  "top": "push_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/mem_collar_sp.v",
    "rtl/mem_collar_tp.v",
    "rtl/mul18.v",
    "rtl/mul_array.v",
    "rtl/hold_chain.v",
    "rtl/rsqrt_table.v",
    "rtl/gather.v",
    "rtl/boris.v",
    "rtl/mover.v",
    "rtl/zigzag.v",
    "rtl/deposit.v",
    "rtl/push_pipe.v",
    "rtl/tile_ingress.v",
    "rtl/tile_ctrl.v",
    "rtl/tile_egress.v",
    "rtl/mbist_ctrl.v",
    "rtl/push_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "push_tile_tb",
    "files": [
      "tb/push_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=tile_basic +multipliers=6",
      "+test=traffic +case=tile_corner +drain_percent=60 +gap_percent=20 +seed=2",
      "+test=traffic +case=tile_outside +drain_percent=85 +seed=3",
      "+test=traffic +case=tile_onecell +drain_percent=90 +seed=4",
      "+test=traffic +case=tile_short +drain_percent=50 +gap_percent=30 +seed=5",
      "+test=stall +case=tile_basic +drain_percent=40 +seed=6",
      "+test=bist +case=tile_short",
      "+test=bist +stuck_macro=u_field.u_ram +stuck_addr=255 +stuck_bit=127 +stuck_value=1",
      "+test=bist +stuck_macro=u_pbuf_1.u_ram +stuck_addr=200 +stuck_bit=100 +stuck_value=0",
      "+test=bist +stuck_macro=u_bank_2.u_ram +stuck_addr=37 +stuck_bit=5 +stuck_value=1",
      "+test=reset +case=tile_short +drain_percent=70 +seed=7",
      "+test=gated_reset,read_at_clear +case=tile_short"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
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
