Release 1.3 bench, model and units proof
========================================

Release 1.3 adds UNITS_DONE and the ID 0x50494302 as the RTL patch ``eco/eco1_rtl.patch``. Its bench, model
and case changes are the patch ``eco/eco1_bench.patch``, which ``make eco1-source`` applies after the RTL patch
to the copy in ``build/eco1/source``. The frozen ``tb/``, ``model/``, ``tests/`` and ``scripts/`` are unchanged.
The tests were written from the interface manual (sections Registers, Units closed, Resets and Where requests
meet) and the design review's cases DR-30 to DR-34.

Changes
-------

The model counts the current tiles that leave each tile as ``units_done``, held at 0xffffffff, and the
generator writes it as the last entry of each engine case's counts file. A new case, ``top_units``, holds 16
units of one short block each. Eight of its blocks leave with 2 in bits 1:0 of their first and last payload
words, which are the kind bits of a current tile's header.

Every top run now reads UNITS_DONE after its first resets and at its end, the reset runs read it after each
reset of their sweeps, and reads beside the streams are judged by the window rules. Four tests were added and
put into existing runs as comma lists with a case each, so the bench keeps its twelve runs:

===================  =======================================  ==========================
test                 run                                      review cases
===================  =======================================  ==========================
``units``            ``+test=traffic,units``                  DR-30, DR-31, DR-34
``units_clear``      ``+test=framing,units_clear``            DR-32
``units_reset``      ``+test=reset_core,units_reset``         DR-34, the resets' rules
``reset_apb_clear``  ``+test=reset_apb,reset_apb_clear``      DR-33
===================  =======================================  ==========================

``make -f scripts/eco1_proof.mk eco1-proof`` runs the units proof on the patched copy. ``units_count`` holds
``core_regs`` to the count of the interface manual by k-induction, and ``units_monitor`` holds the egress
monitor in ``egress_packer`` to the header rule, with the registers behind the packer's clock gates cut free.

Sign-off run
------------

``signoff run signoff/pic_engine_eco1.toml --only lock,design,bench,coverage,mutants -j 4`` passed every check
that it ran (SIGNOFF PARTIAL), once before and once after this branch took the ECO's committed configuration,
with the same figures. ``signoff run signoff/pic_engine.toml --only design,bench -j 4`` passed 16 of 16 bench
items, so release 1.2's bench still passes on release 1.2.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 171 s
           pass lines: 99.309 % (at least 90), 1438 of 1448 covered
           pass branches: 98.804 % (at least 90), 661 of 669 covered
   PASS  mutants
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 94 (control): build/eco1/source/rtl/mem_collar_tp.v:50: u_tile_1.u_mbist.bist_we stuck at 1 in 'bist_ce & bist_we', in the logic of u_tile_1.u_bank_3.bist_wen_q

===========================  ==========================  ============================================
figure                       release 1.2                 release 1.3 bench
===========================  ==========================  ============================================
lines                        99.432% (1,401 of 1,409)    99.309% (1,438 of 1,448)
branches                     98.923% (643 of 650)        98.804% (661 of 669)
lines, upper carry excluded                              99.447% (1,438 of 1,446)
branches, upper carry excl.                              98.951% (660 of 667)
mutants, all modules         30 of 30                    30 of 30
mutants, control logic       19 of 20 (94 survives)      19 of 20 (94 survives)
simulation of the 12 runs    14.1 s                      20.6 s and 11.2 s
===========================  ==========================  ============================================

