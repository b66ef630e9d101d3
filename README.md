# Penafiel-PIC

Penafiel-PIC is one particle push-and-deposit engine of a plasma simulation accelerator, in ASAP7 at
1.0 GHz. Eight hardened push tiles, each with seven SRAM macros, stand in two rows beside a band of top
logic on the west edge. The engine takes field tiles and particle blocks on a 256-bit ingress stream, gives
each work unit to a free tile by credit, and returns pushed particles and finished current tiles on a
256-bit egress stream. Each tile gathers the field at a particle, applies the Boris rotation, moves the
particle, splits its path into charge-conserving segments and deposits the current into its own banks.

![Routed push tile](doc/images/push_tile_routed.png)

The routed push tile: the field memory and both particle buffers stand along the inner (north) edge, the
four current banks as two back-to-back pairs in the south band, the data pins on the south edge and the clock
at the centre of the north edge. The routed engine is in `doc/images/pic_engine_routed.png`.

## Status

The push tile is **signed off**: a whole run of the sign-off command on it, rebuilt from a clean checkout of
`d3aded1`, ended in SIGNOFF PASS (`runs/tile-signoff-1.rst`). The engine is **not signed off**: it is routed,
with a GDS that merges the eight tiles, but its whole sign-off run has not passed, and the items still open
stand in `signoff/pending`. Figures come from the commit that each row names.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold also at FF (tile) | setup +44.1 ps at SS, hold +9.0 ps at FF, with extracted parasitics, in every mode | tile sign-off, `d3aded1` |
| the same, engine | setup +85.6 ps at SS, hold +5.1 ps at FF, by the flow's own extracted timing | `runs/top-route-1.rst`, `cc830ad` |
| APB 100 MHz asynchronous, scan shift 100 MHz | all three modes timed; crossings bounded at 1.0 ns | tile sign-off |
| uncertainty 30 ps setup, 8 ps hold; stream 400 ps, APB 5 ns, test 4 ns | held by the sign-off `sdc` check (tile) and the early check (both levels) | CI |
| particle interval x multipliers at most 60 | 10 x 6 = 60 | engine bench `test=workload`, `3924412` |
| full BIST within 12,000 core cycles | 10,362 (engine, over APB, all tiles together); 10,247 (one tile) | benches, `3924412` |
| push tile utilization 52% | 54.3% routed (53.0% placed, 52.0% before repair) | tile sign-off; open |
| channels between tiles within 12 um | 6 um between columns, 8 um central channel | `scripts/check_targets.py` |
| SLVT at most 35% of cells | 8.5% (tile), 0.5% (engine top) | placement reports, `03177ed`, `6db2913` |
| static IR drop within 3% per rail (1% tile, 2% top) | tile 0.65% (4.5 mV) at 82.0 mW; engine 2.24% on VDD and 2.57% on VSS against its 2% share (open) | tile sign-off; engine's first whole run, `d3aded1` |
| four scan chains a tile within 5%, two at the top, 34 at west-edge pins | 1,324 cells in each tile chain; top chains of 7,804 and 7,805 cells; all 34 shifted through in simulation | `make checks-scan checks-targets`, `d3aded1` |
| about 28,000 cells a tile, 12,000 top | tile 23,247 synthesized, 27,241 placed; top 31,308 synthesized (open, see below) | tile sign-off; `runs/top-place-3.rst` |

`NUM_MULTIPLIERS` is 6. The first synthesis gave 21,008, 22,196 and 23,054 cells for a tile at four, five and
six multipliers; at six the placed tile came nearest the planned 28,000 and meets the throughput goal exactly
(`runs/tile-place-1.rst`). The top logic is far above its estimate: the eight-word queue that each merge node
keeps for its tile (DR-17), the chain and output registers of the merge nodes, the row-bus stages and the port
registers hold about 15,600 registers by themselves.

## Closed and open

Closed:
- the interface manual, the plan with its derivations, the design review table (DR-1 to DR-17) and the
  integration notes in `doc/`;
- the bit-accurate model and the generated cases in `tests/cases/`;
- the RTL of both levels at full size, one module per file;
- both benches pass all their runs on the RTL, with mutants in CI (engine 30 of 30 and 19 of 20 in control
  logic, tile 30 of 30 and 18 of 20, each survivor explained in the bench commit) and coverage of 100% (tile)
  and 99.4% of lines (engine);
- constraints of both levels in `func`, `bist` and `shift`;
- the push tile through sign-off: SIGNOFF PASS;
- the engine routed, with its GDS.

Open (`signoff/pending` lists each with its figure):
- a whole sign-off run of the engine, which has not passed (`runs/top-signoff-1.rst`: stopped before a
  verdict, timing stopped on a shift constraint since fixed);
- tile utilization of 54.3% against 52%: the outline is derived at 52% before the clock tree and hold repair;
- the top logic's size, 31,308 synthesized cells against the plan's ceiling of 24,000;
- the engine's 24,817 hold buffers, which come from a clock tree about 700 ps deep;
- the engine's IR drop, 2.24% on VDD and 2.57% on VSS against its 2% share;
- coverage is measured (tile 100% of lines and branches, engine 99.4% and 98.9%) but is not yet run in CI, and
  RTL freeze has not been declared;
- flat timing across both levels with extracted parasitics (`make checks-flat`): in `func` at the slow
  corner setup is met by 35.9 ps and hold missed by 17.6 ps across the tile boundary; the other modes and
  corners were not reached.

## Running it

The sign-off command `signoff`, installed on the machine, is a tool that this project needs: it judges every
level, and only its SIGNOFF PASS counts as signed off. CI runs `.ci/run`, which calls

```
signoff run signoff/push_tile.toml --only lock,design,bench,mutants
signoff run signoff/pic_engine.toml --only lock,design,bench,mutants
make push_tile-ci      # the tile's flow through placement, its checks and the equivalence proof
make early             # the early sign-off of both levels
```

`make push_tile-layout` builds the tile to GDS and its views, `make pic_engine-final` the engine, and
`signoff run signoff/NAME.toml` judges a level. The project's own checks are `make checks-scan checks-reset
checks-targets checks-flat`. `python3 model/gen_cases.py` regenerates the bench cases. The programs behind
synthesis, layout, simulation and equivalence, their versions and the step that each one runs are listed in
`tools/README.rst`.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the Verilog of both levels, one module per file |
| `tb/` | the two benches and the simulation models of both SRAM macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, pin, macro, scan, clock tree and routing scripts of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `doc/` | interface manual, plan, design review and integration notes |
