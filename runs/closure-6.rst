Closure run final-7
===================

Run final-7 is the release run of release 1.3, the layout of the mended RTL (design review DR-38 to
DR-42). ``make signoff`` began at 16:40 in a clean clone of commit 873fde7 with an empty build
folder and NUM_CORES 12, on a new machine of 15 cores, while RTL simulations of two or three
threads ran beside it for most of the run.

What changed against final-6
----------------------------

The RTL (the free counts of the header stores and queues, the register block's reset, the three
output pins held low by their resets, the strobe mask after a line reset, and the arm's clear at
the fall of RUNNING) and two flow changes. Every recipe of the Makefile now runs in bash with
pipefail, so a trunk report that misses a limit stops ``make signoff``. The gate ECO, where it
has no gate to change but the ECO stage left route markers, routes the layout again instead of
stopping. That path did not run in final-7. The constraints are unchanged.

Synthesis, floorplan and placement
----------------------------------

61,341 cells and 13,275 um2 at synthesis (final-6: 61,425 and 13,339 um2), 14,786 um2 at 53% after
placement. ``make placed-timing`` on the placed database read -66.4 ps of core_clk setup slack on
ideal clocks (place-9, the RTL of release 1.2 placed on the same machine: -33.6 ps). The worst paths
ran from the core reset synchronizer through a chain of eight BUFx2 placement buffers to the
counters' synchronous resets. The tree stage's repair met them.

Tree stage
----------

.. code-block:: text

   local gates: 3 of 176 joined again after the tree
   local gates, round 1: worst register clock slew 86.4 ps at SS on the estimate; 176 over 40.0 ps, 72 sized up, 104 split
   local gates, round 2: worst register clock slew 41.5 ps at SS on the estimate; 13 over 40.0 ps, 7 sized up, 6 split
   local gates, round 3: worst register clock slew 40.4 ps at SS on the estimate; 7 over 40.0 ps, 7 sized up, 0 split

The 176 local gates became 286 (110 split). The repair met +45.0 ps at its 45 ps setup margin and
+10.0 ps at its 10 ps hold margin with 4,400 hold buffers (final-6: 3,902).

Global and detailed route
-------------------------

No overflow (24% of the routing resource used). The repair met +45.0 ps and +10.0 ps with 247 hold
buffers; 15,512 um2 at 56%. The router left no marker after seven passes (24,244, 3,602, 2,462,
127, 8, 1, 0), in 19 min 35 s.

ECO stage
---------

The routed database as read had +30.0 ps of setup and -0.2 ps of hold slack on the flow's two
corners. The shift-mode balance resized one delay buffer on each of line_clk and reg_clk, and the
hold repair brought hold to +5.0 ps at the 5 ps margin. 6 cells were new or resized and 11 nets
routed again. The router stopped on no pin this time and ended with no marker after four passes
(102, 6, 2, 0), so ``eco_route_markers.txt`` holds 0.

Gate ECO
--------

The plan at TT on the ECO layout's extraction read a worst register clock pin slew of 44.5 ps
against its 50 ps target, so it changed no gate, and with no marker left by the ECO stage the gate
ECO wrote that layout unchanged. The released layout is therefore the ECO stage's, written as the
gate ECO's database.

Trunk report
------------

``make trunk-report`` on the gate ECO's database (runs/trunk_report.txt): 336.2 ps worst core_clk
insertion (limit 350), 52.0 ps skew across regions and the pass-through (80), 3.0 ps spread of the
regional gates' clock inputs (25), 87.2% of core_clk flops behind regional gates (65%), line_clk
154.2 ps and 18.8 ps, and in shift mode 2.7 ps between the domain means (30) and 52.0 ps of skew
(100). The 286 local gates hold 5,168 registers, whose clock arrives 274.3 to 305.7 ps after the
root at SS.

Sign-off
--------

signoff-13, the sign-off step of ``make signoff`` at 873fde7, ended ``SIGNOFF FAIL`` with 25 checks
passed. Its bench, coverage, mutant and gate simulation checks failed on one run, test=added, whose
reset_access test at that commit still required that cfg_ack never rise during a core reset. The
mended RTL keeps an access that the core performed before the reset acknowledged, with the data
read before it, and the interface now says so (runs/verify-6.rst). Every layout, timing, power and
clock check passed. make signoff took 129 min 26 s from the empty build folder.

The tests' final form and the documents (to 5074fca) were pulled into the build clone, and
signoff-14 (``signoff run --record`` at 5074fca, 15 min 4 s) ended ``SIGNOFF PASS reghin_tcf`` with
28 checks passed and wrote the record, committed as a147e1b. Its figures:

.. code-block:: text

   clocks slew/func/TT      44.46 ps (at most 60), u_port3.g_profile[2].u_header_fifo.g_entry[6].entry[19]$_DFF_P_/CLK; 0 of 12225 pins over
   electrical slew/func/SS  0 pins over; worst _098059_/B2 0.317 ns (at most 0.32)
   slack setup/func/SS      0.030041 ns, u_port0.u_ingress.header_write[3] to u_port0.u_ingress.sdu_count[26]
   slack output_setup/func/SS  0.12955 ns, u_core_reset_sync.reset to ing1_ready
   slack hold/func/FF       0.005009 ns, u_port1.u_ingress_input.word_side[7] to u_port1.g_profile[2].u_header_fifo.g_entry[7].entry[6] SI
   goals logic_power_mw     24.154 (at most 25)
   ir drop/VDD              2.4653 % (at most 3);  drop/VSS 2.6994 %
   mutants all              30 of 30 caught;  control 18 of 20 (survivors 92 and 105)
   coverage                 lines 99.317 %, branches 98.423 %

Against final-6, setup is 1.1 ps and hold at FF 0.3 ps lower, the clock pin slew 3.3 ps lower, and
the logic power 0.31 mW lower. The slew at SS rose from 0.3092 to 0.317 ns, 3 ps under its limit.
The new path from the core reset synchronizer to ing_ready has the least output setup slack,
129.6 ps at SS.

Commit 71927a1, which adds the record and the run records, was pulled into the build clone and
``make signoff`` run again there. Every flow stage found its inputs' content unchanged and did not
run. The views' load checks, the trunk report, the scan shift of all 16 chains, the unit, route
marker, make status and four-state checks and the sign-off run were made again. Its sign-off step,
signoff-15, ended ``SIGNOFF PASS reghin_tcf`` with 29 checks passed, its record check among them,
and make signoff exited 0 after 21 min 15 s. Beside it, signoff-16 (``signoff run --release`` at
71927a1, -j 6) also ended ``SIGNOFF PASS reghin_tcf`` with 29 checks passed, in 23 min 49 s. The
layout of final-7 is release v1.3, identified by commit 71927a1.
