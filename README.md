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
`doc/images/pic_engine_routed.png`, the cells that release 1.3's ECO added to its engine are marked in
`doc/images/pic_engine_eco1.png`, and the 11 spares that release 1.5 uses (yellow) and the ten revision cells
(magenta) at the west end of the band in `doc/images/pic_engine_eco2.png`, drawn by `make eco2-image`.

## Releases

- **1.5**, `bb2ac17`, the newest, is signed off. It is a metal-only change of release 1.4's engine that makes
  STATUS_CLEAR bit 0 clear OVERFLOW_TILES, and its `ID` reads 0x50494304 (Penafiel-PIC plan, section Release 1.5
  change). It is specified, reviewed (DR-46 to DR-61), written as patches in `eco/` with its bench, model, case
  and proof, and laid into release 1.4's routed engine by `make eco2-layout` with 11 spares of the top's groups
  25 and 27, 26 touched nets and no cell added, removed, moved or resized, on 13 masks (M1 to M7, V1 to V6); the
  supply layers M8 and M9 are unchanged (`runs/eco-2.rst`). Its own configuration `signoff/pic_engine_eco2.toml`
  judges it against a `[frozen]` start of release 1.4's engine. With mode `shift` timing the scan enable
  `test_scan_en` at the test budget, `make signoff` on a fresh clone of `0ee98ef` gave SIGNOFF PASS for
  `push_tile`, `pic_engine` and `pic_engine_eco2` with every project script and both proofs passing (setup
  +31.9 ps at SS, hold +9.8 ps at FF, 486.5 mW, 27 nets rerouted), and `make release` on a fresh clone of
  `bb2ac17` passed all three under the release bars (`runs/scan-enable-1.rst`, `runs/release-1-5.rst`). The
  same layouts were first marked at `0b48ac9`, whose mode `shift` held the enable by case analysis.
- **1.4**, `961427d`, is signed off at both levels. `make signoff` on a fresh clone of `a46dbca`
  gave SIGNOFF PASS for `push_tile` and `pic_engine` with every project script and the units proof passing, and
  `make release` on a fresh clone of `961427d` passed under the release bars (`runs/release-1-4.rst`).
  `signoff/pending` is empty. The release is a full-layer base for changes in metal alone. It holds release
  1.3's function, the metal revision in the low byte of `ID` (0x50494303), and spare groups at both levels
  (the tile's 16 groups of 16 cells, the top's 41 groups of 15 cells).
- **1.3**, `6069a03`, added UNITS_DONE and the ID 0x50494302 by a functional ECO of release 1.2's routed engine
  (`runs/eco-1.rst`). Its tile, frozen engine and ECO'd engine stay signed off (`runs/release-1-3.rst`).
- **1.2**, `c296e04`, gates each macro's clock by its port's access, which took the workload power of the tile
  from 81.5 to 58.9 mW and of the engine from 671.7 to 491.3 mW (`runs/power-2.rst`).
- **1.1**, `eba3888`, brought the engine's hold repair without padding (`runs/release-1-1.rst`).
- **1.0**, `aa5f214`, is the first release (`runs/release-1.rst`).

Each release is rebuilt from a checkout of its commit. Penafiel-PIC plan gives each release's targets, and
Penafiel-PIC integration notes (section Release history) its history. The table gives release 1.4's figures.

