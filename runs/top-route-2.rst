Engine grid, hold repair and reset bypass
=========================================

These runs rebuilt the engine on the tile of ``tile-route-2`` (136.080 x 136.350 um), which made the die
606.960 x 316.980 um, and answered what the engine's first whole sign-off run (``top-signoff-1``) and the
first flat timing runs found. Each was taken to GDS; drc markers are the router's own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - cells
     - repair buffers
     - global route
     - DRC
   * - G
     - ``9ecc45d``
     - M7 straps at 5.4 um, M8 and M9 2.0 um at 6.0 um
     - 74,180
     - 37,070
     - edges over the reduced capacity, all with free tracks
     - 0
   * - H
     - ``0fda07c``
     - HB delay cells allowed, hold timed between clk and pclk
     - 68,644
     - 31,579
     - the same
     - 0
   * - I
     - ``f24974f``
     - kept reset bypass, test-enable multicycles in clk periods, reset hold timed, hold margin 15 ps
     - 70,399
     - 33,503
     - the same
     - 0

Supply drop
-----------

The first whole run read 2.24% on VDD and 2.57% on VSS against the top's 2%. The sign-off's drop analysis
was repeated outside the run on that layout, with its own inputs, after the grid had been ripped up and
rebuilt in variants. The loss lay in the M7 straps and their vias to the tiles' M6 pins:

==============================================  ========  ========
grid variant                                    VDD       VSS
==============================================  ========  ========
first grid (M7 10.8 um, M8 and M9 1.6 at 8 um)  2.24%     not run
M7 at 5.4 um                                    1.31%     2.01%
M7 1.088 um wide at 10.8 um                     2.07%     not run
M7 at 5.4 um, M8 and M9 2.0 um at 6.0 um        1.13%     1.32%
==============================================  ========  ========

The last variant went into the flow. The supply sources were regenerated on the new M9 straps (72 VDD bumps
with 768 points, 66 VSS bumps with 720).

Hold repair
-----------

In a trial of run G with the HB cells allowed, 4,867 endpoints missed hold after the clock tree, before
repair. Most were scan paths
between neighbouring cells of one module (580 in ``u_merge_1_0``, 558 in ``u_packer``), then the ingress
data ports (256, down to -99.6 ps) and the APB inputs. The port misses come from the port budgets' reference
pin: the input delay starts at that register's early clock arrival and the capture at the port register's
late one, and no reconvergence credit is given between them, which is 95 ps at the slow corner on a tree
about 650 ps deep. Allowing the kit's HB delay cells, which the platform bars with the other weak cells, cut
the engine from 74,180 to 68,644 cells.

Run H's layout went into the second whole run (``top-signoff-2``). Its flow had stopped repairing hold on
global routes at endpoints 80 ns short: with hold now timed between clk and pclk, the test enables'
multicycle counted pclk periods at the APB registers. Sign-off then read hold misses of -43.6 ps (SS) and
-24.7 ps (FF) on ``apb_penable`` and ``apb_psel`` in every mode, and in ``shift`` -101.5 ps from ``rst_n``
and -91.2 ps from ``presetn`` into their synchronizers, whose hold the flow had cut. Run I counts both multipliers in clk periods, times the resets' hold
and repairs hold to 15 ps.

Reset bypass
------------

The crossings check of ``top-signoff-2`` found ``presetn`` reaching every APB register in ``func`` and
``bist``. Synthesis had merged the ``test_mode`` bypass of ``reset_sync`` into the registers' next-state
logic, where case analysis no longer cut it. The raw reset now passes a kept AND2 cell with ``test_mode`` on
its other input (``695e919``), and the check passed 7 of 7 on a layout rebuilt with it.

Flat timing on run I
--------------------

``make checks-flat`` on run I's layout, every tile copy with the routed tile's SPEF:

.. code-block:: text

   PASS flat func slow: setup 3.8 ps, hold 7.9 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 3.8 ps, hold 7.9 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4546.7 ps, hold 5.0 ps, 0 drivers without parasitics
   PASS flat func fast: setup 285.3 ps, hold 3.5 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 285.3 ps, hold 3.5 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4804.1 ps, hold 3.5 ps, 0 drivers without parasitics

The 3.8 ps of setup is the bounded path from ``presetn`` into its synchronizer: its input delay starts at the
reference register's clock arrival (700 ps), so the 1 ns maximum delay leaves about 200 ps, of which the
hold repair now takes 150 ps. Rebuilding run I in the main checkout at the pinned thread count gave a DEF and netlists
identical to the worktree's.
