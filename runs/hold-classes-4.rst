Hold buffers of final-4 by path
===============================

``scripts/hold_classes.tcl`` (unchanged since hold-classes-1) ran on the routed layout of final-4
before its ECO stage, the base variant's 6_final.odb, with its 4_cts.odb to tell the tree stage's
buffers from those of the global-route repair:

.. code-block:: text

   RESULTS_DIR=<final-4 base results> openroad -threads 2 -no_init -exit scripts/hold_classes.tcl

final-4 (release v1.2, local clock gates) carries 3,891 hold buffers, 258 fewer than final-3
(release v1.1). The tree stage added 3,701 and the global-route repair 190, both with a hold
margin of 10 ps as before. The ECO stage then sized or added 42 cells on the routed layout.

=========================== ======== ======== ========================================
class                       final-3  final-4  cause of the change
=========================== ======== ======== ========================================
scan-in hop                      305      354  see below (a reading, not traced)
scan-in hop and functional        20       23
shift between domains             36       23
scan port                          6        6
functional port                2,951    2,937  unchanged ports and budgets
register to register             113       71  see below (a reading, not traced)
register to SRAM                 718      477  not traced
total                          4,149    3,891
=========================== ======== ======== ========================================

The functional port class, three quarters of the buffers, is the same ports against the same
shift-mode budgets (hold-classes-3): 1,311 on the ingress inputs, 1,144 on the pass-through
inputs, 397 on ingress inputs that reach both domains, and 85 on the register port and the
encoder side. The local gates do not touch it.

The register-to-register class fell by 42. A likely cause, not traced path by path: in release v1.1 each header store entry held its value
through a multiplexer from its own output, and some of those short loops needed a buffer; with the
entry's clock gated the multiplexer and its loop are gone. The register-to-SRAM class fell by 241.
This reading rests on the counts alone; the SRAM clock arrivals of both runs are in their trunk
reports, and no path-by-path comparison was made.

The scan-in hop class grew by 49. A likely cause, again not traced: chains are ordered by leaf buffer, and the new netlist, with
5,168 registers behind 176 local gates, gives other leaf clusters and so other neighbours on each
chain.

Whether fewer hold buffers could be had at these ports was not tried in this release: the
functional port class follows from the shift-mode budgets that the sign-off constraints give the
data ports, which the flow must meet.
