Hold buffers of final-3 by path
===============================

``scripts/hold_classes.tcl`` (unchanged since hold-classes-1) ran on the routed layout of final-3
before its ECO stage, the base variant's 6_final.odb, with its 4_cts.odb to tell the tree stage's
buffers from those of the global-route repair:

.. code-block:: text

   RESULTS_DIR=<final-3 base results> openroad -threads 2 -no_init -exit scripts/hold_classes.tcl

final-3 carries 4,149 hold buffers, 309 more than final-2. The tree stage added 3,998 and the
global-route repair 151, both with a hold margin of 10 ps as in final-2.

=========================== ======== ======== ========================================
class                       final-2  final-3  cause of the change
=========================== ======== ======== ========================================
scan-in hop                      317      305  same chain order
scan-in hop and functional        24       20
shift between domains             38       36
scan port                          6        6
functional port                2,367    2,951  data ports timed against scan_clk too
register to register             134      113
register to SRAM                 954      718  SRAM clock buffers halfway to their feed
total                          3,840    4,149
=========================== ======== ======== ========================================

The flow's constraints of final-3 give every data port the shift-mode budget of the sign-off
constraints, 0 ns after the mean arrival of scan_clk. Under scan_clk the core_clk registers spread
from 306.5 to 393.8 ps around a mean of 345.1 ps (trunk report of final-2), wider than under
core_clk, so more port registers lie after the mean and need a longer data path. The functional
port class grew by 584 buffers: 1,733 on the ingress inputs (final-2: 1,497) and 1,128 on the
pass-through inputs (870), with 90 on the register port and the encoder side. final-2 missed
shift-mode hold on 12 register-port inputs for want of this budget.

The register-to-SRAM class fell by 236. The SRAM clock buffers are now BUFx12f halfway between
their feed and the pin, which clocks the SRAMs earlier, and an earlier capture clock eases the hold
requirement of the typical-only SRAM model on the write data and address inputs. This reading
rests on the count alone; the SRAM clock arrivals of both runs are in their trunk reports.
