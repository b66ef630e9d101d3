Penafiel-PIC design review
==========================

The plan was reviewed before design work against the specification alone. Each case below was worked through
the plan step by step and shown to fail, except DR-13, DR-18, DR-46 to DR-49, DR-51, DR-52 and DR-61, which were
shown not to be faults. The plan was fixed as the table gives. Cases DR-14 to DR-16 come from a second review
of the plan, and DR-17 from the first sustained workload on the engine's RTL. DR-18 and DR-19 come from a review of the eight-word merge queue of
DR-17, DR-20 to DR-23 from a review of the engine's clock nodes and scan order, DR-24 to DR-28 from a
review of the macros' clock gates, DR-29 to DR-34 from a review of release 1.3's UNITS_DONE change before
its RTL, each against the specification and the plan alone, DR-35 to DR-45 from a review of release 1.4's
spare cells and metal revision against the plan, release 1.3's final layouts and the kit's Liberty, and DR-46 to
DR-61 from a review of release 1.5's change before its patch, against the specification, the plan, release 1.4's
RTL and its final layout.

Severity is high where legal use gives wrong results, lost data or a deadlock, medium where a target is
missed or a check could pass on a faulty design, and low where a figure or claim of the plan is wrong. Runs are named by their plusargs. Tile runs belong to
``tb/push_tile_tb.sv`` and top runs to ``tb/pic_engine_tb.sv``. The runs named for release 1.5 belong to the
patched top bench (``eco/eco2_bench.patch``), on the case ``top_overflow`` of ``eco/eco2_cases.patch``, and were
written after the review.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A tile takes one word a cycle and items are not interleaved, so the engine moves one word a cycle
       each way. At seven or eight multipliers the interval falls to eight or seven cycles, and eight tiles
       then need more than one ingress word a cycle for any unit size. The tiles starve.
     - high
     - The stream capacity is stated as one word a cycle each way. ``NUM_MULTIPLIERS`` is held within 4 to
       6, and a work unit holds at least five full blocks.
     - top ``workload`` on ``top_workload`` meets the throughput goal, top ``traffic`` on ``top_fewblocks``
       reports the lower figure and holds it above the case's floor
   * - DR-2
     - Units sent one after another queue behind each tile's third block, and the engine runs at about a
       fifth of its rate. With nine open units the ninth field tile waits for a free tile while the blocks
       that would free one are queued behind it, and the engine deadlocks.
     - high
     - The sender rules (Penafiel-PIC interface, section Sender rules) limit the open units to eight, send
       blocks round robin one a unit, and set a minimum unit size. ``field_waiting`` shows a field tile
       that waits.
     - top ``traffic`` on ``top_sequential`` (rate held above its floor), top ``ninth`` on ``top_ninth``
   * - DR-3
     - Jz deposited at the midpoint of the whole path misses a node. A move from (2.9, 5.5) to (3.5, 6.1)
       has segments in cells (2, 5) and (3, 6), but its midpoint (3.2, 5.8) lies in cell (3, 5), whose node
       (4, 5) neither segment reads.
     - high
     - Jz is deposited at the midpoint of each segment, half of q w vz each. This takes 7 multiplies, 55 in
       all, which is still ten cycles at six multipliers.
     - tile ``traffic`` on ``tile_corner``
   * - DR-4
     - A unit loads its field tile and first block back to back before the first push, so the tile idles
       about 580 cycles at each boundary. An interval taken over a whole run exceeds ten cycles with one or
       two blocks a unit.
     - medium
     - The throughput figure is the steady-state interval inside work units, and the boundary cost is
       reported beside it as ``unit_gap_cycles``.
     - top ``workload`` on ``top_workload`` and tile ``workload`` on ``tile_basic`` print both figures
   * - DR-5
     - The tile registered ``out_ready`` at its pin and saw it a cycle late. It either sent one word every
       two cycles or launched two words after the merge node had filled and lost one.
     - high
     - The egress link is credit-based. Each merge node holds eight words for its tile (four at first, see
       DR-17) and sends an ``out_credit`` pulse for each word that leaves.
     - top ``egress_hold`` on ``top_fewblocks``, tile ``stall`` on ``tile_basic``
   * - DR-6
     - A 21-bit sum holds eight full-scale products. A full block in one cell crossing into the next puts
       512 contributions of about 2^17 on a common node, 2^26 against 2^20, and the current is wrong with
       no flag.
     - high
     - The contribution's least significant bit is set from the largest particle count of a unit, and
       ``tile_ctrl`` raises ``count_overflow`` for a unit beyond it.
     - tile ``traffic`` on ``tile_onecell``, top ``framing`` on ``top_framing``, both comparing the wrapped
       sums node by node
   * - DR-7
     - BIST could start while a current tile still waited in the banks behind a stalled egress, with every
       credit home. Nothing stopped ingress or credits during BIST, so a field tile could be written through
       collars set to BIST.
     - high
     - A start while the engine is busy completes with ``apb_pslverr`` and starts nothing. During BIST no
       credit is granted and ``ing_ready`` stays low.
     - top ``bist_busy`` on ``top_fewblocks``
   * - DR-8
     - A synchronous reset acts only on a clock edge. A pipeline stalled behind a closed clock gate kept its
       stale valid bit through reset and deposited it into the next unit.
     - high
     - ``clock_gate`` ORs the synchronized reset into the gate's enable.
     - tile ``gated_reset`` on ``tile_short``
   * - DR-9
     - The collar select is a register, and ASAP7 flip-flops give only an inverted output, so a case value
       on its output pin could have the wrong polarity and force BIST in ``func``. With the select held in
       both modes, the cycle in which it switches was timed in neither.
     - medium
     - ``func`` holds no collar select and times both collar paths. ``bist`` sets its case analysis on a
       kept buffer inside the collar wrapper, with the RTL's polarity.
     - tile sign-off in ``func`` and ``bist``, flat timing in all three modes
   * - DR-10
     - The tile's 60/40 port split, counted from its clock pin, charged the tile's insertion delay (about
       235 ps) to its outputs, which then missed their budget.
     - medium
     - Port budgets at both levels count from the mean clock arrival at the port registers. The top's tree
       reaches each tile's clock pin earlier by the tile's insertion delay.
     - tile sign-off ``sdc`` and ``clocks``, flat timing across the boundary in all three modes
   * - DR-11
     - A 12 um corridor has 438 east-west tracks on M4 and M6, 328 after the routing adjustment, for about
       330 wires before the corridor's cells and via stacks.
     - medium
     - The corridors are 18 um wide, which sets the die height.
     - top global route without overflow, kept with its congestion map in the run record
   * - DR-12
     - Two 84 um macros cannot lie along one edge of the tile, and a 2x2 group of banks leaves one bank
       touching no core edge, so the rule that each macro is flush with a core edge cannot hold.
     - medium
     - Orientations are limited to R0, MY, MX and R180. The three 256x128 macros stand along the inner edge
       and the banks form two back-to-back pairs. A macro away from an edge keeps taps in its short rows. The
       plan lists each macro's place and orientation.
     - floorplan check script (orientation, pin edge, channel width), tile sign-off ``placement`` (taps)
   * - DR-13
     - The output ports looked about 100 ps short when the balanced insertion delay (about 505 to 570 ps)
       was counted against the 400 ps budget from the clock port.
     - none
     - Not a fault. Sign-off counts port budgets from the mean clock arrival at the port registers, so the
       insertion delay is not charged. Each interface's port registers stay on one branch near their mean.
     - top sign-off ``sdc`` and ``clocks``
   * - DR-14
     - A BIST start accepted while a tile held a loaded field tile but no block yet would destroy the field
       tile. The tile looked idle, because its pipeline and egress were empty.
     - high
     - A tile counts as busy from the first word of its field tile until its current tile has left, and any
       word in the top counts too. Ingress is stopped before the busy check.
     - top ``bist_busy`` on ``top_fewblocks``
   * - DR-15
     - An asynchronous assertion of a reset forced the stream handshake outputs low at any phase of
       ``clk``, so the neighbour could see them change inside its setup window.
     - medium
     - The assertion of each reset is synchronized as well as its release. Outputs then change only
       at a clock edge and is timed to its port.
     - top ``reset_core``, ``reset_apb`` and ``reset_both``, each on ``top_fewblocks``, with the stream
       outputs checked against ``clk`` edges and the APB outputs against ``pclk`` edges
   * - DR-16
     - The sender rules did not say when a unit closes. A sender that counted a unit closed at its last block
       could send a ninth field tile, which then blocked the ingress for about 2,230 cycles until a tile was
       free, and seven tiles starved.
     - medium
     - The rules now state that a unit stays open until its current tile has left, and that the sender goes
       on with the blocks of the other units meanwhile.
     - top ``workload`` on ``top_workload``, top ``ninth`` on ``top_ninth`` (a ninth field tile after the last
       blocks of eight units waits with ``field_waiting`` set)
   * - DR-17
     - The four-word queue of DR-5 did not cover the loop from a spent egress credit to its return, which is
       seven cycles. One tile sent four words every seven cycles, and the egress, which carries one item at a
       time, moved about 0.49 words a cycle against the 0.88 that eight tiles at ten cycles need. The
       sustained workload measured a particle interval of 13.9.
     - high
     - The merge node holds eight words for each tile and the tile starts with eight credits.
     - top ``workload`` on ``top_workload``
   * - DR-18
     - The plan counted the credit loop as seven cycles and eight credits as one to spare. Counted by clock
       edge, a credit spent in one cycle can be spent again in the eighth at the earliest. If the tile
       registered a returning credit before counting it, one tile would send eight words in nine cycles.
     - none
     - Shown not to be a fault. The tile counts a returning credit in the cycle in which it arrives, and a
       tile built with seven credits still sent a word every cycle, so the eighth is one to spare. A credit
       counted one cycle late still gives a word every cycle, and only one counted two cycles late gives
       eight words in nine cycles, which DR-19's checks catch. The plan states the loop so.
     - top ``egress_hold`` and tile ``workload`` on copies of the tile's egress with seven credits and with a
       credit counted late, run ``bench-dr19-1``
   * - DR-19
     - No run failed on a credit loop too slow for one word a cycle. The tile bench's credit rule is only an
       upper bound, and the top workload's cycles per particle has only a floor, so a nine-cycle loop passed
       every run. Four credits were caught only by the workload's particle interval and the ``ninth`` run.
     - medium
     - See the test column.
     - top ``egress_hold`` on ``top_fewblocks`` (a bound on the drain once ``egr_ready`` stays high), tile
       ``workload`` on ``tile_basic`` (the words of an item on consecutive cycles), run ``bench-dr19-1``
   * - DR-20
     - A tile and the corridor registers of its column share only the clock path down to the column's tap.
       Below it each side has about 275 ps of its own at the slow corner, whose 5% derates the port budgets,
       counted from the mean arrival, do not hold.
     - medium
     - The budgets stay as the specification sets them. The boundary is timed with both levels' derated,
       propagated arrivals by the engine's sign-off, through the tile's views, and by the flat run through
       every copy. The plan no longer says that a tile shares the delay below the tap.
     - engine sign-off ``slack``; ``make checks-flat`` (run ``top-hold-1``)
   * - DR-21
     - The branches are evened out at the slow corner only. Delay cells and the tile's own tree of buffers and
       wire scale differently to the fast corner, which leaves a skew of tens of picoseconds between a tile and
       its corridor registers at the fast corner, and likewise between the engine and a neighbour's tree.
     - medium
     - The branches are evened out at both corners with a mix of two delay cells that scale differently, the
       tile pins aimed by the insertion delay of the tile's slow and fast views, and the branches' trees are
       built from the tile's own buffers. Hold is repaired at both corners with the tile's fast view. The
       integration notes give the insertion delay of both levels at both corners.
     - engine sign-off ``slack`` and ``clocks`` at SS and FF in every mode (runs ``top-hold-1``,
       ``top-hold-3``)
   * - DR-22
     - A top chain passes between the band node and the column nodes about five times, where about 275 ps of
       each side's clock path is not shared. Hold on those shift paths is seen only with the scan enable
       free.
     - medium
     - The flow's constraints leave ``test_scan_en`` free, so the single hold repair sees every shift path.
       No lockup latch is needed at a node crossing.
     - engine sign-off ``slack`` in ``shift`` at FF; ``make checks-scan`` through all 34 chains (run
       ``top-hold-1``)
   * - DR-23
     - The 60 ps macro clock advance does not meet the macro's 50 ps hold and the 8 ps uncertainty by itself
       once the 5% derates apply to the macro's own clock branch.
     - medium
     - The input register's clock-to-output and the collar's mux supply the rest, and the tile's hold repair
       covers any shortfall. The plan's claim is corrected.
     - tile sign-off ``slack`` at FF, and ``macros`` (run ``tile-route-2`` and the tile's whole run at
       ``c1f736d``)
   * - DR-24
     - The plan took each macro's clock pin from a point of the tree 60 ps ahead of its input registers and
       put the new clock gate between that point and the pin. With the gate's 30 ps the pin leads by only
       30 ps, and 0.95 x 60 - 1.05 x 30 = 25.5 ps of advance at the slow corner leaves 32.5 ps of the
       58 ps of hold to the input paths on every macro input. The enable budget assumed the gate 90 ps ahead.
     - medium
     - The advance is measured at the macro's pin. The tree builder gets it as the pin's latency and builds the
       gate's branch to it, so the gate takes its clock about 90 ps ahead, and the enable has
       855 ps. The tile's clock report gives the advance at every macro pin at each corner.
     - tile clock report (macro advance 49 to 63 ps slow, 30 to 37 ps fast), tile sign-off ``slack`` at
       FF and ``macros``
   * - DR-25
     - No run shows whether a gate closes. A gate whose enable is stuck at one changes no output, so every
       bench passes and the saving is lost unseen.
     - medium
     - ``make checks-gates`` reads the workload activity of the tile's sign-off run and holds each macro
       clock pin's edge rate within two points of its enable's share of the cycles. A copy whose field
       memory is clocked in every cycle fails first.
     - ``make checks-gates`` (part of ``make checks``)
   * - DR-26
     - The wrapper ORs the reset into every gate's enable, but nothing behind a macro's gate resets. The
       OR cells serve no function, and they keep the macros clocked during reset.
     - low
     - ``clock_gate`` takes ``OPEN_IN_RESET``, and the macro gates set it to 0. The pipeline's gate keeps
       the reset term.
     - tile sign-off ``equiv`` and ``bench``
   * - DR-27
     - The change gave 45.5 mW of tile power where the power plan gives 81.5 mW for the same workload, and
       read as if the macros were charged twice.
     - low
     - The plan states that sign-off's figure is the cells' and macros' Liberty power, the macro clock pins
       included, plus the specification's macro estimates of 36 mW, which sign-off adds on top.
     - tile sign-off ``power``
   * - DR-28
     - The plan spoke of one clock pin a macro, while the figures need two on the 64x64 macro. With two
       separately gated pins, a read and a write of one word at the same edge depend on their skew.
     - low
     - The plan names ``clk``, ``rclk`` and ``wclk``. The design never uses read data of a word written at the
       same edge, because the deposit takes the forwarded sum there, and BIST makes one access a cycle.
     - tile ``workload`` and ``bist`` runs
   * - DR-29
     - The plan put every new register in ``core_regs`` or the APB block on a reset and on the leaf of the
       core clock. Widening the request word adds ``u_apb.pwdata_bit8_q`` and
       ``u_register_cdc.src_request_word_q[12]`` on ``pclk`` and ``u_register_cdc.dst_request[12]`` on
       ``clk``, none with a reset. Clocked from ``clk``, the source bit would be a new crossing without a
       synchronizer and a ``pclk`` scan cell behind the lockup latch.
     - medium
     - The plan lists every new register with its clock and reset. The data bits keep no reset and are held
       by the request flag. Each new register takes the leaf of a register of its own module and clock, so
       the ``pclk`` ones go into the ``pclk`` part of chain 33.
     - ECO sign-off ``crossings`` and ``frozen``; make eco1-checks (scan shift)
   * - DR-30
     - The pulse register samples ``egr_ready``, so it is a port register. On the leaf of ``core_regs`` it
       would stand away from the egress port registers, whose clock arrivals sign-off holds near their mean.
     - medium
     - The two item flags and the pulse register stand in ``egress_packer`` beside the port registers, and
       the ECO clocks a register that samples a port from the leaf of a register sampling that port. Only
       the registered pulse goes to ``core_regs``.
     - ECO sign-off ``clocks``; top test ``units`` (run ``traffic,units``)
   * - DR-31
     - One monitor bit cannot tell a header from a payload beat. A particle block whose first payload word
       has 2 in bits 1:0 would count at its last beat.
     - low
     - Two flags: ``open`` from a taken beat to a taken last beat, and ``current``, loaded from bits 1:0 of
       a beat taken while ``open`` is low.
     - top test ``units`` (case ``top_units``, half of whose blocks carry 2 in bits 1:0); the units
       proof's monitor part (make eco1-proof)
   * - DR-32
     - The meeting rules named cycles inside the core that the ports do not show, so a bench could not say
       whether a clear and a last beat that meet leave 0 or 1. The STATUS_CLEAR row spoke of bit 8 as a
       STATUS bit, and a read answered before ``rst_n`` took hold completes without an error.
     - medium
     - The interface manual gives the read and clear windows from the access's first to its last edge, with
       the order free inside them, and the reset rule with its exception.
     - top test ``units_clear`` (run ``framing,units_clear``), a sweep of 102 meetings that reaches both
       outcomes
   * - DR-33
     - A clear that ``presetn`` abandons may still reach the core, so a later read cannot be predicted.
     - medium
     - The interface manual says that such a clear, like a BIST start, may or may not take effect.
     - top test ``reset_apb_clear`` (run ``reset_apb,reset_apb_clear``), a sweep of 104 clears that
       reaches both outcomes
   * - DR-34
     - No run read UNITS_DONE, and no run can reach 0xffffffff, so mutants of the count's upper bits, its
       saturation or the clear's priority would survive.
     - medium
     - UNITS_DONE is read at the end of every traffic run and around each reset. Saturation, a clear meeting
       a count, and the count one cycle after the transfer are proved on ``core_regs`` and the egress
       monitor.
     - every top run; top test ``units_reset`` (run ``reset_core,units_reset``); the units proof's count
       part (make eco1-proof)
   * - DR-35
     - Every spare register has its ``CLK`` on the group's tie-low net, so the timer lists it as a register
       clock pin without a clock, 16 in the tile and 35 in the top, in every mode. On a small netlist with
       one such group, ``check_setup`` listed ``spare_00_register_0/CLK`` as an unclocked register pin,
       and still did with ``set_case_analysis 0`` on the pin. Sign-off's ``constrained`` check requires
       that list to be empty and takes no exception for it, so the plan's check that leaves out
       ``spare_*`` cannot be applied there and would hide any register left unclocked by a later change.
       The tied clock also leaves a later change to find a clock leaf in metal, which the reach does not
       budget.
     - medium
     - Not a fault of sign-off. The spare registers stay off the tree with their clock pins tied, as
       the spare rules require, and sign-off's ``constrained`` and ``clocks`` checks pass with them: a
       ``--only design,equiv,rtl,structure,sdc,constrained,clocks`` run on a routed tile with 22 tied spare
       registers passed every item (constrained 26 of 26, clocks 15 of 15). The plan no longer speaks of
       a check that leaves out ``spare_*``. A later change that clocks a spare register takes a clock leaf
       in metal, which the reach does not budget.
     - sign-off ``constrained`` and ``clocks`` of both levels in ``make signoff`` and ``make release`` of
       release 1.4
   * - DR-36
     - The chain map holds that every scan cell is on exactly one chain and reports ``scan cell ... is on
       no chain`` otherwise, so the spare ``SDFHx1`` registers fail it at both levels (16 and 35). The
       plan leaves them out only of the scan swap and the stitch. The stitch as written takes every scan
       cell, and the database refuses to connect a pin of a dont_touch instance (ODB-0369, seen on a
       small netlist), so a stitch that does not leave them out stops at the first spare.
     - medium
     - The stitch and the chain map leave out exactly the spare registers named from ``spares.json`` and
       the group count, and the chain map lists them as spares with ``SE`` and ``SI`` on their group's
       tie-low net. A spare register with ``SI`` or ``SE`` on another net is a fault.
     - the chain map in ``make checks``, which stopped on release 1.3's script with ``scan cell
       spare_19_register_0 is on no chain`` and passes with the spares left out; the spare check
       (``make checks-spares``), which fails a spare pin on a traced chain or on the scan enable and a
       spare input off its tie net (``make spare-cases``, cases ``spare register on a chain`` and
       ``untied input``)
   * - DR-37
     - The synthesized netlist carries no dont_touch, and the layout's floorplan step runs the dead logic
       removal and the tie fanout repair before any hook but the one ahead of the floorplan. The tie
       repair gives every load a tie cell of its own (release 1.3's tile holds 256 ``TIEHIx1`` made so,
       such as ``u_bank_0.u_ram_10``). On a small netlist of ``metal_revision`` it left each buffer on a
       tie cell named after it (``u_bit0_7`` and so on) and removed ``u_tie_high``, ``u_tie_low`` and
       both nets, so a bit can then move only to a tie of another bit, and a byte of one polarity has
       none of the other kind. Buffer removal, where it runs, also deleted the eight ``BUFx2``. With
       dont_touch set first on the ten cells and the two nets, all ten stayed, and the flag was still set
       after the database was written and read again.
     - medium
     - The top's floorplan hook finds the ten cells by name, fails unless it finds exactly ten, and marks
       them and the high and low nets dont_touch, as the tile's hook does for the collar select
       buffers. The plan's wording is corrected to say so.
     - the engine's floorplan hook, which stopped the flow on a netlist whose bit 3 read a register and on
       one without bit 5's buffer (``runs/revision-1.rst``); the spare check's test of the ten cells by
       name, place and value in ``make checks-spares``
   * - DR-38
     - After a real change the netlist reads 0x04 in the low byte while ``rtl/metal_revision.v``, the
       bench and the model expect 0x03, so equivalence and the bench fail, and the plan names no source
       change to go with it. The plan's check of a load on each buffer's output passes on any netlist
       whose multiplexer keeps a gate on that net, so it does not show that the read follows the buffer,
       and no run shows that a bit can be moved in metal alone in the routed top.
     - medium
     - The final netlist is checked in a copy with every ``u_bit`` input moved to the other tie net,
       where the ID read must return 0x504943fc. A change of the revision carries a patch of
       ``rtl/metal_revision.v`` in ``eco/`` that moves the same inputs, so that equivalence, the bench and
       the model expect the new byte.
     - ``make checks-revision`` (part of ``make checks``), which read 0x50494303 on the engine and 0x504943fc
       on its flipped copy, synthesized, placed and routed with the spares in, and failed on a copy left
       unflipped and on a netlist whose ``u_bit0`` drives nothing and whose read takes the high tie net
       (0x504943fd). Open: a metal-only trial on a copy of the routed top (0x03 to 0x04, DR-39)
   * - DR-39
     - The plan does not say how a change in metal alone is made and judged. The database refuses to
       connect or disconnect a pin of a dont_touch instance (ODB-0369 and ODB-0370, seen on a small
       netlist), so every edited spare needs its flag cleared and set again. Release 1.3's ECO stage
       repairs setup and hold with new and resized cells, which a change in metal alone must not do, and
       a frozen comparison without ``base_layers`` would pass such a change.
     - medium
     - A metal-only change clears dont_touch only around its own edits, runs no repair that adds, sizes or
       moves a cell, and its sign-off configuration keeps ``placement`` and ``base_layers`` in
       ``[frozen]``. The plan gives the script's steps, the revision step with its sources and the frozen
       items.
     - Penafiel-PIC plan, section Spare cells and metal revision, Metal-only changes. Open: a metal-only
       trial on a copy of the routed top, judged with ``base_layers`` kept
   * - DR-40
     - Nothing checks the spares in the final layout. Without dont_touch, buffer removal, which the tile's
       global placement runs, deleted a spare ``BUFx4`` on a small netlist, and dead logic removal deleted
       every spare but the ties. The plan measures only the register distance after global placement,
       which still passes when a group has lost cells.
     - medium
     - The final checks count the spares by name and master against ``spares.json`` and the group count,
       and check that each is FIXED and dont_touch, that its inputs are on its group's tie-low net and
       that its outputs and the tie-high's output have no net. The figure goes into the run record.
     - ``make checks-spares`` in ``make checks CHECKS_FINAL=1`` on both final layouts, and ``make
       spare-cases`` in CI, whose bad copies fail with ``spare_00_oai22_0 (OAI22x1_ASAP7_75t_R) is
       missing``, ``... is PLACED, not FIXED``, a floating input, a driven load, a clock pin on a clock
       net, a chain through a spare and a register too far
   * - DR-41
     - The plan does not say what sign-off's ``equiv``, ``rtl`` and ``structure`` checks and the CI's
       equivalence run report for the 256 and 525 cells that the RTL lacks: registers without a match,
       outputs without a net, and the constant outputs of the tied gates and of ``u_bit0`` to ``u_bit7``.
       Sign-off allows structure items only by listed names, with ``*`` as a wildcard, so ``spare_*``
       would also pass a spare that a change wired wrongly.
     - medium
     - The first layouts with spares went through those checks before the whole sign-off runs. They list
       nothing for the spares: an output without a net is no finding of ``structure``, and ``equiv`` and
       ``rtl`` pass with the spare registers, which match and drive nothing. No entry names a spare, so a
       spare that a change wires wrongly is a finding like any other cell.
     - the ``--only`` run of DR-35 on a routed tile with spares (structure 6 of 6, equiv 6 of 6, rtl 7 of
       7, with no entry for the spares), the engine's ``structure``, ``equiv`` and ``rtl`` on its routed
       layout with spares, the tile's equivalence proof at placement in ``make push_tile-ci`` with the
       groups in (``runs/spares-1.rst``), and sign-off of both levels in release 1.4's runs. No entry
       names a spare, so no allowance by name was needed
   * - DR-42
     - The reach assumes that the rerouted net is driven near the register. In release 1.3 the cell that
       drives a register's ``D`` net stands more than 58 um from the group nearest that register for 68
       tile registers and 1,147 top registers (265 in ``u_packer``, 339 in the row buses, most of the
       rest in the merge nodes), whose nets are the long hops along the corridors. A detour there extends
       a net that already runs up to a column's length (142 um), and the table's delays do not apply.
     - low
     - The plan states that the reach holds for a net driven within the register distance of the group.
       On a corridor hop a change cuts the net at the register and drives the legs from the group's
       ``strong_buf``, budgeted from the net's extracted arrival.
     - the plan's statement of the reach, in section Spare cells and metal revision. The count of such
       registers was taken on release 1.3's layouts and not again on release 1.4's
   * - DR-43
     - The reach table gives 238 ps for the detour over 40 um legs. The plan's own method gives 231 ps,
       and its other rows agree with it within 1 ps.
     - low
     - Corrected to 231 ps.
     - the reach recomputed from the SS Liberty and the platform's wire RC
   * - DR-44
     - The interface manual still gives ``ID`` as 0x50494302 from release 1.3, and the plan does not say
       that its low byte is a metal revision that a later change in metal alone steps. Software that
       compares the whole word would reject the next revision.
     - low
     - The manual's ``ID`` row gives bits 31:8 as 0x504943, which identify the engine, and bits 7:0 as the
       metal revision, 0x03 in release 1.4 and raised by one with each change in metal alone, one of the
       tile alone included.
     - every top run's ``ID`` read
   * - DR-45
     - The plan places the ten revision cells east of the ``apb_prdata[7:0]`` pins "with the spare groups",
       but the nearest groups of the band stand at y 255.9 and 296.6 um, about 20 um from those pins
       (y 272.9 to 275.7 um).
     - low
     - The plan now says that the step which places the spare groups also places the ten cells.
     - the spare check's test of the ten cells (present, fixed, side by side in one row, reading 0x03) in
       ``make checks-spares``; the case ``metal revision cell out of its row`` of ``make spare-cases``
   * - DR-46
     - A clear of OVERFLOW_TILES meets, in the cycle in which it acts, an overflow pulse of the tile whose bit
       is already set, or of another tile. In the patched RTL each bit takes (q & ~clear) | pulse, so the
       pulsing tile's bit stays set and every other bit clears. In release 1.4's final netlist each bit's next
       state is an ``AOI21`` with ``A1`` on the register's own ``QN``, ``A2`` on the pulse's complement and
       ``B`` on the local reset's complement. With ``A1`` on ~q | clear it gives reset_n_q & ((q & ~clear) |
       pulse), the RTL's function, for every input value and for each of the four slice kinds wired as the
       plan gives.
     - none
     - Not a fault. The mapping gives the outcome that the interface manual states for both meetings.
     - top ``overflow_clear_meet`` in run ``traffic,overflow_clear_meet``, which offers the header that takes a
       unit past 2,048 particles at chosen cycles from ``apb_psel`` of a clear of bits 1 and 0 until 12 cycles
       after it ends, of a tile already marked and of another one, bisecting for each tile until half the
       tiles have been seen removed and kept one cycle apart, with STATUS bit 1 and the tile's bit equal at
       every offset; the cycle itself by the core proof of DR-58 (``make eco2-proof``); equivalence in the
       change's sign-off
   * - DR-47
     - A clear written in the first ``pclk`` cycle after ``rst_n`` rises. ``u_core_regs.reset_n_q`` and the
       crossing's ``dst_reset_n_q`` take the synchronized reset at the same edge on the same clock leaf
       (``clknet_leaf_27_clk_ports_plain``), and the crossing holds ``request_valid`` low until then. The APB
       block sees the core ready only after ``dst_alive_q`` has passed back through two ``pclk`` stages, so
       the clear either completes with ``apb_pslverr`` and sends no request, or reaches the core after
       ``reset_n_q`` is high, where the decode passes it. A request left from before the reset is never
       replayed, because the crossing takes a request only after it has seen the request line low. No unit
       can pass 2,048 particles that early, so OVERFLOW_TILES reads 0 either way.
     - none
     - Not a fault. The clear acts as for bits 3:1.
     - top ``overflow_clear_reset`` in run ``reset_core,units_reset,overflow_clear_reset`` (a clear in the
       first cycle after ``presetn`` alone, after both resets and after ``rst_n`` alone at their minimum
       lengths, then the case, which must set every bit again)
   * - DR-48
     - A clear written while ``rst_n`` is asserted, and one that ``presetn`` abandons. While ``rst_n`` is
       asserted the crossing's destination is in reset and its ready flag is low at the source, so the access
       completes with ``apb_pslverr`` and no request leaves the APB block. A request already launched is
       dropped with the error once the flag falls, and the decode's ``~reset_n_q`` term would block one that
       arrived. ``rst_n`` clears OVERFLOW_TILES in any case. ``presetn`` resets the source's request flag but
       not the request word, which has no reset, so a clear whose flag was already raised reaches the core
       with its bit 0, and one abandoned before its launch never leaves. Both outcomes occur, as the manual
       allows.
     - none
     - Not a fault.
     - top ``overflow_clear_reset`` (a clear while ``rst_n`` is asserted completes with ``apb_pslverr``, then
       an overflow is recorded after the reset) and top ``overflow_clear_presetn`` in run
       ``reset_apb,reset_apb_clear,overflow_clear_presetn`` (``presetn`` at 41 points of a clear with bits set,
       every cycle up to the fourth clear that acts and every eighth after it, each of which must leave 0 or
       the bits before it; 13 acted and 28 kept the bits)
   * - DR-49
     - The spare register has no reset pin. Its ``D`` comes from the new ``NOR2`` of ``~request[0]`` and
       ``n``, and ``n`` is high in every cycle in which ``reset_n_q`` is low, so the register loads 0 at every
       edge during ``rst_n``. A NOR with one input high gives 0, so this also holds in four-state simulation,
       where the request bit, which has no reset, is unknown. Before the first reset the register holds any
       value and can clear OVERFLOW_TILES, which then holds any value too, as every register of the top does.
       The patched RTL widens ``clear_bits`` to bits 3:0 under the same synchronous reset. Release 1.4's RTL
       has no bit 0.
     - none
     - Not a fault. The register's reset is the decode's, as for bits 3:1.
     - the short four-state simulation after reset on the change's final netlist; sign-off's runs of the
       bench on the change's netlists from random and all-ones start states
   * - DR-50
     - The plan gives ``clknet_leaf_13_clk_band_plain`` 30 sinks. It has 28: ``clear_bits[2:1]``,
       ``units_clear_q``, ``units_read_q``, ``response_valid``, ten response bits, eight request word bits,
       the request flag and four registers of ``u_bist``. A ``BUFx10`` at x 20.4 um, y 275.3 um drives it
       over 23.7 um of wire, 13.1 to 16.6 fF in all. The spare register's ``CLK`` at x 32.4 um, y 258.3 um adds
       about 29 um of route and 5.5 fF. From the kit's tables the buffer then takes about 4 ps longer at SS
       (about 2 ps at FF) for every sink of the leaf, and the wire adds about 3 ps at the new sink alone, so
       the new register stays within 5 ps of ``clear_bits[1]``, as the plan expects. The clock report that
       the plan names gives only the new register's latency and its skew against ``clear_bits[2:1]``, so it
       does not show that the 28 sinks already on the leaf move as well.
     - low
     - The plan gives 28 sinks and says that the whole leaf arrives about 4 ps later at SS. The change's
       clock report gives every sink of the leaf against release 1.4.
     - the clock report of the new sink and its leaf in the change's checks; sign-off ``clocks`` and
       ``slack`` of the change; flat timing
   * - DR-51
     - ``SE`` and ``SI`` of the spare register stay on the tie-low net, so it takes ``D`` in every mode. In
       shift its value follows the request bits and the local reset as they shift past, and it reaches the
       eight slices, but every ``overflow_tiles_q`` takes ``SI`` while ``test_scan_en`` is high, so no chain
       changes. In capture it holds what it loaded at the last shift edge, a function of the chain contents
       one shift earlier, which the pattern sets without loading it. The chain map leaves out registers named
       ``spare_*``, so it passes with this register off every chain, and the chains, their lengths and their
       balance stay as in release 1.4.
     - none
     - Not a fault. The register, the decode and the slices are covered by the benches only, as the plan
       lists under test. The integration notes name ``spare_25_register_0`` as a functional register that no
       chain passes, because the chain map lists no spare.
     - ``make checks-scan`` through all 34 chains and the chain map on the change's final netlist; top
       ``overflow_clear_meet`` on every netlist of the change
   * - DR-52
     - Hold at FF and setup at SS on the new paths. A timing run on release 1.4's final database, with the
       flow's own extraction read at both corners and the clocks, uncertainties and 5% derates of the
       functional constraints, gave these figures for the paths that the new ones extend:
       ``clear_bits[1]`` +25.2 ps of hold from ``dst_request[1]`` and +574.7 ps of setup, each
       ``overflow_tiles_q`` loop +40.8 to +46.8 ps of hold and +785.0 to +799.5 ps of setup, the read of
       OVERFLOW_TILES into the response register at least +479.5 ps of setup, and the worst hold into leaf
       13, that of ``units_clear_q``, +20.9 ps. The decode path adds about 33 um of wire to the first path and
       is captured about 3 ps later. The clear path adds the inverter, about 50 um of route and a slice to the
       loop's single gate, and each loop gains a slice and about 48 um of route, so hold grows on all three.
       The sinks already on leaf 13 lose about 2 ps of hold at FF (DR-50). The inverter takes about 100 ps at
       SS into its 13 fF, and every new path keeps several hundred picoseconds of setup.
     - none
     - Not a fault. The figures are estimates, since sign-off extracts its own minimum and maximum RC.
     - sign-off ``slack`` of the change at SS and FF in all three modes; flat timing across both levels
       (``make checks-flat``)
   * - DR-53
     - The plan gives the longest new wire, the ``clear`` net from group 25 to the slices of group 27, as
       about 45 um. From the inverter to those slices it is 47.6 to 48.7 um, centre to centre in x plus y,
       and about 50 um of route with the slices of group 25. It carries eight inputs (about 13 fF), where each
       leg of the reach table carries one, which gives an estimated 190 ps of slew at SS from an ``INVx1``,
       within the kit's 320 ps. The script's rule bounds each spare's distance to its registers, not the
       length of a net between two groups. The other distances hold: the register of group 25 stands 30.2 um
       from ``clear_bits[1]``, its ``NOR2`` 32.7 um from ``dst_request[0]`` and 28.2 um from the driver of
       ``n``, the leaf buffer 29.0 um from the register, and the slices 21.2 to 27.7 um from the ``AOI21``
       gates, all within the 50 um of the register distance.
     - low
     - The plan gives about 48 um and the net's eight inputs. The script also fails a new net whose span in
       x plus y exceeds the 58 um reach, as it fails a spare beyond 50 um.
     - sign-off ``electrical`` and ``slack`` of the change; the routed length of the ``clear`` net in the
       change's run record
   * - DR-54
     - The script clears dont_touch only on the cells whose pins it edits. In release 1.4's final database the
       tie-low nets ``spare_25_low`` and ``spare_27_low`` and both tie nets of ``u_metal_revision`` (``_18335_``
       high, ``_18348_`` low) are dont_touch as well, and the database refuses to connect a pin to a
       dont_touch net or to disconnect one from it, as it refuses for a dont_touch instance. The first input
       taken off ``spare_25_low`` therefore stops the script, and the revision step cannot move ``u_bit0`` to
       ``u_bit2``. Nothing would show that the flags were set again afterwards either. The spare check reads
       the final DEF, which carries no dont_touch, and holds only the placement status, although DR-40 says
       that it also checks dont_touch.
     - medium
     - The script also clears the flag on each dont_touch net whose pins it changes (the two tie-low nets and
       the two revision tie nets) just before the edit and sets it again just after. The script lists every
       dont_touch cell and net of the release before its edits and fails unless the same lists stand in the
       database that it writes.
     - the change's ECO stage (``make eco2-route``), which lists every dont_touch cell and net of the release
       before its edits and fails unless the same lists stand in the database that it writes
   * - DR-55
     - The change's ``[frozen]`` table keeps ``clock_tree``, which covers the tree's sinks, and the change adds
       one sink, the spare register's ``CLK`` on leaf 13. Sign-off counts a register added to the tree as a
       change of ``clock_tree`` and takes exceptions only by name, so the change as planned fails ``frozen``.
       An exception of ``spare*`` would pass it, but would also pass any other spare wired to a clock.
     - medium
     - ``[frozen]`` lists ``spare_25_register_0`` alone under its exceptions, with the reason that it is the
       one sink that the change adds to leaf 13.
     - sign-off ``frozen`` of the change; the change's clock report
   * - DR-56
     - After the change the spare check fails on a correct layout. The used spares have inputs off their
       tie-low net and outputs with loads, the tie-high outputs of groups 25 and 27 drive slice inputs, and the
       register's ``CLK`` is on a clock net, which fail the checks of spare inputs, spare outputs and spares off
       the clock. The plan says that a used spare leaves the list of spares that sign-off allows by name, but
       no such list exists (DR-41), and the check takes no list of used spares. The spare map of the hand-off
       would also still offer the used cells to a later change.
     - medium
     - The change records each spare that it uses with the net of each pin. The spare check holds those pins
       to their recorded nets and the other spares to the tie rules, and the spare map marks the used ones.
       The plan's sentence about sign-off's list is removed.
     - ``make checks-spares`` on the change's final layout with the change's record of used spares; nine
       further bad inputs of ``make spare-cases`` (among them a used spare not in the record, a record naming
       a free spare, a used register's ``SE`` on a functional net)
   * - DR-57
     - Top ``framing`` on ``top_framing`` writes 0xfffffef1 to STATUS_CLEAR as the bits without a flag, and
       then expects OVERFLOW_TILES to read 0x02 (tile 1), as the case's counts give. From release 1.5 bit 0 of
       that write clears OVERFLOW_TILES, so the run fails on the patched RTL and on every netlist of the
       change. The plan's test plan still says that the other bits of STATUS_CLEAR change nothing.
     - medium
     - The bench patch writes 0xfffffef0 there, clears bit 0 alone (OVERFLOW_TILES 0, STATUS bit 1 as it
       was), and writes 0xf once, which must clear the three sticky bits and OVERFLOW_TILES. The framing row
       of the test plan says so.
     - top ``framing`` on ``top_framing`` in the patched bench (run ``framing,units_clear``), which writes
       0xfffffef0 and then bit 0 alone; top ``overflow_clear`` in run ``egress_hold,overflow_clear`` (every
       tile and sticky bit set, then cleared by bit 0 alone, by bit 1 alone and by 0xf)
   * - DR-58
     - No run at the engine's ports can show how a clear and a pulse of the same cycle meet. A pulse in the
       cycle in which the clear acts comes while the clear is in progress, where the manual leaves both
       outcomes free, so a ``core_regs`` that lets the clear win ((q | pulse) & ~clear), or that acts a cycle
       early or late, passes every planned run, and such mutants survive the change's draw. Equivalence holds
       the layout to the patched RTL, so the RTL's rule for the meeting needs a check of its own.
     - medium
     - A proof on ``core_regs``, like release 1.3's units proof, shows that the clear acts one cycle after its
       request, clears all eight bits, keeps every pulse of that cycle, leaves STATUS bit 1 as it is and does
       nothing while ``reset_n_q`` is low. A survivor of that kind is listed with the proof as its reason.
     - ``make eco2-proof`` (``tb/formal/overflow_clear.sby`` of the patched copy, seen to fail on copies where
       the clear wins, acts a cycle early or late, or is release 1.4's); sign-off ``mutants`` of the change
   * - DR-59
     - The interface manual says that after a pulse and a clear in the same cycle the register reads with the
       bit of that pulse set and every other bit clear. Two tiles can pulse in one cycle, and the RTL then
       keeps both bits, so a bench written from that sentence would fail a correct design. The rules at the
       ports otherwise hold. The clear acts at least three ``pclk`` cycles after its access starts and before
       the acknowledge returns to the APB block, so a pulse before the start is already recorded and one after
       the end is kept, and software that writes 0xf clears OVERFLOW_TILES together with the three sticky bits.
     - low
     - The manual says that the register then holds the bit of every pulse of that cycle and no other.
     - the core proof of DR-58 with several tiles pulsing in one cycle; top ``overflow_clear`` and
       ``overflow_clear_meet``
   * - DR-60
     - The plan says that ``nets_rerouted`` counts the touched nets, 26 for the function and 2 for the
       revision. The router also moves wires of nearby nets, the clock trunk among them, where it needs room
       for a rerouted net, so the figure can exceed 28 and latencies other than those of leaf 13 can move.
     - low
     - The plan says that the figure counts every net whose wires differ from release 1.4's, the 28 touched
       nets among them, against the change's limit of 200. The clock report compares the latency of every sink
       of the engine with release 1.4's.
     - sign-off ``frozen`` figures of the change; the change's clock report
   * - DR-61
     - Synthesis of the patched RTL names the new register after ``u_core_regs.clear_bits[0]``, as it names
       bits 3:1 in release 1.4's netlist, while the layout keeps ``spare_25_register_0``. Sign-off's
       equivalence pairs registers across names from matching start states, and the spare stores
       ``clear_bits[0]`` with the RTL's polarity, so it is matched by its function. Renaming the instance in
       the database to match would instead show as one removed and one added cell in the frozen comparison
       and as a missing spare in the spare check.
     - none
     - Not a fault. The plan says that the register keeps its spare name.
     - sign-off ``equiv`` against the resynthesized patched RTL and ``rtl`` in the change's sign-off

The first review also checked these items and found them sound: the 56 macros and 236,000 cells, the
record, field and current word widths, the parity banking, the multiply count against the throughput goal,
the BIST count of 10,520 cycles, the 770 tracks of the passage beside the keep-out, the 673 engine ports and
296 tile ports against their edges, the SRAM read path with its input hold met by skew, the forwarding loop
and the division of the IR-drop limit.

The review of the macros' clock gates also checked these items and found them sound: 2.69 mW a clock pin
and 29.6 mW for the eleven, the access shares (40% field memory, 20% a bank port), the read path (1,024 ps
available against about 300 ps), the macro input setup (854 ps), the enable's hold at the gate's latch,
BIST's order of enables and compares, the gates held open by ``test_mode`` in ``shift`` and capture, the
first access after reset, and the wrappers.

The review of the UNITS_DONE change also checked these items and found them sound: the request word held by
the request flag until the acknowledge falls, a clear acting before the write completes, the read value in
``clk`` terms, ``rst_n`` alone with a last beat taken at the third edge, ``presetn`` alone and both resets,
header beats standing alone with their kind in bits 1:0, the port registers holding while ``egr_ready`` is
low, the decode of offset 0x01C beside BIST_RESULT, STATUS bit 8 reading zero, and the new ID.

The review of the spare cells and the metal revision also checked these items and found them sound. The
reach table was computed again from the SS Liberty and the platform's wire RC, with a 40 ps input slew: the
slews agree exactly, the detours within 1 ps (40 um aside, DR-43), 58.5 um at 300 ps, 258 ps over 50 um
with the extracted RC (259 in the plan), and a slew limit at 118 to 121 um for the x1 cells and 213 um for
``BUFx4``. The grids measured on release 1.3's registers as the plan gives them: 34.3 um largest, 31.5 um
at the 99th percentile and 16.0 um mean in the tile, 36.9 um over its standard-cell area, 51.9 um for a 3 x
3 grid, and 42.1, 37.4, 16.6 and 42.6 um in the top. No top register stands in the central channel or the
column gaps, which hold 38 trunk buffers. The mix shares agree within 0.3 points. A group covers 1.81 um2
in the tile and 1.62 um2 in the top and leaks 2.1 nW and 1.9 nW on average (2.0 and 1.8 nW with its inputs
low), and the tile's utilization rises from 52.04% to 52.19%. The seven tile groups that stand 2 um from a
macro's pin edge face rows filled to 0.14 to 0.46 of their area, and the top's corridors to 0.33, against
placement densities of 0.62 and 0.60. A tie-low net carries 35 inputs in the tile (25.8 fF) and 36 in the
top (20.7 fF), and neither the tie cells nor the constraints set a fanout or capacitance limit. A path from
a spare register through one spare gate into a register of the same leaf has about 32 ps of hold at the
fast corner before skew, against 19 ps of skew in the tile. A group offers one 2:1 multiplexer, the
``AO32`` with ``A3`` on the tie-high and one inverter, which is what the open tie-high output is kept for.

The review of release 1.5's change also checked these items against release 1.4's final netlist and database
and found them as the plan gives. Net ``_20041_`` (an ``OR3x1``) is low exactly when ``reset_n_q``, the request
flag, the write bit and index 3 all hold, over all 1,024 values of the ten register outputs in its cone, and it
feeds the ``NOR2`` gates of ``clear_bits[3:1]`` and of ``units_clear_q``. ``~request[0]`` is the ``QN`` of
``u_register_cdc.dst_request[0]`` (net ``_00190_``). ``_35179_`` to ``_35186_`` are ``AOI21x1`` gates with
``A1`` on each register's own ``QN``, ``A2`` on the pulse register's ``QN`` (through a buffer for tiles 0 to 3)
and ``B`` on the ``QN`` of ``reset_n_q``, and each register's ``QN`` also feeds the read multiplexer and the next
register's ``SI``. Groups 25 and 27 hold all fifteen cells of the top's mix, fixed and dont_touch, with every
input on the group's tie-low net and the tie-high output open, and their centres lie within 0.3 um of the
plan's. Each slice kind wired as the plan gives yields ~q | clear, and so does the group's ``OA332`` with one
input of each of its second and third terms tied high and the unused inputs low, which would be a fifth slice
in each group. The 26 nets of the function and the two of the revision agree with the plan's count. The
revision takes ``u_bit0`` and ``u_bit1`` from the high tie net to the low one and ``u_bit2`` from the low one
to the high, which moves the byte from 0x03 to 0x04, so ``make checks-revision`` must then read 0x50494304 on
the changed engine and 0x504943fb on its flipped copy. Leaf 13, leaf 1 of ``overflow_tiles_q`` and leaf 2 of the
request word arrive within 1 ps of one another at SS (623.1 to 623.7 ps). The timing figures of this review rest
on the flow's extraction, not on sign-off's, and no part of the change was tried on a copy of the database.
