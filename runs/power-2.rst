Power of release v1.2 by group, against release v1.1
====================================================

Run power-2 groups the power of final-6's released layout, the gate ECO's database, by the cells
that draw it, the same way run power-1 grouped release v1.1 (runs/power-1.rst). The power is
sign-off's own per-instance table of signoff-9, the sign-off step of ``make signoff`` on final-6,
at TT with the TT parasitics and the activity of the workload run:

.. code-block:: text

   make power-report SIGNOFF_DIR=<release build>/signoff/reghin_tcf

which reads the gate ECO's ``6_final.odb``. It ran to the end with exit status 0, and its own
comparison with sign-off's report held: 154.180 mW in all and 129.720 mW of macro power. Shares
are of the logic's power, the block's total less the macros' as sign-off counts them.

.. list-table:: Power by group at TT on the workload run, release v1.1 (signoff-4) and v1.2 (signoff-9)
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - Group
     - Cells v1.1
     - mW v1.1
     - Cells v1.2
     - mW v1.2
   * - Clock trunk
     - 11
     - 0.171
     - 12
     - 0.187
   * - Clock multiplexers
     - 6
     - 0.005
     - 6
     - 0.005
   * - Regional gates
     - 8
     - 0.022
     - 8
     - 0.060
   * - Local gates (header store entries, line FIFO slot halves)
     - 0
     - 0
     - 288
     - 0.549
   * - Branch buffers (``clkbuf_*``)
     - 165
     - 2.186
     - 151
     - 1.804
   * - Leaf buffers (``clkbuf_leaf_*``)
     - 1,059
     - 8.383
     - 676
     - 6.364
   * - Leaf buffers of the global-route hook
     - 11
     - 0.078
     - 10
     - 0.064
   * - SRAM clock buffers
     - 40
     - 0.690
     - 40
     - 0.683
   * - Dummy loads
     - 168
     - 0.239
     - 140
     - 0.251
   * - Shift-mode delay buffers
     - 16
     - 0.005
     - 18
     - 0.006
   * - Registers, clock pins (internal power)
     - 12,413
     - 13.274
     - 12,413
     - 9.005
   * - Registers, data
     -
     - 0.672
     -
     - 0.618
   * - Registers, leakage
     -
     - 0.033
     -
     - 0.035
   * - Combinational logic
     - 53,735
     - 1.742
     - 43,981
     - 1.562
   * - Hold buffers
     - 4,153
     - 1.125
     - 4,141
     - 1.121
   * - Other repair and port buffers
     - 6,092
     - 2.248
     - 6,102
     - 2.145
   * - Logic
     -
     - 30.872
     -
     - 24.460
   * - SRAM models of the kit
     - 24
     - 95.320
     - 24
     - 95.320
   * - Specification's SRAM figures (16 x 2.0 and 8 x 0.3 mW)
     -
     - 34.400
     -
     - 34.400
   * - Block, as sign-off counts it
     -
     - 160.592
     -
     - 154.180

Where the 6.4 mW went
---------------------

- Register clock pins, -4.27 mW: the 3,840 header store flops and the line FIFO storage flops now
  sit behind local gates that open only when their entry or slot half is written. In the workload
  run the header store gates' enables read a duty of 0.000 to three places, and the line FIFO slot
  halves' 0.068.
- Leaf buffers, -2.02 mW, and branch buffers, -0.38 mW: 383 fewer leaf buffers, since each local
  gate's registers hang on the gate and not on leaf buffers of their own.
- Combinational logic, -0.18 mW, with 9,754 fewer cells: the hold multiplexers of the gated
  registers are gone.
- Local gates, +0.55 mW: 288 gates, 282 of them ICGx8DC and 6 ICGx6p67DC. They are the cost of the
  clock pin slew limit: final-4's 176 gates at their synthesis size (ICGx4) drew less but missed
  the 60 ps limit at TT (runs/closure-3.rst), and final-6 sized and split them to 288 in the tree
  stage and the gate ECO (runs/closure-5.rst). final-4's gate ECO layout, with 186 gates, drew
  23.73 mW of logic (signoff-7), 0.73 mW less than final-6.
- Hold buffers and the other buffers changed by under 0.11 mW each.

The regional gates' open duty in the workload run: builder regions 0.927, 0.859, 0.791 and 0.724
(ports 0 to 3), ingress regions 0.596, 0.598, 0.532 and 0.584.

For the chip's budget, at the specification's macro figures the block draws 24.46 + 34.40 =
58.86 mW (release v1.1: 65.3 mW). Sign-off's 154.18 mW counts the kit models' SRAM power as well
(95.32 mW), and the drop analysis carries it, so the drop figures are conservative by that much.

Cells and area, before and after
--------------------------------

.. list-table:: Release v1.1 (final-3, signoff-3) and v1.2 (final-6, signoff-10)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - v1.1
     - v1.2
   * - Cells at the flow's synthesis
     - 72,464
     - 61,425
   * - Cells at sign-off's synthesis (``synth_cells``)
     - 72,440
     - 61,401
   * - Cell area at sign-off (``cell_area_um2``)
     - 11,039.6 um2
     - 10,199.8 um2
   * - Design area and utilization after routing
     - 16,414 um2, 59%
     - 15,574 um2, 56%
   * - Hold buffers
     - 4,153
     - 4,141
   * - Wire length at sign-off
     - 543,383 um
     - 524,764 um
