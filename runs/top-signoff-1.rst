Engine sign-off, first whole run
================================

The engine was rebuilt to GDS from a clean checkout of ``d3aded1`` (``make pic_engine-final``, on the routed
tile of the same checkout) and judged with ``signoff run signoff/pic_engine.toml``. The run was stopped after
34 minutes, before drc, mutants, levels, goals and record had reported, so it has no verdict. Excerpt:

.. code-block:: text

   N/A   lock         (no locked limits beside that checkout, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 33 s
   FAIL  structure    4 of 6 items passed, 41 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_33
           fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[10], apb_pwdat
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  grid         7 of 7 items passed, 168 s
   ERROR crossings    0 of 1 items passed, 186 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR parasitics   0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR slack        0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR clocks       0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR electrical   0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR sdc          0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR constrained  0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR corners      5 of 6 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   ERROR exceptions   0 of 1 items passed, 344 s
           error run: openroad exited with 1: Error: constraints/pic_engine.shift.sdc:63: test_scan_in[33] already has an input delay with a reference
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  power        4 of 4 items passed, 1248 s
   PASS  bench        16 of 16 items passed, 1456 s
   PASS  macros       7 of 7 items passed, 1458 s
   PASS  rtl          6 of 6 items passed, 1623 s
   PASS  coverage     3 of 3 items passed, 1641 s
   FAIL  ir           0 of 2 items passed, 1719 s
           fail drop/VDD: 2.2416 % (at most 2), 15.7 mV at clkbuf_trunk_tap_0 (112.158, 156.6)
           fail drop/VSS: 2.5746 % (at most 2), 18 mV at u_tile_3 (524.88, 84.24)
   PASS  gatesim      24 of 24 items passed, 2005 s

Every timing check and the crossings check stopped on the shift constraints: an input delay with a reference
pin on all of ``test_scan_in`` could not be replaced for chain 33 (fixed in ``2203fac``). The structure check
listed the lockup latch of chain 33 and the APB address and data bits that no register reads, now allowed in
the configuration. The static drop, 2.24% on VDD near the first trunk tap and 2.57% on VSS at tile 3, is over
the top's 2% share at the workload's power and is the next layout work. The lock check was not applicable in
that checkout, which had no locked limits beside it. None of the timing figures of this engine are signed
off; the flow's own extracted timing is in ``top-route-1.rst``.
