Line reset loss in the testbench
================================

Run verify-7 checked test=line_reset_decided (design review DR-43) on the RTL of release v1.3, on
the first form of the mend and on the mended RTL, and ran sign-off's function checks on the
mended RTL. The release v1.3 RTL is that of cb17ec4, unchanged to 163c619. The first form of the
mend is 041e31a, which undid only the steps that the stream had not yet taken. The mended RTL is
that of 296794c. The test is that of b86c832, and the runs on the three RTL versions used its form of ab41122,
which differs only by the round that puts profile 0 in the second step record.

What ran
--------

The bench was built with Verilator as sign-off builds it (``--binary --timing``, design.json's
files, ``-Itb``) from three work trees holding the three RTL versions with the same
``tb/tcf_tb_cases.svh``. The test ran alone with ``+verilator+seed+N +test=line_reset_decided
+period_ns=0.8889``, and with the six other added tests as ``+test=added``.

.. code-block:: sh

   signoff run signoff/reghin_tcf.toml --only lock,design,bench,coverage,mutants -j 3 --out $BUILD/fn2

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - RTL
     - test=line_reset_decided
   * - Release v1.3
     - BENCH FAIL with 14 errors for seeds 1, 2 and 3. The first round gives "port 0 line reset
       after the first header word: profile 1 lost SDUs 0 1 2, at most 1 allowed" and "first
       frame after a line reset after the first header word is SDU 3 (PLI 319 LF 1), expected SDU
       1 whole (PLI 273 LF 1)". Every later round but the one inside an SDU longer than the queue
       fails the same way, for example "port 2 line reset inside a small SDU with encoder stalls:
       profile 1 lost SDUs 0 1 2 3, at most 2 allowed". test=added seed 1: BENCH FAIL with 15
       errors, at 279 us.
   * - 041e31a
     - BENCH FAIL with 4 errors for seeds 1, 2 and 3, all in the two rounds with steps in flight:
       "port 3 line reset with two steps of two profiles in flight: profile 3 lost SDUs 3, at most
       0 allowed". The frame of a step that the stream had taken was dropped before its header
       reached the alignment window.
   * - 296794c
     - BENCH PASS for seeds 1 to 30, each at 30 to 33 us. test=added seed 1: BENCH PASS at 266 us.
       The twelve bench runs pass for seeds 1 and 2.

Sign-off's function checks on the mended RTL with the test of ab41122 passed: lock 3 of 3, design
14 of 14, bench 18 of 18, line coverage 99.36% (776 of 781), branch coverage 98.48% (325 of 330),
mutants 28 of 30 over all modules and 18 of 20 in control logic, codeword line cycles 228 and
ingress burst cycles 64. The survivors were 27 and 28 in port 3's step records and the line FIFO's
92 and 106, which are the changes of release 1.1's survivors 92 and 103. An earlier run on the
same RTL with the test of 7804091 also left 100 (port 1's profile 3 never dropping a begun frame),
which the rounds on every port of ab41122 catch. Sign-off's mutant 28 disables the compare of
profile 0 alone, and no round had put profile 0 in the second record. With the round of b86c832,
``signoff run signoff/reghin_tcf.toml --only bench,mutants -j 3`` passed the bench (18 of 18) and
caught 28 and 100, leaving 27, 92 and 106. test=added then ends at 268.3 us in the plain build and
at 285.8 us in sign-off's mutant build, whose timing differs from the first test on for a reason
not traced, against the bench's watchdog of 300 us. The verification plan gives the reason that
27 changes no output.

A stress bench outside the repository applied about 114,000 line resets at random points on all
four ports at once, with SDUs of 1 to 1,500 bytes, two to four profiles a map, ingress gaps and
encoder stalls, at FIFO_DEPTH 6 and 12 (the latter through a parameter added to a scratch copy of
the bench top). Every SDU whose header had not entered the alignment window at the reset arrived
whole and in order, and none was duplicated. It failed, as it should, on the RTL of release v1.3
and on 041e31a.

Weaknesses
----------

* The bench's checker takes one loss allowance a port and counts a cut SDU with only its header on
  the line as a whole skip, so the test adds its own frame log to bound the loss of each profile.
  The share of the alignment window and line FIFO is bounded from above as FIFO_DEPTH + 3 words
  from the cut, which for small SDUs allows more than the exact loss.
* Whether the walk had decided a step, or a step was in flight, at a reset is not visible at the
  ports. It was seen only with monitors in scratch copies of the RTL.
* In the stress bench the locked bench's map model expected a restart only in the bank after the
  map end when the line was within 32 words of it. With encoder stalls the walk can swap earlier,
  which gave false map errors in three seeds. No test of the testbench reaches that case.
* The locked bench's test=line_reset at FIFO_DEPTH 12, seed 3, ended its drain at 115.1 us while an
  SDU of 2,900 bytes was still leaving at 33 words every other frame (it arrived whole at
  115.7 us). The bench runs only the default depth of 6.
* Not reached: a line reset together with a core reset or a change of LIT, zero-length SDUs under
  stress, map updates and out-of-range entries during the resets, and other clock ratios.
