Hand-off constraints written and read back
==========================================

Up to release 1.0 the hand-off folder held copies of the project's mode constraints. Each sourced the
sign-off command's helpers from the command's installation folder, and the engine's also sourced
``port_reference.tcl``, whose procedure reads clock arrivals that exist only inside a sign-off session. A
chip's timing tool could read none of them. From ``dc0a0aa`` on, ``make`` writes the six files as plain SDC
and ``make checks-handoff`` reads them back. This record gives the first runs, on main's layouts (those of
``ac2107b``, which release 1.1 builds again), with the sign-off figures of the ``make signoff`` run at
``ac2107b``.

Writing
-------

``scripts/write_sdc.tcl`` loads the final database of a level at SS, TT and FF with its extracted SPEF and
reads the project's functional SDC as sign-off does, which builds the clocks and their trees. For each
clock it takes the register nearest the mean arrival over the three corners. It then evaluates each mode's
SDC again in a child interpreter, in which every SDC command only records its arguments, every object query
returns its own text, and the helpers return the chosen register as ``-reference_pin``. The comment block
above each command is copied, and a block that explained a condition of the source is dropped with the
condition. The result names no path of the build machine, sources nothing and calls no procedure.

=========  ======  ==================================================  =========================
level      clock   reference register                                  distance from the mean
=========  ======  ==================================================  =========================
push tile  clk     ``u_pipe.u_mul_array.g_mul[3].u_mul.high_q[0]``     +0.3, +0.0, -0.3 ps
engine     clk     ``u_merge_1_1.g_tile_slot[3].slot_q[57]``           -1.0, +2.0, +3.2 ps
engine     pclk    ``u_apb.paddr_q[8]``                                0.0 ps at every corner
=========  ======  ==================================================  =========================

The distances are at SS, TT and FF, against means over 5,303 tile registers, 15,501 engine registers of
``clk`` and 108 of ``pclk``.

Reading back
------------

``scripts/read_back.tcl`` reads a level's netlist, SPEF and written SDC from the hand-off folder with the
kit's Liberty of one corner, and for the engine the tile's Liberty view of that corner. It fails on a
warning or error while the SDC is read, a reference pin that matches other than one pin, an unconstrained
endpoint, a port without its delay, a line of the setup check that it does not understand, or negative
slack. The one warning let through is the engine's note that the tiles' timing views cannot show what their
tied test pins switch inside them, which the flat run covers.

The first read-back showed setup differences of up to 13 ps and hold differences of up to 9 ps at the
engine. Its hand-off folder was older than the layout: ``make handoff`` had last run before the hold change,
while the writer read the current database. The folder was filled again from the current layout, and the
check now belongs to ``make signoff``, which always builds the folder first.

To tell the written file from the program that times it, each session is repeated with the project's own
constraints, which source the sign-off's helpers and choose a register at the one corner loaded, as sign-off
does. ``make checks-handoff`` on main's build, with the figures of sign-off at ``ac2107b``:

.. code-block:: text

   level       mode   corner  written SDC setup/hold ps  project SDC, same timer  sign-off setup/hold ps  written - sign-off  written - project
   push_tile   func   SS           16.5 / 16.1               16.5 / 16.1             23.3 / 16.3        -6.8* / -0.2        +0.0 / +0.0
   push_tile   func   FF          235.4 / 5.5               235.6 / 5.7             245.7 / 4.8         -10.3* / +0.7       -0.2 / -0.2
   push_tile   bist   SS           16.5 / 16.1               16.5 / 16.1             23.3 / 16.3        -6.8* / -0.2        +0.0 / +0.0
   push_tile   bist   FF          235.4 / 5.5               235.6 / 5.7             245.7 / 4.8         -10.3* / +0.7       -0.2 / -0.2
   push_tile   shift  SS         3700.7 / 16.1             3699.7 / 16.1           3741.2 / 16.3        -40.5* / -0.2       +1.0 / +0.0
   push_tile   shift  FF         3835.4 / 5.5              3835.6 / 5.7            3845.7 / 4.8         -10.3* / +0.7       -0.2 / -0.2
   pic_engine  func   SS           18.4 / 22.1               18.4 / 22.1             20.7 / 20.3        -2.3* / +1.8*       +0.0 / +0.0
   pic_engine  func   FF          276.9 / 13.4              281.5 / 13.4            290.4 / 12.6        -13.5* / +0.8       -4.6* / +0.0
   pic_engine  bist   SS           18.4 / 22.1               18.4 / 22.1             20.7 / 20.3        -2.3* / +1.8*       +0.0 / +0.0
   pic_engine  bist   FF          276.9 / 13.4              281.5 / 13.4            290.4 / 12.6        -13.5* / +0.8       -4.6* / +0.0
   pic_engine  shift  SS         4556.2 / 17.9             4556.2 / 17.9           4555.3 / 14.4        +0.9 / +3.5*        +0.0 / +0.0
   pic_engine  shift  FF         4808.9 / 13.4             4808.9 / 13.4           4809.0 / 12.6        -0.1 / +0.8         +0.0 / +0.0
   * more than 1 ps from the sign-off's figure
   PASS hand-off read-back: 12 sessions, every endpoint constrained, no negative slack

