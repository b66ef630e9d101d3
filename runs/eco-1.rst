ECO 1: UNITS_DONE and the new ID on release 1.2's routed engine
===============================================================

Release 1.3 adds the register UNITS_DONE and the ID 0x50494302 (Penafiel-PIC interface, section Units closed)
as a functional ECO of the engine. The change is ``eco/eco1_rtl.patch``, reviewed before its RTL as DR-29 to
DR-34, and its tests are ``eco/eco1_bench.patch``. ``make eco1-final`` applies both to a copy of the sources,
synthesizes the patched RTL with release 1.2's settings, and lays the cones of the new and changed registers
into release 1.2's routed engine as ``make`` rebuilds it. The tiles, their databases and their views are
release 1.2's.

Cones
-----

``scripts/eco_cones.py`` compares the frozen and the patched netlists register by register. A cone that
differs in structure is simulated on 1,024 random inputs, and one that agrees there goes to the solver,
which proved every such cone equal. The synthesis of the patched RTL restructured logic far from the change
(its netlist has 401 cells fewer than the frozen one although logic was added), so the structure alone would
have named hundreds of registers as changed.

==============================================  =======
figure                                          value
==============================================  =======
new registers                                   68
registers whose data logic changed              67
cone cells taken from the patched netlist       359
cone inputs taken from the routed engine        176
of these, nets proved equal to a frozen net     47
==============================================  =======

The first form of the patch put UNITS_DONE into the read multiplexer of ``core_regs``. Its cones held 742
cells, because every response bit's multiplexer changed, and the count's 32-bit increment missed 1 ns by
194 ps on global routes. The count now adds only in its low six bits and prepares the increments of its
middle and upper parts a cycle ahead, and the count joins the response word after the response register,
which leaves release 1.2's read multiplexer as it was. The request word carries write data bit 8 as its new
top bit, so its other bits and every decoder of them keep their places.

Layouts
-------

The layout is judged on global routes at the new ends (data and scan inputs of the new registers, data of
the changed ones and the scan inputs behind the new ones), and the whole is then checked by sign-off's
``--only`` runs on the routed, extracted layout. The fourth layout passed.

========  ===========================================================  =========================================
layout    what was found                                               change that followed
========  ===========================================================  =========================================
1         sign-off's electrical check: 124 scan-enable pins over 0.32  each new register takes the scan enable
          ns of slew, since every new register took its first peer's   of the register that follows it in the
          net, and egr_ready meeting the new logic without a buffer,   chain, and a port is tapped behind its
          its one load being a hold cell; every other check run        hold cell as behind a buffer
          passed
2         before routing, on global routes: the hold cell at           a hold delay goes at the input pin
          ``egress_current_q/D`` took that end to -41.1 ps setup;      nearest the end that has the setup
          then sign-off's slack check: setup -41.0 ps from egr_ready   slack to take it; a port gets a buffer of
          into the egress spare registers (187 ends), as the monitor   its own for the new logic; the new nets
          loaded the hold cell behind which the port registers take    are repaired for slew, load and fanout
          egr_ready, and 43 pins of new nets over 0.32 ns of slew      with every start cell and net held
3         sign-off's frozen check: one start inverter moved by a site  the start cells stay locked through the
          during that repair                                           repair
4         passes                                                       none
========  ===========================================================  =========================================

On the fourth layout the new ends stood at +51.7 ps setup and +20.3 ps hold on global routes, after 17
repair buffers and 4 hold cells, and the detailed route ended with no violation. Sign-off's ``--only`` runs on
it gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 85 changes
           note: clock_tree: frozen.except allows 68 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   cells_added 450, cells_removed 85, cells_resized 0, cells_moved 0, nets_rerouted 894

``make eco1-checks`` on it passed scan shift through all 34 chains (chains 32 and 33 of 7,807 and 7,870
cells, with the new registers in the chain map) and flat timing across both levels at +17.9 ps setup at SS
and +8.2 ps hold at FF, as in release 1.2.

Sign-off
--------

``make signoff`` on a clean checkout of ``6edd74c`` rebuilt the tile, the frozen engine and the ECO to GDS in
6,684 s and gave SIGNOFF PASS for ``push_tile`` (28 passed), ``pic_engine`` (30 passed) and
``pic_engine_eco1`` (31 passed). Every project script passed on the tile and the ECO'd engine, and the units
proof passed. The ECO's layout was the same as that of the fourth layout above. The frozen engine's figures
are release 1.2's, which the same run rebuilt.

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pic_engine_eco1: 31 passed; not applicable: antenna, faults, record
   PASS chain balance, pic_engine top: chains 32: 7807, 33: 7870 cells, largest deviation 0.40% of the mean, limit 5%
   PASS hold cells, pic_engine top: 1168 cells named hold, goal at most 1500

=====================================  =======================  =======================
figure                                 release 1.2 engine       ECO'd engine
=====================================  =======================  =======================
setup at SS, TT, FF (ps)               +36.3, +213.2, +303.0    +35.9, +214.2, +305.3
hold at SS, TT, FF (ps)                +30.5, +20.3, +9.3       +30.5, +21.0, +9.3
flat across both levels, setup at SS   +17.9 ps                 +17.9 ps
flat across both levels, hold at FF    +8.2 ps                  +8.2 ps
power at the workload                  491.3 mW                 491.4 mW
static IR drop                         0.97% (6.76 mV)          0.97% (6.77 mV)
top cells as placed                    46,485                   46,850
top cell area                          8,787.5 um2              8,834.0 um2
hold cells in the top                  1,164                    1,168
top chains 32 and 33                   7,804 and 7,805          7,807 and 7,870
BIST cycles, RTL and final netlists    10,362                   10,362
lines, branches of the bench           99.43%, 98.93%           99.45%, 98.95%
mutants, all and control               30 of 30, 19 of 20       30 of 30, 19 of 20
=====================================  =======================  =======================

The ECO's own goals hold: no cell moved (at most 0), 450 cells added (at most 854), 894 nets rerouted (at
most 960, 2% of 48,048), and no start cell resized. The 450 cells are the 359 cone cells and 68 registers,
17 buffers of the new nets' repair, 4 hold cells and 2 port buffers. The 85 removed cells are the old data
logic of the changed registers, mostly AO32 multiplexers of ``apb_prdata`` and ``dst_response_word_q``.
The picture of the band with the added cells is ``doc/images/pic_engine_eco1.png``.

Not run or open: the drc deck ran on 391 of the die's 1,952 windows, as for the engine; the frozen engine's
own project scripts were not run again in this ``make signoff``, which runs them on the tile and the ECO'd
engine; four hand-made mutants of the new lines (a clear meeting a count that leaves 0, no saturation, the
count a cycle late, the open flag kept through ``rst_n``) are caught by the units proof and not by the bench,
since the ports cannot show them (``runs/eco1-bench-1.rst``).
