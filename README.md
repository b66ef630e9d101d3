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
at the centre of the north edge. The yellow boxes are the spare groups of release 1.4. The routed engine is in
`doc/images/pic_engine_routed.png`, and the cells that release 1.3's ECO added to its engine are marked in
`doc/images/pic_engine_eco1.png`.

## Status

**Release 1.4 is commit `961427d`, and both levels are signed off.** `make signoff` on a fresh clone of
`a46dbca` with an empty `build/` rebuilt both levels to GDS and gave SIGNOFF PASS for `push_tile` and
`pic_engine`, with every project script and the units proof passing, and `961427d` adds the record that this run
wrote. `make release` on a fresh clone of `961427d` then gave SIGNOFF PASS for both under the command's release
bars, with every script passing (`runs/release-1-4.rst`). Release 1.4 is the next full-layer base, from which later
changes can be made in metal alone. Its RTL holds release 1.3's function, the low byte of `ID` is a metal
revision set by ten kept cells (0x50494303), and both levels carry spare groups: 16 of 16 cells in the tile and
41 of 15 in the top, placed by a script over each level's standard-cell area before the clock tree, fixed,
tied and kept through repair, with every register within 35.0 um of a group against the plan's 50 um
(Penafiel-PIC plan, section Spare cells and metal revision; reviewed as DR-35 to DR-45). `make checks` holds
each final layout to the spare plan and reads `ID` on the engine's final netlist and on a copy with every
revision bit moved in metal. The table gives the `make signoff` run's figures. `signoff/pending` is empty.

Release 1.3 is commit `6069a03`, and its tile, frozen engine and ECO'd engine stay signed off (`make release`
on a fresh clone, `runs/release-1-3.rst`). It added UNITS_DONE and the ID 0x50494302 as a functional ECO of
release 1.2's routed engine (`runs/eco-1.rst`). Since then the sources on main hold its function: the RTL
patch is in `rtl/`, its bench, model and cases in `tb/`, `model/` and `tests/cases/`, and its units proof runs
as `make proof`. The ECO's configuration, patches and make stage have left main, since their start, release
1.2's engine, no longer builds from it, and the ECO's scripts in `flow/eco/` stay for later changes in metal.
Release 1.3 is rebuilt from its own commit: check out `6069a03` into an empty folder and run `make release`
(or `make eco1-handoff` for its hand-off views alone).

Release 1.2 (`c296e04`) stays signed off as it was. It took back the power and the hold cells that the first
closure left: each collar gates its macro's clock by the port's access, so the tile drew 58.9 mW at the
workload against 81.5 mW and the engine 491.3 mW against 671.7 mW (`runs/power-2.rst`), and the engine's hold
cells fell from 2,920 to 1,164 (`runs/top-hold-3.rst`, `runs/top-scan-hold-1.rst`). Release 1.1 stays at
`eba3888` (`runs/release-1-1.rst`) and release 1.0 at `aa5f214` (`runs/release-1.rst`); Penafiel-PIC plan
gives the targets table of each release.

