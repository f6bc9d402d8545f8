Function checks on the counter read copies (verify-3)
=====================================================

Commit 3a4de35 gives each port a register copy of its SDU and codeword counters for the host read,
so a read of SDU_COUNT or CODEWORD_COUNT returns the count of one core_clk cycle earlier, and marks
the port copy of the line reset with ``keep``. The function checks were run on that RTL twice,
first with the bench as it stood (commit b5862da) and then with the bench of commit 5b1655f:

.. code-block:: text

   signoff run signoff/reghin_tcf.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verify_h1/function
   bash tests/unit/run.sh
   bash tests/four_state/run.sh

The second sign-off run wrote to ``build/verify_h1/function_5b1655f`` and ended as follows. The
first gave the same lines with times of 42, 120, 230 and 463 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  bench        17 of 17 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 511 s
   figures: bench_codeword_line_cycles=228 bench_ingress_burst_cycles=64
   SIGNOFF PARTIAL reghin_tcf (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The bench compares a counter read while counting with a window of the SDUs and codewords around the
read, and exact values only on a quiet port, so it passed the one-cycle-old read unchanged and
needed no change to its model. No mutant of either draw fell on the copies. Faults made by hand in
the copies on a copy of the RTL were caught in ten of the eleven runs when the CODEWORD_COUNT copy
was held, bit 0 of the SDU_COUNT copy was tied low or the two copies were swapped. Copies cleared by
the port's line reset passed every run, because no run read a counter during a line reset. Commit
5b1655f adds that read to the line_reset run: with the line reset held for 1,500 line_clk cycles,
SDU_COUNT, CODEWORD_COUNT and DROP_COUNT of every port must keep the values read before it. The
faulty copies then fail it.

.. code-block:: text

   ERROR 129930.000 ns port 0 SDU_COUNT during a line reset: register 10c reads 00000000, expected 00000039 under mask ffffffff
   ERROR 130030.000 ns port 0 CODEWORD_COUNT during a line reset: register 110 reads 00000000, expected 000000fa under mask ffffffff
   BENCH FAIL line_reset: 8 errors

Copies without their reset still pass every run. The synchronized core reset is high for at least
two core_clk edges and no access is acknowledged during it, so that fault changes nothing at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - RTL 66b6a46, earlier runs
     - RTL 3a4de35, bench of b5862da
     - RTL 3a4de35, bench of 5b1655f
   * - Bench runs passing
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - ``codeword_line_cycles``
     - 228
     - 228
     - 228
   * - ``ingress_burst_cycles``
     - 64
     - 64
     - 64
   * - Time of the eleven runs
     - 6.8 s
     - 5.9 s
     - 5.9 s
   * - Lines covered
     - 99.3% (CI run of 3a636c3)
     - 99.3%, 731 of 736
     - 99.3%, 731 of 736
   * - Branches covered
     - 98.4% (CI run of 3a636c3)
     - 98.4%, 315 of 320
     - 98.4%, 315 of 320
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - Line FIFO unit bench
     - pass (CI run of 3a636c3)
     - pass, 4.3 s
     - pass, 4.0 s
   * - Four-state reset check
     - pass (CI run of 3a636c3)
     - pass, 21,000 samples, 2.2 s
     - pass, 21,000 samples, 1.9 s
   * - Sign-off run time
     - not recorded
     - 7.8 minutes
     - 8.6 minutes

The first column is taken from Reghin-TCF verification plan, Coverage and mutants, as it stood
before this run. The survivors are the four of commit eab3e41: the clock inverted at port 3's
builder gate, the clear condition of port 2's line FIFO read pointer, the slot-filled compare of
slot 0 in port 3's line FIFO, and the LOAD case of remaining_less2 in port 1's builder. The two
draws differ in one mutant of the line FIFO, caught in both.

Only the function checks were run. Not run: the bench on the synthesized and routed netlists,
since no netlist of the new RTL exists, the scan shift simulation, and a synthesis that shows
whether ``keep`` holds the four ``port_line_reset`` registers apart.
