Push tile: the empty area east of the memories and banks
========================================================

The routed tile leaves two areas almost without cells: the north-east, east of particle buffer 1 (x 97.1 to
135.6 um, y 52.1 to 136.1 um), and the east channel beside bank 3 (x 119.5 to 135.6 um below the memories).
The band below the memories and the centre channel are filled to the placement density of 0.62. These runs
asked whether letting the placer use that area shortens the deposit's paths or relieves congestion. Every run
started from commit ``595a234`` with the flow pinned at 8 threads. The baseline reproduced
``tile-route-2`` exactly (routed setup +16.5 ps, hold +5.5 ps, 27,083 cells, 4,245.8 um2).

Baseline
--------

Cells take 32% of the core that the macros leave free. The north-east holds 67.8 um2 of cells on 3,240 um2
(2.1%) and the east channel 131 um2 on 835 um2 (15.7%), which is the collar, read register and deposit slice
of bank 3. Nothing draws cells into the north-east, because particle buffer 1 has its pins on its west side and
the tile has no port on its east edge and only ``clk`` on its north edge.

The deposit slice of each bank (read register, base select, three 21-bit adders and ``sum_q``) lies next to
the pins of its bank, except for bank 0. Bank 0 faces west, but its slice lies in the pair channel with those
of banks 1 and 2, so its read and write data pass round the south end of the pair. The fullest gcell of the
global route (110% of its routable capacity) is at the read-data pins of bank 0. The first routes
overflowed 5,067 tracks, and the router cleared them all. The worst path at global route is bank 0's
forwarding loop:

.. code-block:: text

   u_pipe.u_deposit.g_bank[0].sum_q[0] -> u_pipe.u_deposit.g_bank[0].sum_q[19]    +11.6 ps    6.3 um apart

It runs through 23 cells, mostly full adders and majority gates, with 0.6 to 2.5 fF on each net after the
register, so the wire adds almost nothing. The same loop in the other banks reads +33.3, +45.9 and +59.2 ps in
the same run. That spread follows the cells that repair chose (the loop of bank 3 is almost all SLVT), not
distance. The paths from the read register of a bank to its ``sum_q`` span 7.7 to 14.7 um.

Variants
--------

A. ``PLACE_DENSITY`` 0.45 instead of 0.62 (``make push_tile-global-route PLACE_DENSITY=0.45`` in a build
   folder of its own). The 4,181 um2 of placed cells then need about 9,300 um2 instead of 6,700 um2, more than
   the west and the centre can hold, so the placer has to fill the east channel and the north-east.

B. Particle buffer 1 flush with the east core edge (x 118.80 um, still R0 with its pins to the west), a
   one-line change to ``flow/push_tile/macro_placement.tcl``. The north-east becomes part of the centre
   channel, which widens from 24.3 to 62.8 um and still holds the clock pin. The buffers still face each
   other across it, and the banks stay where they are.

Timing at global route, the deposit's paths and the cell positions were read in a separate timing session on
each run's global-route database, which routed it again at the flow's layer reserves and estimated the
parasitics from those routes. The routed deposit paths were read the same way from the flow's extracted
parasitics. Loop b is bank b's forwarding loop, and read to sum b the path from bank b's read register to its
``sum_q``. The other figures are the flow's own.

==============================  =================  ========================  ========================
global route                    baseline           A (density 0.45)          B (buffer east)
==============================  =================  ========================  ========================
setup WNS, slow                 +11.6 ps           +10.6 ps                  +9.3 ps
worst deposit path              +11.6 ps (loop 0)  +23.5 ps (read to sum 0)  +14.7 ps (read to sum 1)
read register to sum, distance  7.7 to 14.7 um     7.1 to 22.9 um            9.1 to 16.4 um
wire length                     300,365 um         342,517 um                292,103 um
half-perimeter wire length      223,006 um         259,612 um                218,329 um
overflow of the first routes    5,067 tracks       6,980 tracks              3,822 tracks
overflow left                   0                  54 tracks on 52 edges     0
fullest gcell                   110%, bank 0 pins  109%, buffer 1 pins       104%, buffer 0 pins
die area above 100%             0.3%               1.2%                      0.1%
track usage                     23.6%              27.5%                     23.0%
cells, cell area (um2)          27,083, 4,245.8    28,346, 4,368.9           27,047, 4,250.1
cells in the north-east         2.1%               24.2%                     (now centre channel)
cells in the east channel       15.7%              33.0%                     13.0%
==============================  =================  ========================  ========================

