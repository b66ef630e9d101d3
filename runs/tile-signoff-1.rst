Push tile sign-off
==================

A whole sign-off run of the push tile, rebuilt from a clean checkout of commit ``d3aded1`` (``make
push_tile-layout``) and judged with ``signoff run signoff/push_tile.toml --record``, ended in SIGNOFF PASS
in 7 minutes 20 seconds at 8 threads. The run wrote the tile's figures to ``runs/signoff.csv``. The lock
check was not applicable in that checkout, which had no locked limits beside it; the same files are
compared in every CI run.

.. code-block:: text

   PASS  slack        54 of 54 items passed
           note: paths that touch fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  goals        2 of 2 items passed
   figures: setup_slack_ns=0.044126 hold_slack_ns=0.009007 power_mw=82.042 synth_cells=23247
            cell_area_um2=4295.8 die_area_um2=17739 particle_slots=60 bench_bist_cycles=10247
   SIGNOFF PASS push_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup slack is 44.1 ps at the slow corner and hold slack 9.0 ps at the fast corner, with extracted
parasitics and 5% OCV, and 10% on the SRAM macros, whose views are typical only, so every path through a
macro is an estimate. The static IR drop is 0.65% (4.5 mV) of the supply against the tile's 1% share, at
82.0 mW on the sustained workload. The benches of that commit were used; the later benches add tests only.
