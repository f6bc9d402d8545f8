Hold buffers of final-2 by path
===============================

``scripts/hold_classes.tcl`` (unchanged since hold-classes-1) ran on the routed layout of final-2
before its ECO stage, the base variant's 6_final.odb, with its 4_cts.odb to tell the tree stage's
buffers from those of the global-route repair:

.. code-block:: text

   RESULTS_DIR=<final-2 base results> openroad -threads 2 -no_init -exit scripts/hold_classes.tcl

final-2 carries 3,840 hold buffers, 28% of final-1's 13,697. The tree stage added 3,716 and the
global-route repair 124. Both repairs ran with a hold margin of 10 ps, where final-1's had 20 ps.

=========================== ======== ======== ====================================
class                       final-1  final-2  cause of the change
=========================== ======== ======== ====================================
scan-in hop                    9,594      317  chains ordered by leaf buffer
scan-in hop and functional       540       24  chains ordered by leaf buffer
shift between domains              0       38  trees balanced in shift mode
scan port                         11        6  port buffers on every scan port
functional port                2,717    2,367  margin 10 ps instead of 20 ps
register to register              17      134  tree of final-2
register to SRAM                 818      954  tree of final-2
total                         13,697    3,840
=========================== ======== ======== ====================================

The scan-in hops fell from 10,134 to 341 buffers. After the reorder 11,052 of the 12,407 hops
join two flops under one leaf buffer, against 3,881 in the placed order. Such a hop sees no skew,
so the clock-to-output time of the launching flop covers its hold time. final-1 timed no shift
path between domains because the func constraints held scan_en at 0 until its repair. final-2
times them, with the three trees balanced under scan_clk, and 38 buffers serve them.

Functional ports keep 2,367 buffers, 62% of the total: 1,497 on the ingress inputs and 870 on the
pass-through inputs. The specification gives every input a minimum delay of 0 ns after the mean
clock arrival. A port register whose clock arrives later than that mean then needs a data path at
least as long as the difference plus its hold time. That is a property of the port budgets, not of
the layout, so this class stays large. The register-to-SRAM class is the SRAMs' hold requirement
of their typical-only model on every write data and address input.