| target (specification, or project goal) | measured | run, commit |
|---|---|---|
| core clock 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold also at FF | tile setup +24.8 ps at SS, hold +9.0 ps at FF; engine +28.7 ps and +9.8 ps; with extracted parasitics, in every mode (release 1.3: tile +41.3 and +10.0 ps, ECO'd engine +35.9 and +9.3 ps) | sign-off in `make signoff`, `a46dbca` |
| the same, across both levels (flat, every tile copy with its SPEF) | setup +13.4 ps at SS, hold +7.6 ps at FF, in all three modes | `make checks` in `make signoff`, `a46dbca` |
| APB 100 MHz asynchronous, scan shift 100 MHz | all three modes timed; crossings bounded at 1.0 ns and passed | sign-off of both levels, `a46dbca` |
| test ports at 4 ns (the tile's at its 6 ns budget), the scan enable included, at SS and FF | `test_scan_en` timed in `shift`: engine setup +2,566.5 ps at SS and hold +15.1 ps at FF over 15,685 endpoints (release 1.5: +2,569.3 and +15.6 ps), tile +2,740.5 and +35.2 ps over 5,296; flat +2,494.6 and +7.6 ps | sign-off and `make checks` in `make signoff`, `0ee98ef` |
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

## Closed

- Releases 1.0 to 1.5, each signed off by `make signoff` and `make release` from clean checkouts at the
  commits above; the table's figures come from `make signoff` at `a46dbca` (release 1.4), and those of the
  scan enable from `make signoff` at `0ee98ef`, which gave every other figure of the table again.
- The scan enable: mode `shift` of both levels holds `test_mode` alone by case analysis and times
  `test_scan_en` at each level's test budget at SS and FF, with no exception added, and the flat timing times
  it too. `make signoff` at `0ee98ef` and `make release` at `bb2ac17` passed all three configurations with
  the enable's paths listed in each `shift` report (`runs/scan-enable-1.rst`). No layout changed.
- Release 1.5's change: specified in the interface manual, reviewed before its patch (DR-46 to DR-61),
  patched with its bench, model, case and proof, laid in metal into release 1.4's engine, and passed by
  `make signoff` at `0ee98ef` and `make release` at `bb2ac17` for all three configurations (`runs/eco-2.rst`,
  `runs/release-1-5.rst`). `signoff/pending` is empty, and no locked limit misstates the specification.

## Open items

- The engine's draw catches 29 of 30 mutants (release 1.3: 30 of 30), and 19 of 20 in control logic. Survivor
  29 holds the revision's tie-low net at 0, which changes nothing, and sign-off's proof of equivalent mutants
  cuts the tie cells out, so it cannot show this (`runs/revision-1.rst`).
- Against release 1.3, setup margin fell from +41.3 to +24.8 ps in the tile and from +35.9 to +28.7 ps in the
  engine, and the engine's hold cells rose from 1,168 to 1,398, all within targets and goals. The tile's margin
  lies within the spread of +14 to +49 ps seen over 21 layouts of varied placement density with and without
  spares, from which no setting was adopted. Its global route overflowed one M6 track at `u_bank_0` until the
  M6 reserve was lowered to 0.1 (`runs/spares-1.rst`, `runs/release-1-4.rst`).
- The change's spare register `spare_25_register_0` is on no scan chain, so the clear's register, decode and
  slices are covered by the benches and the proof alone (DR-51). The change's bench sweeps each meeting of a
  clear and an overflow by halves rather than in every cycle, because each overflow costs a whole unit.
- The reach of a metal path holds for nets driven near their register, not for the corridor hops (DR-42). The
  spare plan of release 1.4 was reviewed while its scripts were being written, not before them.
- The metal revision stands in the engine's `ID` alone. The tile has no readable revision, and a metal-only
  change of the tile steps the engine's byte (Penafiel-PIC interface, section Identity).
- Four hand-made mutants of the ECO's new lines are caught by the units proof but not by the bench, whose ports
  cannot show them, and sign-off's own draw holds none of the new lines (`runs/eco1-bench-1.rst`).
- The ECO's `cells_added` goal is twice the patch's cells at synthesis, counted as the 427 cells of its cones
  and registers that the routed engine lacks, because synthesis alone moves the whole count (31,263 cells
  against release 1.2's 31,664). It was written after trial layouts on a scratch copy.
- The engine's control mutant 94 (a collar's BIST write enable stuck at 1) and the tile's control mutant 98
  (`idle` without its `!pipe_busy` term) survive, since no legal input can show them. The tile's control
  mutant 100 is caught.
- The clock-pin slew measurement does not apply, since no SDC limits clock-path transition. DRC ran on the
  windows that the command draws, 391 of the engine's 1,952 and 40 of the tile's 196 (`make signoff` at
  `b752a5d`, `6edd74c` and `a46dbca`, `make release` at `c296e04` and `6069a03`), and another draw of 391 on
  release 1.1's engine passed (`signoff run --only drc --seed 2` at `a4cc7c6`). The netlist BIST run has no
  delays. The tile's equivalence rests 406 of its 17,039 compare points on 20,000 random cycles
  (`runs/release-1-2.rst`). The hand-off SDCs are read back by the layout program only, and stock OpenSTA
  leaves the registers behind clock gates untimed in `shift` (Penafiel-PIC integration notes, section
  Constraints).
- The ninth-field-tile run does not make the field tile wait for a current tile to leave, which the interface
  allows. 710 of the engine's 1,164 hold cells lie on the ingress inputs, whose hold the flow counts from a
  corridor register (`runs/top-hold-3.rst`). The engine's worst hold at FF, +9.3 ps between two columns' merge
  nodes, reads up to 16 ps better in the flow than in sign-off (`runs/top-scan-hold-1.rst`). The tile's
  registers are still clocked at edges at which they hold, an upper bound of 5.5 mW a tile (`runs/power-2.rst`).

## Running it

The sign-off command `signoff`, installed on the machine, is a tool that this project needs: it judges every
level, and only its SIGNOFF PASS counts as signed off. CI runs `.ci/run`, which calls

```
signoff run signoff/push_tile.toml --only lock,design,bench,coverage,mutants
signoff run signoff/pic_engine.toml --only lock,design,bench,coverage,mutants
make proof             # the units proof
signoff run signoff/pic_engine_eco2.toml --only lock,design,bench,coverage,mutants   # release 1.5's patched copy
make eco2-proof        # the proof of release 1.5's clear
make spare-cases       # the spare check on bad copies of a small layout
make mask-cases        # the mask-layer check on bad copies of a small layout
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
`runs/signoff.csv`. Release 1.5's change is built by `make eco2-handoff` (the patched copy in
`build/eco2/source`, its synthesis, the metal edit and route of release 1.4's engine, the views, and the
hand-off in `build/handoff_eco2` with the spare map marking the used spares), checked by `make eco2-checks`
(every project check on the changed engine, the masks, the new paths and the clock sinks), and both are part
of `make` and `make signoff`. `python3 model/gen_cases.py` regenerates the bench cases. The programs behind synthesis,
layout, simulation and equivalence, their versions and the step that each one runs are listed in
`tools/README.rst`.
