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

The push tile is **signed off**, and the engine is **not signed off** by one check that is not about the
design. One `make signoff` from a clean checkout of `1551e8d` rebuilt both levels from their sources to GDS,
ran the sign-off command with `--record` on each level and then every one of the project's scripts
(`runs/make-signoff-1.rst`). The tile ended in SIGNOFF PASS. The engine passed 30 checks, among them timing in
all three modes at every corner, drc, lvs, crossings, gatesim, bench, coverage, mutants, power, ir and levels,
and failed only `record`, because `signoff/pending` still held the row that waited for the recorded run. That
row has been removed, and `record` has since passed in a partial run against the recorded figures; a whole
engine run without the row is what remains. Every project script passed. `runs/signoff.csv` holds both
levels' figures, and `signoff/pending` holds no open item. No release is marked yet. This README describes
main as of `6dcaaf4`; the figures come from the runs and commits that each row names, and the layouts of
`1551e8d` are identical to those of `ba51815` (same final DEF at both levels).

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold also at FF (tile) | setup +23.3 ps at SS, hold +4.8 ps at FF, with extracted parasitics, in every mode | tile sign-off, `1551e8d` |
| the same, engine | setup +20.4 ps at SS, hold +10.2 ps at FF, with extracted parasitics, in every mode | engine sign-off, `1551e8d` |
| the same, across both levels (flat, every tile copy with its SPEF) | setup +6.0 ps at SS, hold +9.3 ps at FF, in all three modes | `make checks-flat` in `make signoff`, `1551e8d` |
| APB 100 MHz asynchronous, scan shift 100 MHz | all three modes timed; crossings bounded at 1.0 ns and passed | sign-off of both levels, `1551e8d` |
| uncertainty 30 ps setup, 8 ps hold; stream 400 ps, APB 5 ns, test 4 ns | held by the sign-off `sdc` check at both levels | sign-off of both levels, `1551e8d` |
| particle interval x multipliers at most 60 | 10 x 6 = 60 | bench `workload`, sign-off of both levels, `1551e8d` |
| full BIST within 12,000 core cycles | 10,362 (engine, over APB, all tiles together, on the RTL and on the final netlists); 10,247 (one tile) | sign-off of both levels and `make checks-bist`, `1551e8d` |
| push tile utilization 52% | 51.7% routed (cells, taps and macros over a 135.216 x 135.810 um core) | `make checks-targets`, `1551e8d` |
| channels between tiles within 12 um | 6.05 um between columns, 8.10 um central channel | `make checks-targets`, `1551e8d` |
| SLVT at most 35% of cells | 7.3% (tile), 5.0% (engine top), 6.8% (engine as placed) | `make checks-targets`, `1551e8d` |
| static IR drop within 3% per rail (1% tile, 2% top) | tile 0.71% (4.9 mV) at 81.5 mW; engine 1.05% (7.4 mV) at 671.8 mW | sign-off of both levels, `1551e8d` |
| four scan chains a tile within 5%, two at the top, 34 at west-edge pins | 1,324 cells in each tile chain; top chains of 7,804 and 7,805 cells; all 34 shifted through in simulation, with every collar, BIST and synchronizer register of the chain map read back | `make checks-scan checks-targets`, `1551e8d` |
| about 28,000 cells a tile, 12,000 top (estimates) | tile 23,247 synthesized, 27,083 placed; top 30,886 synthesized against the plan's 31,000, 49,955 placed with 4,329 hold cells | sign-off of both levels, `make checks-targets`, `1551e8d` |

`NUM_MULTIPLIERS` is 6. The first synthesis gave 21,008, 22,196 and 23,054 cells for a tile at four, five and
six multipliers; at six the placed tile came nearest the planned 28,000 and meets the throughput goal exactly
(`runs/tile-place-1.rst`). The top logic is planned at about 31,000 synthesized cells, well above the
specification's estimate, because the eight-word queue that each merge node keeps for its tile (DR-17), the
chain and output registers of the merge nodes, the row-bus stages and the port registers hold about 15,600
registers by themselves.

The engine's hold repair was taken to its cause (`runs/top-hold-1.rst`). Its 20,050 hold cells of `017a9f1`
sat mostly on shift paths between registers of different clock gates and branches, whose clock paths parted
at the trunk's root. With the delay shared ahead of a band node and a column node, the top's chains grouped
by clock gate and branch, and hold repaired once on global routes, the engine holds 4,329 hold cells, and its
top logic fell from 70,527 to 49,955 placed cells.

