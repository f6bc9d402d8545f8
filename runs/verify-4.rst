Surviving mutants of the default draw
=====================================

Run verify-4 ran ``signoff run signoff/reghin_tcf.toml --only bench,coverage,mutants -j 4`` on
commit 2e9ec61, whose RTL, bench and design description are those of the release run. It ends
SIGNOFF PARTIAL, since only three checks ran.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Verdict
     - Figures
   * - bench
     - pass
     - 17 of 17 items, 11 of 11 runs; codeword_line_cycles 228, ingress_burst_cycles 64
   * - coverage
     - pass
     - lines 99.3% (731 of 736), branches 98.4% (315 of 320)
   * - mutants, all
     - pass
     - 29 of 30 caught (bar 85%)
   * - mutants, control
     - pass
     - 17 of 20 caught (bar 70%)

The same four mutants survive as in the sign-off run of final-2. Each was applied by hand to a
scratch copy of the RTL outside the repository and the bench was run on it in Verilator with
seeds 1 to 4, on the drawn instance and on all four ports. No test was found that a correct
design passes and the mutant fails at the ports, so none was added. The reasons, which rest on
those simulations and on reading the RTL, are these.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port shows it
   * - 13
     - port 3 builder gate clocked by the inverted core_clk
     - The builder region then runs on the falling edge and answers up to one cycle sooner. Every
       signal into or out of the region is a handshake or a count whose latency the
       specification leaves open, and the one-cycle pulses are still sampled once. The directed
       run, which compares every word, passes, so the words and their order are unchanged. The
       specification states no exact latency that a test could hold the block to.
   * - 92
     - port 2 line FIFO, the clear condition of read_code inverted
     - The read pointer is zeroed at other cycles while the clear is held. The write side reads
       it only for its full flag, and only after its clear flag has fallen, when the pointer is
       zero in both designs. Port traces were bit-identical in all 11 runs and in a scratch run
       of 60 line resets of 0.1 to 2.6 ns at 11 phases.
   * - 103
     - port 3 line FIFO, slot 0 always shown as filled
     - A waiting codeword may start a line cycle early when slot 0 holds its own last word, and
       the words still leave back to back. A stale slot 0 needs a writer pause of three or more
       core cycles, which only a full-FIFO stall gives, and the writer resumes before the reader
       gets there. In 44 runs the start differed in 5,820 line cycles, none of them visible at
       a port.
   * - 109
     - port 1 builder, the case match of LOAD inverted for remaining_less2
     - Equivalent. Only the budget loop reads remaining_less2, it is reached only through LOAD,
       and budget_units changes only in the state before, so the value is right when it is
       read. Sign-off's own proof of this mutant was not decided.

A test with one-byte frames at every FIFO slot after a map-end wait was tried for mutant 103 and
did not fail on it, so it was not kept. These four stay listed as survivors without a test.