The machine was shared, so the simulation times of the runs vary by nearly a factor of two. Every new line is reached but the upper carry of the count (``core_regs``, ``units_done_q <=
{units_upper_plus_q, 18'd0}`` and its branch), which takes 262,144 current tiles, about 17 million cycles. The
middle carry is reached once, at the 64th of the 80 current tiles of the ``units`` run. With an exclusion of
that point, which was tried in a copy of the configuration and then committed to it in ``3a0bad6``, both
figures are above release 1.2's:

.. code-block:: toml

   [[coverage.exclude]]
   module = "core_regs"
   text = ["unit_closed && !units_upper_full_q"]
   reason = "the upper part of UNITS_DONE takes its first carry after 262,144 current tiles, about 17 million cycles; the units proof covers it"

The draw of 50 mutants is that of release 1.2 and holds none in the new lines. The new lines were therefore
also mutated by hand in copies of the patched RTL in the build folder, and the twelve runs were run in the
simulator on each:

======  ============================================================  ==================  ==================
mutant  change                                                        bench               units proof
======  ============================================================  ==================  ==================
M01     any STATUS_CLEAR write clears UNITS_DONE                      2 runs fail         not run
M02     a clear meeting a count leaves 0                              passes              fails
M03     low part of the count wraps at 62                             ``units`` fails     not run
M04     middle increment of 2                                         ``units`` fails     not run
M05     middle carry condition inverted                               ``units`` fails     not run
M06     no saturation                                                 passes              fails
M07     read flag set by BIST_CYCLES instead of UNITS_DONE            10 runs fail        not run
M08     count not joined to the response                              10 runs fail        not run
M09     count kept through ``rst_n``                                  4 runs fail         not run
M10     count one cycle later                                         passes              fails
M11     kind loaded from every beat                                   10 runs fail        not run
M12     open flag kept through ``rst_n``                              passes              fails
M13     one-bit monitor, kind of the last beat                        10 runs fail        fails
M14     every beat of a current tile counted                          10 runs fail        not run
M15     particle blocks counted in place of current tiles             10 runs fail        not run
M16     open flag follows ``egr_valid`` in place of the transfer      7 runs fail         not run
M17     clear from write data bit 7                                   3 runs fail         not run
M18     UNITS_DONE answered by the APB block                          10 runs fail        not run
M19     wrong ID                                                      12 runs fail        not run
M20     open and kind flags kept through ``rst_n``                    ``units`` fails     not run
======  ============================================================  ==================  ==================

M02, M06 and M10 cannot be told from the ports. The interface manual lets a clear or a read that meets a last
beat go either way, and 0xffffffff needs 2^32 current tiles. M12 cannot be seen either, because the first item
to leave after ``rst_n`` is always a block and its last beat closes the item that the kept flag left open. M20
keeps the kind flag too, and the block after the reset that cuts a current tile short then counts.

On the frozen RTL
-----------------

The patch was applied alone to a copy of the repository's ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``scripts/`` in ``build/eco1_frozen/source``, and the bench was built with the sign-off's simulator command line
on that RTL. All twelve runs fail: every one on the ID, and each run that carries traffic also on UNITS_DONE at
its end (``ninth``: ``UNITS_DONE at the end of the run read 0 with pslverr 0, expected 9 to 9``). Run alone
there, each new test fails on its own checks:

.. code-block:: text

   units:
   ERROR at 1063.092 ns: UNITS_DONE with the last beat released 0 cycles after apb_psel read 0 with pslverr 0, expected 1 to 1
   ERROR at 1571.562 ns: UNITS_DONE with the last beat of a marked block held read 0 with pslverr 0, expected 1 to 1
   units_clear:
   ERROR at 1013.242 ns: UNITS_DONE before a clear on an idle engine read 0 with pslverr 0, expected 1 to 1
   ERROR at 55289.922 ns: UNITS_DONE read 0 with pslverr 0 after a clear from 55149.345 to 55239.075 ns and a last beat at 55239.500 ns
   units_reset:
   ERROR at 1122.912 ns: UNITS_DONE in the first cycle after presetn read 0 with pslverr 0, expected 2 to 2
   ERROR at 2708.142 ns: UNITS_DONE read while rst_n is asserted: completed 1 pslverr 0 data 00000000
   reset_apb_clear:
   presetn across 104 clears of UNITS_DONE: 104 acted, 0 left the count
   ERROR at 88370.382 ns: the sweep of presetn across a clear did not reach both outcomes

On the patched RTL the sweeps printed:

.. code-block:: text

   UNITS_DONE reads against the last beat of a current tile: 1 taken before the read, 13 during it, 2 after it
   clears of UNITS_DONE against a last beat at 102 points: 7 taken before the clear, 43 during it and removed, 47 during it and kept, 5 after it
   presetn across 104 clears of UNITS_DONE: 76 acted, 28 left the count

The units proof
---------------

Both proofs pass by k-induction on the patched RTL with smtbmc and Z3 (depth 8), and their cover tasks reach a
clear that meets a count and a marked block and a stalled current tile at their last beats. ``make eco1-proof``
takes 2 s. On the broken copies of the table it failed as follows, and make stopped with an error:

.. code-block:: text

   M06, no saturation (induction, UNKNOWN):
   failed assertion units_count_proof._witness_.check_170 at units_count_proof.sv:111.13-111.42
   failed assertion units_count_proof._witness_.check_197 at units_count_proof.sv:126.13-126.44
   M02, a clear meeting a count leaves 0 (FAIL):
   failed assertion units_count_proof._witness_.check_203 at units_count_proof.sv:131.13-131.58 step 5
   M10, count one cycle later (FAIL):
   failed assertion units_count_proof._witness_.check_218 at units_count_proof.sv:141.13-141.58 step 4
   M12, open flag kept through rst_n (FAIL):
   failed assertion units_monitor_proof._witness_.check_279 at units_monitor_proof.sv:73.13-73.57 step 2
   M13, one-bit monitor (FAIL):
   failed assertion units_monitor_proof._witness_.check_275 at units_monitor_proof.sv:72.13-72.46 step 7

Not run
-------

The gate-level check, the netlist BIST check with the new ID and the scan and reset scripts were not run on
the ECO'd engine, whose netlists this work did not build. The hand mutants ran in the simulator with the
sign-off's command line, not in the mutant check.
