# Penafiel-PIC

Penafiel-PIC is one particle push-and-deposit engine of a plasma simulation accelerator, in ASAP7 at
1.0 GHz. Eight hardened push tiles, each with seven SRAM macros, stand in two rows beside a band of top
logic on the west edge. The engine takes field tiles and particle blocks on a 256-bit ingress stream, gives
each work unit to a free tile by credit, and returns pushed particles and finished current tiles on a
256-bit egress stream. Each tile gathers the field at a particle, applies the Boris rotation, moves the
particle, splits its path into charge-conserving segments and deposits the current into its own banks.

![Placed push tile](doc/images/push_tile_placed.png)

The push tile after detailed placement: the field memory and both particle buffers stand along the inner
(north) edge, the four current banks as two back-to-back pairs, data pins on the south edge and the clock at
the centre of the north edge. The engine's placement is in `doc/images/pic_engine_placed.png`.

## Status

The design is **not signed off**. The RTL of both levels, the model, both benches, the constraints of all
three modes and the layout of both levels through detailed placement exist and pass their checks. Clock
trees, routing, GDS and the whole sign-off run are the next work. Figures below come from commit `780cdbc`
unless a row names another.

| target (specification) | measured | from |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, tile placed | worst setup slack +16.4 ps, TNS 0 (ideal clocks, typical-only SRAM views, so an estimate) | tile placement, `make push_tile-place`, `94cb2da` |
| core clock 1.0 GHz, engine placed | worst setup slack +58.8 ps in `func`, +40.7 ps under the flow's constraints (ideal clocks, trial tile view) | `runs/top-place-2.rst`, `4fcf37f` |
| particle interval x multipliers at most 60 | 10 x 6 = 60 | engine bench `test=workload`, tile bench `test=workload` |
| full BIST within 12,000 core cycles | 10,362 (engine, over APB, all tiles together); 10,247 (one tile) | engine and tile benches `test=bist` |
| push tile utilization 52% | 53.0% placed (52.0% before repair) | `scripts/check_floorplan.py` on the placed tile |
| SLVT at most 35% of cells | 6.6% (tile), 2.1% (engine) | placement reports |
| four scan chains a tile within 5% | 1,323 to 1,324 cells, 0.06% | `scripts/check_floorplan.py` |
| placed tile cells about 28,000 | 25,238 besides about 3,100 taps, at `NUM_MULTIPLIERS` = 6 | tile placement |
| top logic about 12,000 cells | 27,971 placed (about 20,900 synthesized), see below | `runs/top-place-2.rst` |
| channels between tiles within 12 um | 6 um between columns, 8 um central channel | engine floorplan |
| static IR drop within 3% | not measured yet | |
| setup and hold at every corner and mode with extracted parasitics | not measured yet: no clock tree or routing | |

`NUM_MULTIPLIERS` is 6. The first synthesis gave 21,008, 22,196 and 23,054 cells for a tile at four, five and
six multipliers, and the placed tile at six holds 25,238 cells besides its taps, the nearest of the three to
the planned 28,000. The top logic is larger than its estimate because the interface's storage (eight-word
queues for each tile in the merge nodes, the skid buffers, the row-bus stages and the port registers) holds
about 9,000 registers by itself; it stays below the synthesis ceiling.

## Closed and open

Closed:
- the interface manual, the plan with its derivations, the design review table (DR-1 to DR-17) and the
  integration notes in `doc/`;
- the bit-accurate model and the generated cases in `tests/cases/`;
- the RTL of both levels at full size, one module per file;
- both benches pass all their runs on the RTL (`signoff run ... --only lock,design,bench`), and the tile's
  mutants pass;
- constraints of both levels in `func`, `bist` and `shift`, and the early sign-off passes at both levels;
- both levels placed on their floorplans, with scan swapped and stitched, and the placed tile proved equal to
  its RTL.

Open:
- clock trees, routing, fill, GDS and the hand-off views of both levels;
- a whole sign-off run at each level, gate-level simulation, coverage, crossings and power;
- the project's own scripts for scan shift, four-state simulation, flat timing and the targets that the
  sign-off command does not measure;
- the engine's mutant survivors, if any, each with a better test.

## Running it

The sign-off command `signoff`, installed on the machine, is a tool that this project needs: it judges every
level, and only its SIGNOFF PASS counts as signed off. The tests that CI runs are

```
signoff run signoff/push_tile.toml --only lock,design,bench,mutants
signoff run signoff/pic_engine.toml --only lock,design,bench,mutants
make push_tile-ci
make early
```

`make` rebuilds everything into `build/` from the committed files. `python3 model/gen_cases.py` regenerates
the bench cases. The programs behind synthesis, layout, simulation and equivalence, their versions and the
step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the Verilog of both levels, one module per file |
| `tb/` | the two benches and the simulation models of both SRAM macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, pin, macro, scan and placement scripts of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `doc/` | interface manual, plan, design review and integration notes |
