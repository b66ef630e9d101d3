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
