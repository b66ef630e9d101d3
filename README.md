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

The push tile is **signed off**: a whole run of the sign-off command on its outline for 52% routed
utilization ended in SIGNOFF PASS at commit `e4e2d64`, whose tile layout is that of `6017c16`
(`runs/tile-route-2.rst`). The engine is **not signed off**: its fourth whole run
(`runs/top-signoff-4.rst`, layout of `017a9f1`) passed 28 checks, among them timing in all three modes, drc,
lvs, crossings, gatesim and mutants, and failed three that are not about the layout. One constraint was fixed
in `187a205` and passed in a partial run on the same layout, and `levels` passes in the main checkout beside
the tile's own run; `record` needs a whole run there with `--record`, which this pass did not make. The items still open stand in
`signoff/pending`. This README describes main as of `25fb618`; its figures come from the commit that each
row names.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold also at FF (tile) | setup +23.3 ps at SS, hold +4.8 ps at FF, with extracted parasitics, in every mode | tile sign-off, `e4e2d64` |
| the same, engine | setup +25.8 ps at SS, hold +7.9 ps at FF, with extracted parasitics, in every mode | engine sign-off, `017a9f1` with the constraints of `187a205` |
| the same, across both levels (flat, every tile copy with its SPEF) | setup +6.0 ps at SS, hold +7.6 ps at FF, in all three modes | `make checks-flat`, `017a9f1` |
| APB 100 MHz asynchronous, scan shift 100 MHz | all three modes timed; crossings bounded at 1.0 ns and passed | sign-off of both levels |
| uncertainty 30 ps setup, 8 ps hold; stream 400 ps, APB 5 ns, test 4 ns | held by the sign-off `sdc` check at both levels | tile `6017c16`, engine `187a205` |
| particle interval x multipliers at most 60 | 10 x 6 = 60 | bench `workload`, engine sign-off `017a9f1` |
| full BIST within 12,000 core cycles | 10,362 (engine, over APB, all tiles together); 10,247 (one tile) | engine sign-off `017a9f1`, tile sign-off `e4e2d64` |
| push tile utilization 52% | 51.7% routed (cells, taps and macros over a 135.216 x 135.810 um core) | `make checks-targets`, `6017c16` |
| channels between tiles within 12 um | 6.05 um between columns, 8.10 um central channel | `make checks-targets`, `017a9f1` |
| SLVT at most 35% of cells | 7.3% (tile), 4.2% (engine top), 6.5% (engine as placed) | `make checks-targets`, `017a9f1` |
| static IR drop within 3% per rail (1% tile, 2% top) | tile 0.71% (4.9 mV) at 81.5 mW; engine 1.17% on VDD and 1.05% on VSS at 671.9 mW | tile sign-off `6017c16`; engine `--only power,ir`, `017a9f1` |
| four scan chains a tile within 5%, two at the top, 34 at west-edge pins | 1,324 cells in each tile chain; top chains of 7,804 and 7,805 cells; all 34 shifted through in simulation | `make checks-scan checks-targets`, `017a9f1` |
| about 28,000 cells a tile, 12,000 top | tile 23,247 synthesized, 27,083 placed; top 30,886 synthesized (open, see below) | tile sign-off `6017c16`; engine synthesis `695e919` |

`NUM_MULTIPLIERS` is 6. The first synthesis gave 21,008, 22,196 and 23,054 cells for a tile at four, five and
six multipliers; at six the placed tile came nearest the planned 28,000 and meets the throughput goal exactly
(`runs/tile-place-1.rst`). The top logic is far above its estimate: the eight-word queue that each merge node
keeps for its tile (DR-17), the chain and output registers of the merge nodes, the row-bus stages and the port
registers hold about 15,600 registers by themselves.

## RTL freeze

The RTL is frozen as of commit `695e919`, the last change to `rtl/`: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. For the frozen RTL the push tile has
23,247 synthesized cells with 3,903.8 um2 of cell area as synthesized (flip-flops counted as scan cells) and
4,245.8 um2 routed, and 5,149.8 um2 of macros. Its outline at 52% routed utilization is 136.080 x 136.350 um
(core 135.216 x 135.810 um), and the engine's die that follows is 606.960 x 316.980 um. Penafiel-PIC plan,
section RTL freeze, gives the same figures, from which the outline can join the limits as a goal.

