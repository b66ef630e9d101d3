Metal revision of release 1.4
=============================

Release 1.4 reads ID as 0x50494303. Its low byte comes from ``metal_revision`` in ``apb_regs``, a tie-high
and a tie-low cell and eight buffers whose inputs are wired to one of the two tie nets (Penafiel-PIC
interface, section Identity). These runs check that the ten cells reach the layout as written and that the
benches read the new value.

Synthesis
---------

``make pic_engine-synth`` kept all ten cells under their names, and each bit buffer drives one input of
the AND term that loads ID into the read data register, so no bit is folded to a constant. The netlist was
the same with and without the ten cells named among the kept cells, and the setting stays so that a later
synthesis option cannot rebuild them.

==========================================  ===================  ===================================
cell                                        input                path to ``u_apb.apb_prdata[n]``
==========================================  ===================  ===================================
``u_apb.u_metal_revision.u_tie_high``       none                 drives ``u_bit0`` and ``u_bit1``
``u_apb.u_metal_revision.u_tie_low``        none                 drives ``u_bit2`` to ``u_bit7``
``u_apb.u_metal_revision.u_bitn``           the tie of bit n     AO32 (pin A1 or A2), AO21, D of bit n
==========================================  ===================  ===================================

Layout
------

The floorplan hook sets dont_touch on the ten cells and their nets. Tie repair on the revision ties and buffer
removal, run by hand on the synthesized netlist without it, gave each bit buffer a tie cell of its own and
took the eight buffers out. With it, ``make pic_engine-floorplan`` and ``make pic_engine-place`` left all ten
cells and their nets as synthesized, with dont_touch still set after placement. These two stages ran at four
threads rather than the flow's pinned six, as a check only, and are not rows of ``runs.csv``. The hook's
check stopped with a message on a netlist whose bit 3 read a register and on one without bit 5's buffer.

Bench sign-off
--------------

The first ``signoff run signoff/pic_engine.toml --only lock,design,bench,coverage,mutants -j 4`` failed
every bench run with ``case top_workload is missing or too large``. The bench still read its cases from the
ECO's copy in ``build/eco1/source``, which a clean checkout lacks. With the cases read from
``tests/cases`` every run passed, but coverage was below release 1.3's, because the four runs that call the
UNITS_DONE tests had not come over from the ECO's design file. With those runs back, one mutant survived in
the new module:

.. code-block:: text

   note: survivor 29 (all): rtl/metal_revision.v:38: u_apb.u_metal_revision.tie_low stuck at 0 at pin A of u_apb.u_metal_revision.u_bit4

A tie-low net stuck at 0 changes nothing, but the proof cuts the tie cells out and cannot show it. The
module is kept free of mutants with that reason, and every run reads ID, which catches the other value.

==========================  ==========================  ==========================  ==========================
figure                      release 1.3                 cases fixed                 final
==========================  ==========================  ==========================  ==========================
bench items                 16 of 16                    16 of 16                    16 of 16
lines                       99.447% (1,438 of 1,446)    99.308% (1,436 of 1,446)    99.447% (1,438 of 1,446)
branches                    98.951% (660 of 667)        98.801% (659 of 667)        98.951% (660 of 667)
mutants, all modules        30 of 30                    29 of 30                    30 of 30
mutants, control logic      19 of 20 (94 survives)      19 of 20 (94 survives)      19 of 20 (94 survives)
==========================  ==========================  ==========================  ==========================

Other checks
------------

* ``make proof`` passed both proofs by k-induction.
* The engine's four-state reset run passed (``control outputs: 4 passed, 0 failed``), with the kit's models of
  the three cells, which give constants.
* The BIST netlist bench passed all 15 runs (10,362 cycles) on the placed engine of these runs with a routed
  tile (the tile's sources are unchanged since release 1.2), reading 0x50494303. On a routed engine of
  release 1.2 it stopped at the ID read (``read of 000 gave 50494301 ... expected 50494303``).
* An equivalence proof of the synthesized engine against the RTL, with the tiles compared at their pins,
  scan enable held at 0 and both resets applied, passed in 5 s. A copy with ``u_bit3`` wired to the high tie
  failed on ``apb_prdata[3]``. make has no such job for the engine, so this was run by hand.
* The early sign-off on the synthesized netlist passed (sdc, constrained, exceptions).

Not run
-------

The clock tree, routing and the sign-off checks on a final netlist (structure, equiv, rtl, gatesim) were not
run. ``signoff/pic_engine.toml`` allows ``u_apb.u_metal_revision.u_bit0`` to ``u_bit7`` as constant outputs,
which only the structure check on a routed engine can confirm. The tile is unchanged, so its bench was not
run again.
