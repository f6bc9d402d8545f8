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
ideal clocks (place-4, the RTL of release 1.2 placed on the same machine: -33.6 ps). The worst paths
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