## Closed and open

Closed:
- the interface manual, the plan with its derivations, the design review table (DR-1 to DR-17) and the
  integration notes in `doc/`;
- the bit-accurate model and the generated cases in `tests/cases/`;
- the RTL of both levels at full size, one module per file, frozen as of `695e919`;
- both benches pass all their runs on the RTL, with coverage and mutants in CI (tile 100% of lines and
  branches, 30 of 30 and 18 of 20 mutants in control logic; engine 99.4% of lines and 98.9% of branches, 30 of
  30 and 19 of 20, in a CI run on a clean clone of `46cf340`);
- CI runs in 11.5 minutes on six cores beside other work, within the aim of 20 (`runs/ci-time-1.rst`);
- constraints of both levels in `func`, `bist` and `shift`;
- both levels routed to GDS, with a whole sign-off run each in all three modes (tile: SIGNOFF PASS; engine:
  28 checks passed, the three that failed are below);
- the project's own checks on the layouts of `017a9f1`, all passing: scan shift through all 34 chains,
  four-state reset at both levels, the targets (tile utilization 51.7%, channels, SLVT share, chain balance),
  and flat timing across both levels in all three modes at both corners;
- `make` builds the hand-off views of both levels, and `make signoff` rebuilds every level and runs the
  command and the project's checks.

Open (`signoff/pending` lists each with its figure):
- the engine's sign-off: no whole run has been made at the current commit, and `record` holds no figures of
  the engine until one is made with `--record` (the last whole run also failed `constrained`, fixed in
  `187a205` and passed in a partial run, and `levels`, which passes in the main checkout);
- the top logic's size, 30,886 synthesized cells against the plan's ceiling of 24,000;
- the engine's 20,075 hold buffers of 70,527 cells: scan paths between neighbouring cells and input ports
  whose budget reference gets no reconvergence credit, over a top tree about 650 ps deep;
- the engine's control mutant 94 (a collar's BIST write enable stuck at 1) survives, since no input at the
  engine's or the tile's ports can show it (Penafiel-PIC plan, section Test plan); the two reset-bypass
  mutants that survived `44004e2` are caught since `3a38121`;
- checks not run or partly run: the clock-pin slew measurement does not apply, since no SDC limits
  transition on clock paths (`make checks-targets` reports it as N/A); the engine's drc ran on 391 of its
  1,952 windows, as the command samples a large die; the BIST run on the netlists is the sign-off's
  gate-level run of the `bist` runs, and the project has no script of its own for it;
- a weakness the bench review found and left: the ninth-field-tile run limits how late the field tile may be
  taken but, as the interface allows, does not require it to wait for a current tile to leave.

## Running it

The sign-off command `signoff`, installed on the machine, is a tool that this project needs: it judges every
level, and only its SIGNOFF PASS counts as signed off. CI runs `.ci/run`, which calls

```
signoff run signoff/push_tile.toml --only lock,design,bench,coverage,mutants
signoff run signoff/pic_engine.toml --only lock,design,bench,coverage,mutants
make push_tile-ci      # the tile's flow through placement, its checks and the equivalence proof
make early             # the early sign-off of both levels
```

`make` builds both levels to GDS and gathers each level's hand-off views (GDS, LEF, Liberty for each corner,
netlist, SPEF and the mode constraints) in `build/handoff/`. `make signoff` does the same from a clean
checkout, then runs `signoff run` on each level and the project's own checks (`make checks`: scan shift
through all 34 chains, four-state reset, the targets that the command does not measure, and flat timing
across both levels in all three modes at both corners), and fails if any of them fails. `python3
model/gen_cases.py` regenerates the bench cases. The programs behind synthesis, layout, simulation and
equivalence, their versions and the step that each one runs are listed in `tools/README.rst`.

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
