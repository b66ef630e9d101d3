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

**Release 1.1 is commit `eba3888`, and both levels are signed off.** On fresh clones of it with an empty
`build/`, `make signoff` rebuilt both levels from their sources to GDS, ran the sign-off command with
`--record` on each level and then every one of the project's scripts, and `make release` did the same under
the command's release bars (every check run, nothing pending, the figures compared with the record). Both
ended in SIGNOFF PASS at both levels, and every script passed (`runs/release-1-1.rst`). `signoff/pending` is
empty. The table gives release 1.1's figures, from the `make signoff` run at `eba3888`.

Release 1.1 is main's layout: the engine's hold repair pads only the ends that miss its margin of 20 ps
(`runs/top-hold-2.rst`), which leaves 2,920 hold cells instead of release 1.0's 4,329. It also brings the hand-off
SDCs as plain SDC written from the final layout and read back from the hand-off folder alone
(`runs/handoff-sdc-1.rst`), layout pictures with every macro named, the locked cell counts as each level's
planned size, and tile runs that catch one more control mutant. Release 1.0 stays at `aa5f214`
(`runs/release-1.rst`). Since release 1.1 main's engine flow evens out the clock branches at both corners,
estimates wires as sign-off extracts them and leaves 1,270 hold cells (`runs/top-hold-3.rst`); that layout
has passed sign-off's timing checks and flat timing, but no whole sign-off run.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold also at FF (tile) | setup +23.3 ps at SS, hold +4.8 ps at FF, with extracted parasitics, in every mode | tile sign-off, `eba3888` |
| the same, engine | setup +20.7 ps at SS, hold +12.6 ps at FF, with extracted parasitics, in every mode | engine sign-off, `eba3888` |
| the same, across both levels (flat, every tile copy with its SPEF) | setup +6.0 ps at SS, hold +9.3 ps at FF, in all three modes | `make checks-flat` in `make signoff`, `eba3888` |
| APB 100 MHz asynchronous, scan shift 100 MHz | all three modes timed; crossings bounded at 1.0 ns and passed | sign-off of both levels, `eba3888` |
| uncertainty 30 ps setup, 8 ps hold; stream 400 ps, APB 5 ns, test 4 ns | held by the sign-off `sdc` check at both levels, and in the written hand-off SDCs, which read back with every endpoint constrained | sign-off of both levels, `make checks-handoff`, `eba3888` |
| particle interval x multipliers at most 60 | 10 x 6 = 60 | bench `workload`, sign-off of both levels, `eba3888` |
| full BIST within 12,000 core cycles | 10,362 (engine, over APB, all tiles together, on the RTL and on the final netlists); 10,247 (one tile) | sign-off of both levels and `make checks-bist`, `eba3888` |
| push tile utilization 52% | 51.7% routed (cells, taps and macros over a 135.216 x 135.810 um core) | `make checks-targets`, `eba3888` |
| channels between tiles within 12 um | 6.05 um between columns, 8.10 um central channel | `make checks-targets`, `eba3888` |
| SLVT at most 35% of cells | 7.3% (tile), 5.1% (engine top), 6.9% (engine as placed) | `make checks-targets`, `eba3888` |
| static IR drop within 3% per rail (1% tile, 2% top) | tile 0.71% (4.9 mV) at 81.5 mW; engine 1.05% (7.4 mV) at 671.7 mW | sign-off of both levels, `eba3888` |
| four scan chains a tile within 5%, two at the top, 34 at west-edge pins | 1,324 cells in each tile chain; top chains of 7,804 and 7,805 cells; all 34 shifted through in simulation, with every collar, BIST and synchronizer register of the chain map read back | `make checks-scan checks-targets`, `eba3888` |
| about 28,000 cells a tile, 12,000 top (estimates) | tile 23,247 synthesized, 27,083 placed; top 30,878 synthesized against the plan's 31,000, 48,546 placed with 2,920 hold cells | sign-off of both levels, `make checks-targets`, `eba3888` |

`NUM_MULTIPLIERS` is 6. The first synthesis gave 21,008, 22,196 and 23,054 cells for a tile at four, five and
six multipliers; at six the placed tile came nearest the planned 28,000 and meets the throughput goal exactly
(`runs/tile-place-1.rst`). The top logic is planned at about 31,000 synthesized cells, well above the
specification's estimate, because the eight-word queue that each merge node keeps for its tile (DR-17), the
chain and output registers of the merge nodes, the row-bus stages and the port registers hold about 15,600
registers by themselves.

