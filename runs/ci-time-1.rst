CI run time
===========

CI (``.ci/run``) took 69 minutes against the aim of 20. Both runs below started from an empty build folder,
the first at ``595a234`` and the second on a clean clone of ``46cf340``. Each was limited to six cores, with
``NUM_CORES`` = 8 as ``.ci/run`` sets it, beside other jobs that kept the load average between 6 and 11. The
figures are therefore slower than on an idle CI machine, but the two runs saw about the same load.

Nearly all of the time was spent in the engine's sign-off checks:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1740 s
   PASS  coverage     3 of 3 items passed, 1904 s
   PASS  mutants      2 of 2 items passed, 3859 s

The twelve engine runs take 11.5 s together (``rtl_simulation_s``), so the time went into building the
bench. The C++ of the engine bench holds one source file of 11.8 MB (14.7 MB with line coverage), and the
compiler took about 30 minutes on it. The file is compiled three times: for the bench, for coverage and for
the mutant build, which starts only once the bench has passed. The mutant runs and proofs took 5 minutes.

The simulator copies a module task into each place that calls it. ``finish_bench``, with its loop over the 16
protocol rules unrolled, was copied into 674 places, nearly all of them error reports. The APB transfer was
copied 175 times, and the planted-fault lookup, with its string compares, 342 times. The verdict and the APB transfer are now static methods of classes, which are compiled once,
and the fault map is worked out once after the plusargs are read. The largest file is now 2.3 MB, and the
engine bench builds in about 35 s. All twelve runs print the same lines and figures as before, apart from the
source line of ``$finish``.

=============================================  ==========  =========
step                                           before (s)  after (s)
=============================================  ==========  =========
documents                                      3           2
model                                          5           7
generated cases                                8           8
tile bench, coverage and mutants               68          80
engine bench, coverage and mutants             3,858       385
tile through placement, checks, equivalence    34          37
early sign-off of both levels                  155         168
total                                          4,131       687
=============================================  ==========  =========

Within the engine's sign-off after the change, the bench took 56 s, coverage 65 s and mutants 386 s. Of the
mutant check, preparing the mutated design took a minute, its build half a minute, the runs and proofs three
and a half minutes, and the proof of survivor 94 a minute.

Nothing else changed. Coverage is the same at both levels (tile 100% of lines and branches, engine 99.43% of
lines and 98.92% of branches). The mutant draws, with their seed, are unchanged, and every mutant has the same
verdict: engine 30 of 30 and 19 of 20 in control logic, tile 30 of 30 and 18 of 20. A run with a wrong
``+stuck_macro`` and a workload run with ``+multipliers=5`` both still end in BENCH FAIL.

The steps still run one after another, and the run lengths were not changed. Neither run was repeated, and CI
was not timed on an idle machine.