The written files change the figures by more than 1 ps in one place. At the engine in ``func`` and ``bist``
at FF, the worst setup path runs from ``egr_ready`` to ``u_packer.egr_data[36]``, and its input budget counts
from the written reference register, which is 3.2 ps later than the FF mean, where the project's constraints
take a register at that corner's mean. The slack falls by 4.6 ps, the register's distance with the late
derate and its slew.

Every other difference from sign-off comes from the program, since the project's constraints give the same
figures in it:

- the tile's worst paths in ``func`` and ``bist`` at SS run between the multiplier's registers, which no
  constraint of either file touches, and the program reads 16.5 ps where sign-off reads 23.3 ps (another
  path of the same multiplier);
- the tile's worst setup path at FF in every mode, and at SS in ``shift``, is the output ``count_overflow``.
  The program takes the reference register's early arrival (253.4 ps at SS) as the capture of an output
  budget, where sign-off's timer takes its late arrival (293.8 ps, seen in a diagnostic run of OpenROAD on
  sign-off's own database and Liberty, which read 3742.2 ps against sign-off's 3741.2 ps with the written
  file). The 40.4 ps between the two arrivals is the 40.5 ps difference in ``shift`` at SS, and the same
  effect at FF gives the 10.3 ps there, where sign-off's worst is the input ``in_valid``;
- the engine's worst setup at SS is the 1.0 ns maximum delay from ``presetn`` to its synchronizer in both
  (2.3 ps apart), and at FF the input ``egr_ready`` to ``u_packer.egr_data[36]`` in both (8.9 ps apart with
  the project's constraints);
- the engine's hold figures differ by up to 3.5 ps on paths between registers.

A copy of the tile's written functional SDC with ``_missing`` added to its reference pin fails the read-back
as it must, and ``make checks-handoff`` runs that copy first every time:

.. code-block:: text

   bad reference, failed as it must: read_back: push_tile.func.sdc does not read: Error: push_tile.func.sdc, 34 STA-0130

Other timing tools
------------------

OpenSTA 3.1.0, as installed, reads the written files without a warning. With the kit's Liberty it gave, at
SS in ``func``, setup +16.9 ps and hold +16.2 ps for the tile and +18.4 ps and +22.0 ps for the engine, close
to the read-back. In ``shift`` it left 6,999 endpoints of the tile and 12,738 of the engine unconstrained and
found no path through a port. There ``test_mode`` holds each clock gate's test enable at 1, and with the
kit's clock gate model OpenSTA passes no rising edge through the gate, so the registers behind it are not
clocked. Sign-off times them, and so does the read-back program. The integration notes give the integrator
this caveat.

Keep-out in the DEF
-------------------

While the pictures were redrawn, the engine's final DEF was seen to hold the keep-out only as a placement
blockage: the M1 to M7 obstructions that the floorplan sets over it are in the database (``6_final.odb``)
but are not written to the DEF. A scan of main's final database found no signal or supply shape below M8 in
the keep-out, only the 61 vias between M8 and M9 of the supply grid, and no instance. The integration notes
say which view carries the obstructions.

Not run
-------

No written SDC was tried in a commercial timing tool, and none is on the machine. TT is not read back.
