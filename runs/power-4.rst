Power by group of release v1.4
==============================

Run power-4 is ``make power-report SIGNOFF_DIR=<signoff-19>`` on the gate ECO database of final-9.
It groups the instance power that sign-off computed on the workload run at TT (signoff-19,
``signoff run --record`` on final-9). Against release v1.3 (runs/power-3.rst) the logic draws 0.61
mW more, 24.77 against 24.15 mW. The mend of the line reset adds 300 registers (12,525 against
12,225), whose clock pins draw 0.27 mW more, and the tree that clocks them adds 33 tree buffers
(0.32 mW). The combinational logic draws 0.04 mW more. 415 fewer hold buffers draw 0.11 mW less,
and the other repair and port buffers 0.11 mW more.

.. code-block:: text

   group                                                        cells        mW % logic
   clock network                                                 1310     9.899   40.0
     trunk (core_trunk_*, core_ungated_*)                          12     0.189    0.8
     clock multiplexers                                             6     0.005    0.0
     regional gates                                                 8     0.053    0.2
     local gates                                                  259     0.487    2.0
     tree buffers                                                1025     9.164   37.0
       branch buffers (clkbuf_*)                                  151     1.850    7.5
       leaf buffers (clkbuf_leaf_*)                               673     6.299   25.4
       leaf buffers of the global-route hook (clkbuf_sink_*)       17     0.126    0.5
       SRAM clock buffers (clkbuf_sram_*)                          40     0.686    2.8
       dummy loads (clkload*)                                     127     0.199    0.8
       shift-mode delay buffers (*_scan_delay*)                    17     0.006    0.0
   registers                                                    12525     9.774   39.5
     clock pins (internal power)                                          9.091   36.7
     data (switching power of their outputs)                              0.648    2.6
     leakage                                                              0.035    0.1
   combinational logic                                          49092     1.649    6.7
   hold buffers (hold*)                                          4235     1.210    4.9
   other repair and port buffers                                 7137     2.234    9.0
   tie cells                                                     1033     0.000    0.0
   fill, decap and tap cells                                    94074     0.000    0.0
   logic                                                                 24.766  100.0
   SRAM models of the kit                                          24    95.294
   specification's SRAM estimates                                        34.400

The eight step record gates (``u_builder.g_flight[*]``) open in 0.1 to 0.2% of core_clk cycles on
this run, and the builder regions are open 72 to 93% of the time.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - Release v1.3, mW
     - Release v1.4, mW
   * - Register clock pins
     - 8.826
     - 9.091
   * - Leaf buffers
     - 6.135
     - 6.299
   * - Branch buffers
     - 1.796
     - 1.850
   * - Local gates
     - 0.531
     - 0.487
   * - Combinational logic
     - 1.608
     - 1.649
   * - Logic
     - 24.15
     - 24.77

The activity comes from a run without cell delays, so glitch power is left out, and the SRAM
models are typical only. The table is copied from the report that ``make power-report`` writes to
build/flow/reports/asap7/reghin_tcf/base/power_groups.txt.