| target (specification, or project goal) | measured | run, commit |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold also at FF | tile setup +24.8 ps at SS, hold +9.0 ps at FF; engine +28.7 ps and +9.8 ps; with extracted parasitics, in every mode (release 1.3: tile +41.3 and +10.0 ps, ECO'd engine +35.9 and +9.3 ps) | sign-off in `make signoff`, `a46dbca` |
| the same, across both levels (flat, every tile copy with its SPEF) | setup +13.4 ps at SS, hold +7.6 ps at FF, in all three modes | `make checks` in `make signoff`, `a46dbca` |
| APB 100 MHz asynchronous, scan shift 100 MHz | all three modes timed; crossings bounded at 1.0 ns and passed | sign-off of both levels, `a46dbca` |
| uncertainty 30 ps setup, 8 ps hold; stream 400 ps, APB 5 ns, test 4 ns | held by the sign-off `sdc` check, and in the written hand-off SDCs, which read back with every endpoint constrained | sign-off, `make checks`, `a46dbca` |
| particle interval x multipliers at most 60 | 10 x 6 = 60 | bench `workload`, sign-off, `a46dbca` |
| full BIST within 12,000 core cycles | 10,362 (engine, over APB, all tiles together, on the RTL and on the final netlists); 10,247 (one tile) | sign-off and `make checks`, `a46dbca` |
| push tile utilization 52% | 52.0% routed (cells, taps and macros over a 135.216 x 135.810 um core, the 256 spares 0.16 points of it) | `make checks`, `a46dbca` |
| channels between tiles within 12 um | 6.05 um between columns, 8.10 um central channel | `make checks`, `a46dbca` |
| SLVT at most 35% of cells | 9.2% (tile), 5.7% (top), 8.5% (engine as placed), spares counted | `make checks`, `a46dbca` |
| static IR drop within 3% per rail (1% tile, 2% top) | tile 0.35% (2.4 mV) at 58.4 mW; engine 0.83% (5.8 mV) at 486.4 mW | sign-off, `a46dbca` |
| four scan chains a tile within 5%, two at the top, 34 at west-edge pins | 1,324 cells in each tile chain; top chains of 7,838 and 7,839 cells; all 34 shifted through in simulation, with every collar, BIST and synchronizer register of the chain map read back; no spare on a chain | `make checks`, `a46dbca` |
| about 28,000 cells a tile, 12,000 top, about 236,000 as placed (estimates) | tile 23,081 synthesized, 27,404 placed; top 31,032 synthesized, 47,022 placed; engine 266,254 as placed, 2,663 of them spares | sign-off, `make checks`, `a46dbca` |
| power at the workload (goals 77.4 mW a tile, 638 mW engine) | tile 58.4 mW, engine 486.4 mW, spares' leakage included | sign-off `goals`, `a46dbca` |
| engine hold cells (goal at most 1,500) | 1,398 | `make checks`, `a46dbca` |
| spares by the plan (count by kind, fixed, tied, off clock and chains, register distance at most 50 um) | tile 256 in 16 groups, top 615 in 41 groups; farthest register 33.8 um (tile), 35.0 um (top) | `make checks-spares`, `a46dbca` |
| metal revision in `ID` | reads 0x50494303, and 0x504943fc with every revision buffer moved to the other tie net | `make checks-revision`, `a46dbca` |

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
(`runs/top-hold-2.rst`), and 1,164 in release 1.2. Its top logic fell from 70,527 to 46,485 placed cells.

## RTL freeze

The RTL is frozen as of commit `695e919`, the last change to `rtl/`: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. For the frozen RTL the push tile has
23,247 synthesized cells with 3,903.8 um2 of cell area as synthesized (flip-flops counted as scan cells) and
4,245.8 um2 routed, and 5,149.8 um2 of macros. Its outline at 52% routed utilization is 136.080 x 136.350 um
(core 135.216 x 135.810 um), and the engine's die that follows is 606.960 x 316.980 um. Penafiel-PIC plan,
section RTL freeze, gives the same figures, from which the outline can join the limits as a goal. The one
RTL change since is `9013a9f`, which gates each macro's clock in its collar, for the reason that the power
record of release 1.1 gives (`runs/power-1.rst`); the tile then has 23,081 synthesized cells, and its outline
is held as it was. Release 1.4 changes the top's RTL again, for the reasons that its issue of the base gives:
release 1.3's UNITS_DONE folded in from its patch, and the metal revision behind `metal_revision`.

## Closed and open

Closed:
- the interface manual, the plan with its derivations, the design review table (DR-1 to DR-45) and the
  integration notes in `doc/`;
- release 1.4's base: release 1.3's function folded into the sources (`make proof` for its units proof), the
  spare groups at both levels and the metal revision planned (Penafiel-PIC plan, section Spare cells and
  metal revision), reviewed (DR-35 to DR-45, each with the run or check that covers it), laid out and checked
  by `make checks-spares` and `make checks-revision`, each seen to fail on bad inputs (`make spare-cases` in
  CI, `runs/spares-1.rst`, `runs/revision-1.rst`), the spare map in the hand-off beside the chain map, and
  `make signoff` at `a46dbca` and `make release` at `961427d` passing at both levels with every script
  (`runs/release-1-4.rst`); releases 1.3 to 1.0 stay marked at `6069a03`, `c296e04`, `eba3888` and `aa5f214`;
- release 1.3's change as an ECO: the UNITS_DONE register and the new ID specified in the interface manual,
  reviewed before its RTL (DR-29 to DR-34), written as a patch with its bench, model, cases and proof, laid
  into release 1.2's routed engine with no start cell moved and judged by its own configuration with a
  `[frozen]` table (`runs/eco-1.rst`, `runs/eco1-bench-1.rst`; the patches, the make stage and the
  configuration are in `6069a03`);
- release 1.3 marked at `6069a03`: `make signoff` (at `6edd74c`) and `make release` (at `6069a03`) from
  clean checkouts, SIGNOFF PASS for the tile, the frozen engine and the ECO'd engine in each, with every
  project script passing on the tile and the ECO'd engine and the units proof passing
  (`runs/release-1-3.rst`); releases 1.2, 1.1 and 1.0 stay marked at `c296e04`, `eba3888` and `aa5f214`;
- the bit-accurate model and the generated cases in `tests/cases/`;
- the RTL of both levels at full size, one module per file, frozen as of `695e919`, with the macros' clock
  gates since (`9013a9f`, for the power record's reason) and release 1.4's changes of the top (UNITS_DONE
  folded in, the metal revision);
- both benches pass all their runs on the RTL and on the synthesized and final netlists, with the egress rate
  checks of DR-19 (tile 100% of lines and branches, 29 of 30 mutants and 19 of 20 in control logic; engine
  99.4% of lines and 98.9% of branches, all mutants and 19 of 20 in control logic, in release 1.2's sign-off
  runs);
- the tile's mutant 14 (bank 0's gated write clock inverted, so the bank writes half a cycle early), which
  survived release 1.2's sign-off, is caught by the tile bench's `read_at_clear` test, in which a sender that
  breaks the credit rule makes the banks' clear meet a read-out, so the tile's draw is 30 of 30 again, with
  19 of 20 in control logic and 100% of lines and branches (`runs/tile-mutant14-1.rst`; the tile's sign-off
  in `make signoff` at `6edd74c`);
- the engine's bench covers 99.45% of lines and 98.95% of branches, as release 1.3's ECO'd engine did, with
  the count's upper carry, which no run can reach, excluded and covered by the units proof;
- CI runs within the aim of 20 minutes: 9.0 minutes on a clean clone of `961427d` with an empty home folder,
  beside the `make release` run, every step passing (`runs/ci-time-1.rst` for the earlier measure);
- constraints of both levels in `func`, `bist` and `shift`, and the hand-off's plain SDCs written from them on
  the final layout and read back from the hand-off folder alone (`runs/handoff-sdc-1.rst`);
- both levels signed off, and release 1.2 marked, at `c296e04`: `make signoff` (at `b752a5d`) and `make
  release` from clean checkouts, SIGNOFF PASS at both levels in each, with every project script passing:
  scan shift through all 34 chains with the chain map read back, four-state reset at both levels, the
  targets with the hold-cell goal, flat timing across both levels in all three modes at both corners, the
  BIST run on the final netlists, the hand-off SDCs' read-back and the macros' clock gates at the workload
  (`runs/release-1-2.rst`); releases 1.1 and 1.0 stay marked at `eba3888` and `aa5f214`;
- power at the workload recovered at its largest cause, the macros' clock edges without an access: the tile
  from 81.5 to 58.9 mW and the engine from 671.7 to 491.3 mW, against the project's goals of 77.4 and 638 mW
  (`runs/power-1.rst`, `runs/tile-gates-1.rst`, `runs/power-2.rst`);
- the engine's hold repair at its causes: 4,329 hold cells, from 20,050 (`runs/top-hold-1.rst`), then
  2,920 in release 1.1, once the repair stopped padding ends that meet its margin (`runs/top-hold-2.rst`),
  and 1,164 in release 1.2, against the goal of 1,500 (`runs/top-hold-3.rst`, `runs/top-scan-hold-1.rst`);
- the top logic's size: 31,664 synthesized cells against the plan's estimate of about 31,000;
- `make` builds the hand-off views of both levels with the written SDCs, the collar and chain map and a
  manifest;
- the layout pictures outline and name every macro, and in the engine the tiles, the keep-out and the top
  band (`doc/images/README.rst`);
- the tile's empty east strip was studied and the floorplan kept (`runs/tile-strip-1.rst`).

Open:
- the engine's draw catches 29 of 30 mutants against release 1.3's 30 of 30: survivor 29 is the revision's
  tie-low net stuck at 0, which changes nothing, so no test can catch it, and sign-off's proof of equivalent
  mutants cuts the tie cells out and cannot show it (`runs/revision-1.rst`); the draw is left as the command
  makes it, and the control logic's draw stays at 19 of 20;
- setup margin fell from release 1.3's +41.3 ps to +24.8 ps in the tile and from +35.9 ps to +28.7 ps in the
  engine, and the engine's hold cells rose from 1,168 to 1,398, all within the targets and goals; the tile's
  margin lies within the spread of +14 to +49 ps seen over placements with and without spares, and the
  tile's global route at the west edge of `u_bank_0` overflowed by one track on M6 until its reserve there
  was lowered to 0.1 (`runs/spares-1.rst`, `runs/release-1-4.rst`);
- no metal-only change has yet been tried on the base: the plan gives its steps and frozen items, and the
  revision check flips the bits in a copy of the netlist only (DR-38, DR-39); the reach of a metal path holds
  for nets driven near their register, not for the corridor hops (DR-42);
- the spare plan was reviewed while the placement and check scripts were being written, not before them;
- the metal revision stands at the top alone, in the engine's `ID`: the tile has no readable revision of its
  own, and a change of the tile in metal alone steps the engine's byte (Penafiel-PIC interface, section
  Identity);
