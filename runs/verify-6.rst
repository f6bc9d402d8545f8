Faults of release 1.2 in the testbench
======================================

Run verify-6 checked the six tests of ``test=added`` (design review DR-38 to DR-42) on the RTL of
release 1.2 and on the mended RTL, and ran sign-off's function checks on the mended RTL. The
release 1.2 RTL is that of b15109c, unchanged to f0e0bd1. The mended RTL is that of 873fde7, and
the tests are those of fbc8614.

What ran
--------

The bench was built with Verilator as sign-off builds it (``--binary --timing``, design.json's
files, ``-Itb``) once from a work tree holding the mended RTL and once from a work tree holding
the release 1.2 RTL with the same ``tb/tcf_tb_cases.svh``. Each test ran alone with
``+verilator+seed+1 +test=NAME +period_ns=0.8889``, and all six ran together as ``+test=added``.
The function checks ran on the mended RTL.

.. code-block:: sh

   signoff run signoff/reghin_tcf.toml --only lock,design,bench,coverage,mutants -j 3 --out $BUILD/fn1

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Test
     - Release 1.2 RTL
     - Mended RTL
   * - ingress_room
     - BENCH FAIL. "64-word SDU after its profile's full header store drained while the ingress
       was idle: port 0: 66 cycles, ing_ready low in 2" on every port, and the same after a full
       queue
     - BENCH PASS, 64 cycles
   * - reset_access
     - BENCH FAIL. "read of CTRL of port 1 meeting a core reset: data that the reset changed in
       38 of 60 trials, first at request 24.47 ns before core_rst_n fell, acknowledged during the
       reset: cfg_rdata 00000000", and 37 of 60 for ID
     - BENCH PASS. 50 of 60 trials of each access acknowledged during the reset, none
       unanswered, none with wrong data
   * - reset_ready
     - BENCH FAIL. "ing_ready 1 at core_clk edges during a core reset: port 0 at 28 edges (28 the
       first after the fall, 28 with a word offered)" on every port
     - BENCH PASS
   * - line_reset_arm
     - BENCH FAIL. MAP_LONG set and counted on port 1 at 11 of 25 phases, from 0.43 ns after a
       line_clk edge, and ARMED 1 on the unarmed port 3 in a STATUS read raised 14.43 to 15.13 ns
       before line_rst_n fell
     - BENCH PASS
   * - arm_clear
     - BENCH FAIL. "port 0 STATUS shows ARMED 1 with RUNNING 0 in 8 of 107 trials, first STATUS
       001f000e, LIT cleared 190 ns after the first strobe"
     - BENCH PASS
   * - reset_outputs
     - BENCH FAIL. enc_valid 1 at the first line_clk edge of the line reset on every port in all
       13 trials, and cfg_ack 1 at the first reg_clk edge of the reg reset in all 13
     - BENCH PASS
   * - added
     - BENCH FAIL, 10 errors
     - BENCH PASS, 2.4 s in sign-off's build

The reset_access test first required that cfg_ack never rise during a core reset. The mended RTL
keeps an access that the core performed before the reset acknowledged until cfg_req falls, with the
data read before the reset, which the interface now states. The test now fails on a missing
acknowledge or on data that the reset changed, and on release 1.2's RTL it still fails on the
latter. Sign-off's function checks on the mended RTL with the first five tests (at 63a9bfa)
passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - 18 of 18 items, all twelve runs end with BENCH PASS, codeword_line_cycles 228 and
       ingress_burst_cycles 64
   * - coverage
     - lines 99.317% (727 of 732), branches 98.423% (312 of 317)
   * - mutants
     - 30 of 30 and 18 of 20 caught. Survivors 92 (``tcf_line_fifo.sv:245``, the clear condition
       of ``read_code`` inverted) and 105 (``tcf_line_fifo.sv:202``, ``s < write_slot_seen`` stuck
       at 1), neither in changed code

Not checked
-----------

RTL simulation has no metastability, so the stage of margin of DR-41 and the data hold of DR-39
rest on the design review's reasoning. The power-up case of DR-40 is not tested, because the
locked bench holds core_rst_n low from time 0. The path from a reset pin through its synchronizer's
set arc to ing_ready, enc_valid or cfg_ack is not timed, so a reset that falls just before an edge
is covered only in zero-delay simulation. The line_reset_arm and reset_outputs trials cut idle
codewords, and no SDU is in flight at their line resets.
