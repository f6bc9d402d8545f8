Power by group of release 1.3
=============================

Run power-3 is ``make power-report SIGNOFF_DIR=<signoff-13>`` on the gate ECO database of final-7.
It groups the instance power that sign-off computed on the workload run at TT (signoff-13, the
sign-off step of ``make signoff`` at 873fde7). Against release 1.2 (runs/power-2.rst) the logic
draws 0.31 mW less. The tree stage split one gate fewer (286 local gates), and the leaf and branch
buffers and register clock pins draw less. The hold, repair and port buffers draw 0.17 mW more
(3.44 against 3.27 mW), since the tree stage inserted about 500 more hold buffers.

.. code-block:: text

   group                                                        cells        mW % logic
   clock network                                                 1304     9.623   39.8
     trunk (core_trunk_*, core_ungated_*)                          12     0.187    0.8
     clock multiplexers                                             6     0.005    0.0
     regional gates                                                 8     0.060    0.2
     local gates                                                  286     0.531    2.2
     tree buffers                                                 992     8.840   36.6
       branch buffers (clkbuf_*)                                  151     1.796    7.4
       leaf buffers (clkbuf_leaf_*)                               655     6.135   25.4
       leaf buffers of the global-route hook (clkbuf_sink_*)        8     0.053    0.2
       SRAM clock buffers (clkbuf_sram_*)                          40     0.678    2.8
       dummy loads (clkload*)                                     120     0.172    0.7
       shift-mode delay buffers (*_scan_delay*)                    18     0.006    0.0
   registers                                                    12225     9.480   39.2
     clock pins (internal power)                                          8.826   36.5
     data (switching power of their outputs)                              0.620    2.6
     leakage                                                              0.034    0.1
   combinational logic                                          44070     1.608    6.7
   hold buffers (hold*)                                          4650     1.317    5.5
   other repair and port buffers                                 5994     2.126    8.8
   tie cells                                                     1033     0.000    0.0
   fill, decap and tap cells                                    95562     0.000    0.0
   logic                                                                 24.154  100.0
   SRAM models of the kit                                          24    93.964       
   specification's SRAM estimates                                        34.400       

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - Release 1.2, mW
     - Release 1.3, mW
   * - Register clock pins
     - 9.005
     - 8.826
   * - Leaf buffers
     - 6.364
     - 6.135
   * - Branch buffers
     - 1.804
     - 1.796
   * - Local gates
     - 0.549
     - 0.531
   * - Combinational logic
     - 1.562
     - 1.608
   * - Logic
     - 24.46
     - 24.15

The activity comes from a run without cell delays, so glitch power is left out, and the SRAM
models are typical only.