## RTL freeze

The RTL is frozen as of commit `695e919`, the last change to `rtl/`: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. For the frozen RTL the push tile has
23,247 synthesized cells with 3,903.8 um2 of cell area as synthesized (flip-flops counted as scan cells) and
4,245.8 um2 routed, and 5,149.8 um2 of macros. Its outline at 52% routed utilization is 136.080 x 136.350 um
(core 135.216 x 135.810 um), and the engine's die that follows is 606.960 x 316.980 um. Penafiel-PIC plan,
section RTL freeze, gives the same figures, from which the outline can join the limits as a goal.

## Closed and open

Closed:
- the interface manual, the plan with its derivations, the design review table (DR-1 to DR-23) and the
  integration notes in `doc/`;
- the bit-accurate model and the generated cases in `tests/cases/`;
- the RTL of both levels at full size, one module per file, frozen as of `695e919`;
- both benches pass all their runs on the RTL, with coverage and mutants in CI (tile 100% of lines and
  branches, 30 of 30 and 18 of 20 mutants in control logic; engine 99.4% of lines and 98.9% of branches, 30 of
  30 and 19 of 20, in a CI run on a clean clone of `46cf340`);
- CI runs in 11.5 minutes on six cores beside other work, within the aim of 20 (`runs/ci-time-1.rst`), and
  took 9.5 minutes on a clean clone of `43c38d0`, every step passing;
- constraints of both levels in `func`, `bist` and `shift`;
- the push tile signed off, and the engine passing every check of its design and layout, in one `make
  signoff` from a clean checkout of `1551e8d`, with a whole run of each level recorded in `runs/signoff.csv`
  and every project script passing: scan shift through all 34 chains with the chain map read back,
  four-state reset at both levels, the targets, flat timing across both levels in all three modes at both
  corners, and the BIST run on the final netlists (`runs/make-signoff-1.rst`);
- the engine's hold repair at its cause: 4,329 hold cells, from 20,050 (`runs/top-hold-1.rst`);
- the top logic's size: 30,886 synthesized cells against the plan's estimate of about 31,000;
- `make` builds the hand-off views of both levels with the collar and chain map and a manifest, and
  `make signoff` rebuilds every level and runs the command, which records each level's figures, and the
  project's checks;
- the tile's empty east strip was studied and the floorplan kept (`runs/tile-strip-1.rst`).

Open:
- the engine's SIGNOFF PASS: its whole run at `1551e8d` failed only `record`, on the pending row that the
  recorded run itself made empty; the row is removed and a whole engine run without it has not been made;
- release 1.0: it waits for that run, and `signoff run --release` has not been run on either level;
- the engine's control mutant 94 (a collar's BIST write enable stuck at 1) survives, since no input at the
  engine's or the tile's ports can show it (Penafiel-PIC plan, section Test plan);
- checks not run or partly run: the clock-pin slew measurement does not apply, since no SDC limits
  transition on clock paths (`make checks-targets` reports it as N/A); the engine's drc ran on 391 of its
  1,952 windows, as the command samples a large die (`make signoff` at `1551e8d`); the BIST run on the netlists has no delays, so it does not
  check timing, which sign-off's and the flat run's timing cover;
- weaknesses left: the ninth-field-tile run limits how late the field tile may be taken but, as the interface
  allows, does not require it to wait for a current tile to leave; many repaired hold paths of the engine end
  with far more slack than they need, which has not been traced; the remaining hold cells between the tiles
  and the merge nodes come from the fast-corner skew of delay cells against the tile's tree (DR-21).

Limit that misstates the requirements: the locked `cells` figures (56,000 a tile, 24,000 top) are the plan's
synthesis ceilings, while sign-off reads `cells` as the planned size and allows 1.5 times, and the
specification estimates 28,000 and 12,000 as placed.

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
netlist, SPEF, the mode constraints, the database as DEF, the collar and chain map, and a manifest with the
commit that built them) in `build/handoff/`, as Penafiel-PIC integration notes describe. `make signoff` does
the same from a clean checkout, then runs `signoff run --record` on each level and the project's own checks
(`make checks`: scan shift through all 34 chains with the chain map read back, four-state reset, the targets
that the command does not measure, flat timing across both levels in all three modes at both corners, and
BIST over APB on the final netlists), and fails if any of them fails. `python3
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