Run A stopped at global route on its overflow, so it was not routed. Run B was taken through detailed route
and ``make push_tile-final``, and ``signoff run signoff/push_tile.toml --only slack,electrical -j 4`` was run
on it with its build folder in the place of ``build/push_tile`` (54 of 54 slack items and 19 of 19 electrical
items passed). The baseline's sign-off figures are those of ``tile-signoff-3``, which judged the same layout.

=============================  =================  ========================
routed                         baseline           B (buffer east)
=============================  =================  ========================
setup WNS, slow                +16.5 ps           +16.1 ps
hold WNS, fast                 +5.5 ps            +9.4 ps
sign-off setup and hold        +23.3 ps, +4.8 ps  +23.4 ps, +9.3 ps
worst deposit path             +29.2 ps (loop 0)  +27.9 ps (read to sum 1)
wire length                    242,093 um         235,493 um
vias                           285,343            280,883
router violations, first pass  2,237              2,199
DRC                            0                  0
clock insertion delay, slow    274.5 ps           337.0 ps
clock skew, slow               15.6 ps            19.3 ps
=============================  =================  ========================

Pictures
--------

The placement density and routing congestion of each run were drawn as heat maps on a 5 um grid with OpenROAD
from the DEF after global route. The congestion maps come from OpenROAD's own global route at the same layer
reserves (301,397 um of wire on the baseline, against the flow's 300,365 um). In the baseline the crowded area
is the centre channel and the band below the memories, with the darkest gcells along the south ends of the
memories. In run A the cells reach the north-east and the east channel, and the congestion moves to the 13 um
gap between the memories and the banks (x 80 to 97 um, y 38 to 52 um) and to both long sides of particle
buffer 1, the only ways from the north-east to the datapath. All 52 overflowing edges of run A lie there
(x 79 to 85 um and 95 to 97 um, y 38 to 77 um). In run B the cells fill the widened centre channel up to about
y = 100 um, while the top of that channel and the east channel below buffer 1 stay empty. The band along the
memories' south ends is lighter than in the baseline, and bank 0's deposit slice moves to its own
pins (x 60 um).

Decision
--------

The committed floorplan stays as it is.

Spreading does not shorten the deposit's paths, because they are not wire paths. In every run their start
and end registers lie 6 to 23 um apart, the forwarding loop is set by its adder chain, and the worst deposit
slack moves by tens of picoseconds between banks of one run with the cells that repair picks. Run A made the
deposit's paths longer and everything else worse (14% more wire, 54 tracks of overflow, 1,263 more cells),
because the cells sent to the north-east reach the datapath only past particle buffer 1 and through the gap
below it.

Run B shortens the routed wire by 2.7% and lowers the congestion peak, but it gains no setup slack (-0.4 ps in
the flow, +0.1 ps in sign-off). It also deepens the clock tree by 62.5 ps at the slow corner, because
particle buffer 1's clock pin moves 38.4 um further from ``clk``. The engine's tree is balanced to the tile's
insertion delay from its timing view (275 ps), so adopting B means new tile views, a rebuilt engine tree and
both levels signed off again. The baseline already routes without overflow or DRC violations, so the
small congestion gain does not justify that.

The empty north-east follows from the 52% utilization target together with the memories standing on the
inner edge. The area that the target leaves free gathers where no pin draws cells, which is east of particle
buffer 1. A placement setting cannot make that area useful, because the cells in it would still have to cross
the same gap to reach the datapath.

Not checked
-----------

Run B was judged only by the flow's reports and the sign-off groups ``slack`` and ``electrical``. Its DRC is
the router's own count, and its IR drop, power, flat timing in the engine and the engine's clock tree were not
run. Run A was not routed.
