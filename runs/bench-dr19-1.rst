Egress credit checks in the benches
===================================

Review case DR-19 found that a tile with four egress credits, or with a nine-cycle credit loop, could pass the
benches. The tile bench's credit rule is only an upper bound, the top workload holds cycles per particle only
to a floor, and the ``egress_hold`` run checked the data of its drain but not its time. Two checks were added,
both written from the interface manual and the plan's credit loop, and each was run on the RTL and on copies of
``tile_egress`` in the build folder with the fault planted. No RTL was changed.

Checks added
------------

In the top's ``egress_hold`` run on ``top_fewblocks``, ``egr_ready`` still stays low for 20,000 cycles while
every merge queue fills and then runs at 40%, but only until half of the 2,584 beats have left. From then on it
stays high, and the bench counts the tile words W and items I still to leave (a header beat and the last beat
of an odd block carry one word, every other beat two). The rest of the egress must leave within W + 7 I cycles
of the edge from which ``egr_ready`` stays high.

Items are not interleaved on the egress stream and a tile sends at most one word a cycle into its merge node,
so one item moves at a time at one word a cycle, and an egress beat of two words is never the limit. Eight
credits keep a tile sending a word every cycle, so the remaining words need W cycles. Each item is allowed one
credit loop of seven cycles more, for its first word to come through. Four credits give four words in seven
cycles and need 1.75 W. A nine-cycle loop gives eight words in nine cycles and needs 1.125 W, which exceeds
W + 7 I while the items average more than 56 words. In this run they average about 198.

In the tile's ``workload`` run on ``tile_basic``, where the bench's merge node drains every cycle, the words of
every item must leave on consecutive cycles. The bench pops a word in the cycle after it arrives and sends its
credit in the cycle after that, as the merge node does, so the loop is seven cycles and eight credits cover it.

Results
-------

Both sign-off bench checks passed on the RTL at commit ``7924f7b`` with the new benches
(``signoff run ... --only bench -j 4``): 16 of 16 items for the engine and 15 of 15 for the tile. The 12 top runs
took 10.4 s together and the 12 tile runs 1.2 s. The ``egress_hold`` run now ends at 26,766 ns against 27,566 ns
before. On the RTL it printed:

.. code-block:: text

   egress drain: 2572 words in 13 items left in 2571 cycles, bound 2663
   BENCH PASS

Ten more seeds of the same run drained 2,570 or 2,572 words in 2,569 to 2,571 cycles. Every item started
without delay, so the run keeps about 92 cycles of margin.

The faults were planted in a copy of ``tile_egress.v``. The 24 runs of both benches, old and new, were run on
each variant in the simulator, with the variant as a separate file. The two changed runs were also built with
the sign-off's own command line on a copy that selects the variant by a plusarg, and gave the same lines.

=================================  ============================  =========================  =====================
``tile_egress`` variant            old benches                   top drain, cycles (bound)  tile cycles without
                                                                                            a word inside items
=================================  ============================  =========================  =====================
RTL: eight credits, counted in     pass                          2,571 (2,663), pass        0, pass
the cycle they arrive
four credits                       top ``workload`` and          4,378 (2,661), fail        2,496, fail
                                   ``ninth`` fail
credit counted one cycle late      pass                          2,571 (2,663), pass        0, pass
credit counted two cycles late     pass                          2,868 (2,663), fail        416, fail
(nine-cycle loop)
seven credits                      pass                          2,571 (2,663), pass        0, pass
=================================  ============================  =========================  =====================

With the new benches, every other run gives the same verdict as before on every variant. Four credits were
therefore already caught. The top workload's particle interval has a ceiling of half a cycle above the
schedule's, and it measured 13.82 with four credits, as in DR-17. Only the nine-cycle loop passed every run
before (particle interval 10.000, cycles per particle 1.620 against 1.571 on the RTL).

The failing runs printed:

.. code-block:: text

   four credits, top:
   egress drain: 2570 words in 13 items left in 4378 cycles, bound 2661
   ERROR at 29098.600 ns: the egress drain took 4378 cycles for 2570 words in 13 items, over the bound of 2661
   BENCH FAIL with 1 errors

   four credits, tile:
   ERROR at 3225.500 ns: a cycle without an egress word inside an item, with the merge node draining every cycle
   ERROR at 32879.600 ns: 2496 cycles without an egress word inside items
   BENCH FAIL with 2 errors

   nine-cycle loop, top:
   egress drain: 2572 words in 13 items left in 2868 cycles, bound 2663
   ERROR at 26614.600 ns: the egress drain took 2868 cycles for 2572 words in 13 items, over the bound of 2663
   BENCH FAIL with 1 errors

   nine-cycle loop, tile:
   ERROR at 3229.500 ns: a cycle without an egress word inside an item, with the merge node draining every cycle
   ERROR at 32399.600 ns: 416 cycles without an egress word inside items
   BENCH FAIL with 2 errors

A credit registered once before it is counted
---------------------------------------------

Review case DR-18 expected a tile that registers a returning credit before counting it to send eight words in
nine cycles. It does not. The RTL's loop is seven cycles (a credit spent in one cycle is spent again in the
eighth), so seven credits already give one word a cycle and the eighth is spare, as the seven-credit variant
shows. One more register makes the loop eight cycles, which eight credits still cover. That variant passes
every run with the RTL's drain and gap figures, and no rate check can fail on it. The interface states no
latency from a credit to the word that it pays for, so it is not treated as a fault. The nine-cycle loop of
DR-19 needs the credit two cycles late, and that is the variant in the table. The plan's paragraph on the
egress link now says so, and DR-18 is recorded as shown not to be a fault.

Coverage and what was not run
-----------------------------

Coverage was measured with the sign-off's coverage check (``--only coverage -j 4``) on the benches before and
after the change. Both give the same figures and the same list of points not reached:

======  ==========================  ==========================
level   lines                       branches
======  ==========================  ==========================
engine  99.432% (1,401 of 1,409)    98.923% (643 of 650)
tile    100% (720 of 720)           100% (399 of 399)
======  ==========================  ==========================

The mutant check was not run at either level, and the netlists were not simulated with the new checks.
