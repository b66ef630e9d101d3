Clock gates in front of the tile's macros
=========================================

The power record of release 1.1 (``runs/power-1.rst``) found that the seven macros draw 30.6 mW of a tile's
45.5 mW of Liberty power, and that 29.6 mW of it is the kit's 1.345 pJ for each edge at each of the eleven
clock pins, which the view charges whatever the enables. The banks are accessed in about 20% of the
workload's cycles, the particle buffers in 24% and the field memory in 40%, so 23 mW a tile went to edges that
access nothing. Each collar now gates its macro's clock through ``clock_gate`` (the chip enable for the
256x128 macro, the read and write enables for the read and write clocks of the 64x64 macro), with
``test_mode`` holding the gates open. The review of the change is DR-24 to DR-28 of Penafiel-PIC design
review.

Layout
------

The gated collars synthesize 5 um2 smaller, and the outline that the floorplan derives from the netlist moved
by one M5 step. The outline is now held at release 1.1's (``TILE_OUTLINE``). The first gated layout then
overflowed global routing by one track at four gcell edges at the south mouth of the central channel, in
front of the east particle buffer's pins:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:22 usage:23 congestion:1
   	bbox = (76.9500, 51.3000) - (77.5200, 51.8700) on Layer -

A partial blockage at half density there stopped detailed placement (DPL-0033, fixed tap and edge cells under
the blockage). A soft blockage of 12 x 12 um, which global placement keeps free, routes clean. The tree builder
places each macro gate beside its macro's clock pin and takes the 60 ps advance at the pin, as the flow's clock
report of the final tile shows:

.. code-block:: text

   corner       min ps    mean ps     max ps  skew ps   macro ps    slew ps
   slow          300.6      310.1      315.2     14.6      49-63       84.3
   typical       210.6      220.8      225.8     15.2      37-47       55.1
   fast          158.4      169.8      175.9     17.5      30-37       43.4

The registers' mean insertion delay rose from 274.5 to 310.1 ps at the slow corner (152.8 to 169.8 ps at the
fast corner), because the gate and its branch stand ahead of each macro pin.

Sign-off
--------

A whole tile run (``signoff run signoff/push_tile.toml`` at ``7d34e91``, without ``--record``) passed every
check but ``record``, whose figures then still stood at release 1.1's:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rtl/clock_gate.v:16: u_bank_0.u_read_gate.clk inverted at pin CLK of u_bank_0.u_write_gate.u_icg
   PASS  goals        4 of 4 items passed
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 58.942, recorded as 81.471 (within 1.63)

=========================================  ===============  ================
figure                                     release 1.1      this change
=========================================  ===============  ================
tile power at the workload                 81.471 mW        58.942 mW
setup slack, SS                            +23.3 ps         +41.3 ps
hold slack, FF                             +4.8 ps          +10.0 ps
synthesized cells                          23,247           23,081
cell area routed                           4,245.8 um2      4,312.2 um2
placed cells                               27,083           27,528
routed utilization (checks-targets)        51.7%            52.0%
mutants caught (all, control)              30/30, 19/20     29/30, 19/20
=========================================  ===============  ================

``make checks-gates`` reads the workload activity of the tile's sign-off run and passed on every macro clock
pin (edges in 20.0%, 19.6%, 39.8% and 24.0% of the cycles, against enables high in 19.8%, 19.4%, 39.6% and
23.8%). Release 1.1's activity fails it on all eleven pins, and a copy of the gated tile's activity with the
field memory clocked in every cycle fails it first in every run.

Open
----

Mutant 14 survives. It inverts the clock at bank 0's write gate, so the bank writes half a cycle early with
the same address and data, and only a read of that word at the same edge could show it, which the design
makes only where it uses the forwarded sum (Penafiel-PIC plan, section Test plan). A test of the collar alone
would catch it, and the locked benches hold none, so the tile's draw stands at 29 of 30.
