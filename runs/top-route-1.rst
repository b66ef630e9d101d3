Engine clock tree and routing
=============================

These runs took the engine from placement to a routed database and a GDS with the eight tiles merged. Setup
is read at the slow corner and hold at the fast corner, by the flow's own timing script on the extracted
database; overflow is counted against the router's derated capacity.

==========================================  ============  =========  ===========  =======  =========  ===  ======
run                                         stage         setup WNS  setup TNS    hold     overflow   DRC  cells
==========================================  ============  =========  ===========  =======  =========  ===  ======
A placed trial tile, flow constraints       clock tree    -621.6 ps  -109,885 ps  -449 ps
B as A, reset delays from the mean arrival  global route  -100.5 ps  -521 ps      -186 ps  632k
D routed tile, plan floorplan               GDS           +16.7 ps   0            -7.1 ps  77 edges   0    66,250
F balanced after global route, pclk branch  GDS           +85.6 ps   0            +5.1 ps  269 edges  0    70,558
==========================================  ============  =========  ===========  =======  =========  ===  ======

Run A failed on constraints, not on the tree: ``rst_n`` and ``presetn`` had a zero input delay from the
ideal clock edge while their registers sat about 700 ps down the tree, and the bounds between ``clk`` and
``pclk`` started at the clocks, so they covered ports too. Run B used the reset delays from the mean arrival
and bounds that start at registers (committed in ``d3aded1``), but its trial tile of 134.352 x 132.030 um
left the corridors too narrow and global routing did not converge; it was stopped. With the routed tile of
132.192 x 134.190 um the plan's floorplan (18 um corridors, 12 um passage) routed with only 113 tracks over
the derated capacity at placement, so nothing was widened. The edges over the derated capacity in runs D and
F all have free tracks.

The trunk runs from the clk pin along the central channel with a tap in each column's window, which drives
both tile clock pins and a branch to each corridor over the tiles on M7. The taps lead the corridor
registers by the tile's insertion delay read from its slow view (342 ps). The tree builder does not balance
gated branches against the registers beside them, so each branch is split into clock gates and plain
registers, and the branches are evened out with delay cells. pclk has its own branch in the band, evened
out with clk, because ``shift`` times both in phase: without it the crossing paths missed hold by 603 ps at
the slow corner.

Partial sign-off of run F (``--only routing,slack,clocks``): routing passed 6 of 6 and clocks 24 of 24
(latency 696 ps, skew 101 ps, port-register spread 25.4 ps against 30 ps, clock slew 27 ps); slack failed on
hold only, from ``presetn`` to ``u_apb.apb_pready`` (-609 ps in ``func`` and ``bist``) and from
``test_scan_in[33]`` in ``shift`` (-104 ps), both fixed in the constraints by ``d3aded1``. Of the 70,558
cells, 24,817 are hold buffers: on-chip variation over a tree about 700 ps deep, mostly delay cells in the
band's branches, which the next pass should shorten.