The engine's hold repair was taken to its cause (`runs/top-hold-1.rst`). Its 20,050 hold cells of `017a9f1`
sat mostly on shift paths between registers of different clock gates and branches, whose clock paths parted
at the trunk's root. With the delay shared ahead of a band node and a column node, the top's chains grouped
by clock gate and branch, and hold repaired once on global routes, the engine held 4,329 hold cells in release
1.0, and 2,920 in release 1.1 once the repair stopped padding ends that already meet its margin
(`runs/top-hold-2.rst`). Its top logic fell from 70,527 to 48,546 placed cells.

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
- both benches pass all their runs on the RTL and on the synthesized and final netlists, with the egress rate
  checks of DR-19 (tile 100% of lines and branches, all mutants and 19 of 20 in control logic; engine 99.4%
  of lines and 98.9% of branches, all mutants and 19 of 20 in control logic, in release 1.1's sign-off runs);
- CI runs in 11.5 minutes on six cores beside other work, within the aim of 20 (`runs/ci-time-1.rst`), and
  took 9.2 minutes on a clean clone of `5787631` with an empty home folder, every step passing;
- constraints of both levels in `func`, `bist` and `shift`, and the hand-off's plain SDCs written from them on
  the final layout and read back from the hand-off folder alone (`runs/handoff-sdc-1.rst`);
- both levels signed off, and release 1.1 marked, at `eba3888`: `make signoff` and `make release` from clean
  checkouts, SIGNOFF PASS at both levels in each, with every project script passing: scan shift through all
  34 chains with the chain map read back, four-state reset at both levels, the targets, flat timing across
  both levels in all three modes at both corners, the BIST run on the final netlists and the hand-off SDCs'
  read-back (`runs/release-1-1.rst`); release 1.0 stays marked at `aa5f214` (`runs/release-1.rst`);
- the engine's hold repair at its cause: 4,329 hold cells, from 20,050 (`runs/top-hold-1.rst`), then
  2,920 in release 1.1, once the repair stopped padding ends that meet its margin (`runs/top-hold-2.rst`),
  and 1,270 on main once the clock branches were evened out at both corners (`runs/top-hold-3.rst`);
- the top logic's size: 30,878 synthesized cells against the plan's estimate of about 31,000;
- `make` builds the hand-off views of both levels with the written SDCs, the collar and chain map and a
  manifest;
- the layout pictures outline and name every macro, and in the engine the tiles, the keep-out and the top
  band (`doc/images/README.rst`);
- the tile's empty east strip was studied and the floorplan kept (`runs/tile-strip-1.rst`).

Open:
- the engine's control mutant 94 (a collar's BIST write enable stuck at 1) survives, since no input at the
  engine's or the tile's ports can show it, and so does the tile's control mutant 98 (`idle` without its
  `!pipe_busy` term), which only a sender that breaks the credit rule can show (Penafiel-PIC plan, section
  Test plan); the tile's control mutant 100 (the reset value of the egress `pipe_empty` inverted) is caught
  by every tile run, which checks `idle` at the second edge after each reset;
- checks not run or partly run: the clock-pin slew measurement does not apply, since no SDC limits
  transition on clock paths (`make checks-targets` reports it as N/A); drc ran on the windows that the
  command draws, 391 of the engine's 1,952 and 40 of the tile's 196 (`make signoff` and `make release` at
  `eba3888`), and another draw of 391 on the same engine layout also passed (`signoff run --only drc --seed 2`
  at `a4cc7c6`, which may share windows with the first); the BIST run on the netlists has no delays, so it
  does not check timing, which sign-off's and the flat run's timing cover; the tile's equivalence check
  rests 406 of its 17,028 compare points (the multipliers' upper product registers) on 20,000 random cycles
  instead of a full proof, as sign-off notes in both releases (`runs/release-1-1.rst`); the hand-off SDCs are read back at
  SS and FF by the layout program only, and stock OpenSTA with the kit's clock gate model leaves the
  registers behind the clock gates untimed in `shift` (Penafiel-PIC integration notes, section Constraints);
- weaknesses left: the ninth-field-tile run limits how late the field tile may be taken but, as the interface
  allows, does not require it to wait for a current tile to leave; 743 of the engine's 1,270 hold cells lie
  on the ingress inputs, whose hold counts from a corridor register that shares only the trunk's root with
  the parser, so the derates of about 580 ps of clock path on each side cost them about 58 ps at SS
  (`runs/top-hold-3.rst`).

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
netlist, SPEF, the mode constraints as plain SDC written from the final layout, the database as DEF, the collar and chain map, and a manifest with the
commit that built them) in `build/handoff/`, as Penafiel-PIC integration notes describe. `make signoff` does
the same from a clean checkout, then runs `signoff run --record` on each level and the project's own checks
(`make checks`: scan shift through all 34 chains with the chain map read back, four-state reset, the targets
that the command does not measure, flat timing across both levels in all three modes at both corners,
BIST over APB on the final netlists, and the read-back of the written SDCs from the hand-off folder alone), and fails if any of them fails. The views of release 1.1 come from
`make` on a checkout of `eba3888`. `make release` runs the same with
`--release` in place of `--record`, against the committed `runs/signoff.csv`. `python3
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