- the spare layouts varied the tile's placement density over 21 layouts to measure the spread of its clock
  tree and setup with and without spares; no setting from them was adopted (`runs/spares-1.rst`);
- four hand-made mutants of the ECO's new lines (a clear meeting a count that leaves 0, no saturation, the
  count a cycle late, the open flag kept through `rst_n`) are caught by the units proof but not by the bench,
  since the ports cannot show them (`runs/eco1-bench-1.rst`); sign-off's own draw holds none of the new lines;
- the ECO's `cells_added` goal counts twice the cells that the patch adds at synthesis as the 427 cells of
  its cones and registers that the routed engine lacks, because the whole netlist's count moves by synthesis
  alone (31,263 cells against release 1.2's 31,664, fewer although logic was added); the goal was written
  while the first ECO layout built by make was being made, after trial layouts on a scratch copy;
- the engine's control mutant 94 (a collar's BIST write enable stuck at 1) survives, since no input at the
  engine's or the tile's ports can show it, and so does the tile's control mutant 98 (`idle` without its
  `!pipe_busy` term), which only a sender that breaks the credit rule can show; the tile's control mutant 100
  (the reset value of the egress `pipe_empty` inverted) is caught by every tile run, which checks `idle` at
  the second edge after each reset;
- checks not run or partly run: the clock-pin slew measurement does not apply, since no SDC limits
  transition on clock paths (`make checks-targets` reports it as N/A); drc ran on the windows that the
  command draws, 391 of the engine's 1,952 and 40 of the tile's 196 (`make signoff` at `b752a5d` and `6edd74c`,
  `make release` at `c296e04` and `6069a03`, the ECO'd engine included, and `make signoff` at `a46dbca`), and on release 1.1's engine layout another draw of 391 on the same engine layout also passed (`signoff run --only drc --seed 2`
  at `a4cc7c6`, which may share windows with the first); the BIST run on the netlists has no delays, so it
  does not check timing, which sign-off's and the flat run's timing cover; the tile's equivalence check
  rests 406 of its 17,039 compare points (the multipliers' upper product registers) on 20,000 random cycles
  instead of a full proof, as sign-off notes (`runs/release-1-2.rst`); the hand-off SDCs are read back at
  SS and FF by the layout program only, and stock OpenSTA with the kit's clock gate model leaves the
  registers behind the clock gates untimed in `shift` (Penafiel-PIC integration notes, section Constraints);
- weaknesses left: the ninth-field-tile run limits how late the field tile may be taken but, as the interface
  allows, does not require it to wait for a current tile to leave; 710 of the engine's 1,164 hold cells lie
  on the ingress inputs, whose hold the flow counts from a corridor register that shares only the trunk's
  root with the parser, because sign-off's reference may stand on any branch (`runs/top-hold-3.rst`); the
  engine's worst hold at FF is +9.3 ps, on a word between two columns' merge nodes, where the flow reads
  hold up to 16 ps better than sign-off (`runs/top-scan-hold-1.rst`); the tile's registers are still clocked
  at edges at which they hold, an upper bound of 5.5 mW a tile (`runs/power-2.rst`).

## Running it

The sign-off command `signoff`, installed on the machine, is a tool that this project needs: it judges every
level, and only its SIGNOFF PASS counts as signed off. CI runs `.ci/run`, which calls

```
signoff run signoff/push_tile.toml --only lock,design,bench,coverage,mutants
signoff run signoff/pic_engine.toml --only lock,design,bench,coverage,mutants
make proof             # the units proof
make spare-cases       # the spare check on bad copies of a small layout
make push_tile-ci      # the tile's flow through placement, its checks and the equivalence proof
make early             # the early sign-off of both levels
```

`make` builds both levels to GDS and gathers each level's hand-off views (GDS, LEF, Liberty for each corner,
netlist, SPEF, the mode constraints as plain SDC written from the final layout, the database as DEF, the
collar and chain map, the spare map, and a manifest with the commit that built them) in `build/handoff/`, as
Penafiel-PIC integration notes describe. `make signoff` does the same from a clean checkout, then runs
`signoff run --record` on the tile and the engine, the project's own checks on both (`make checks`: scan
shift through all 34 chains with the chain map read back, four-state reset, the targets that the command
does not measure, flat timing across both levels in all three modes at both corners, BIST over APB on the
final netlists, the spare check of each final layout, the ID read on the engine's final netlist and on a copy
with every metal revision buffer on the other tie net, and the read-back of the written SDCs from the
hand-off folder alone) and the units proof, and fails if any of them fails. The views of release 1.2 come
from `make` on a checkout of `c296e04`, and those of release 1.3 from `make eco1-handoff` on a checkout of
`6069a03`. `make release` runs the same with `--release` in place of `--record`, against the committed
`runs/signoff.csv`. `python3 model/gen_cases.py` regenerates the bench cases. The programs behind synthesis,
layout, simulation and equivalence, their versions and the step that each one runs are listed in
`tools/README.rst`.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the Verilog of both levels, one module per file |
| `tb/` | the two benches, the simulation models of both SRAM macros and the units proof (`tb/formal/`) |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, pin, macro, scan, spare, clock tree and routing scripts of both levels, and the ECO stages (`flow/eco/`) |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `doc/` | interface manual, plan, design review and integration notes |
