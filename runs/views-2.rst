Hand-off views of final-3
=========================

Run views-2 made the hand-off views of the released layout, the ECO stage's database of final-3
after its net renaming, as the views step of ``make signoff`` in the release checkout. Each
Liberty model and each SDC came from an openroad session of its own, one corner at a time.

.. code-block:: text

   views check passed: reghin_tcf.lef
   worst setup slack 35.3 ps, worst hold slack 29.0 ps views check passed: reghin_tcf_func_SS.sdc
   worst setup slack 133.2 ps, worst hold slack 14.9 ps views check passed: reghin_tcf_func_TT.sdc
   worst setup slack 178.2 ps, worst hold slack 5.9 ps views check passed: reghin_tcf_func_FF.sdc
   worst setup slack 866.9 ps, worst hold slack 29.0 ps views check passed: reghin_tcf_shift_SS.sdc
   worst setup slack 875.1 ps, worst hold slack 14.9 ps views check passed: reghin_tcf_shift_TT.sdc
   worst setup slack 878.2 ps, worst hold slack 5.9 ps views check passed: reghin_tcf_shift_FF.sdc

The mean clock arrivals that the stand-alone SDC files carry as plain numbers are, at SS, TT and
FF: core_clk 261.9, 205.4 and 175.7 ps, line_clk 131.7, 99.4 and 82.0 ps, reg_clk 78.0, 58.0 and
47.3 ps, and scan_clk in shift mode 323.6, 244.4 and 201.4 ps.

Liberty models against sign-off
-------------------------------

Run views-compare-2 ran ``make views-compare VIEW_SIGNOFF=build/signoff_final3 NUM_CORES=2`` in
the release checkout. It times each corner's Liberty model in a chip top that holds the block
alone, with the clocks, port delays, drivers, loads and global derates of the stand-alone func
SDC of that corner, and sets the worst slack of seven ports beside sign-off's slack of the same
port from the sign-off run of final-3 (signoff-3). A positive difference means that the model
reads better than sign-off.

.. list-table:: Difference of the model's slack from sign-off's, in ps
   :header-rows: 1
   :widths: 24 12 21 21 22

   * - Port
     - Check
     - SS
     - TT
     - FF
   * - ``ing0_data[5]``
     - setup
     - +45.1
     - +34.8
     - +28.4
   * - ``ing0_data[5]``
     - hold
     - +38.6
     - +31.4
     - +25.8
   * - ``ing0_ready``
     - setup
     - -25.5
     - -20.8
     - -17.2
   * - ``ing0_ready``
     - hold
     - +18.7
     - +9.8
     - +6.5
   * - ``pt_in[7]``
     - setup
     - +44.1
     - +34.1
     - +27.6
   * - ``pt_in[7]``
     - hold
     - +35.6
     - +28.7
     - +24.0
   * - ``pt_out[7]``
     - setup
     - -25.6
     - -20.5
     - -16.7
   * - ``pt_out[7]``
     - hold
     - +1.7
     - -1.2
     - -1.9
   * - ``enc0_frame``
     - setup
     - +23.4
     - +16.7
     - +13.4
   * - ``enc0_frame``
     - hold
     - +22.0
     - +15.5
     - +12.4
   * - ``enc0_first``
     - setup
     - -15.8
     - -10.9
     - -9.0
   * - ``enc0_first``
     - hold
     - +6.9
     - +5.3
     - +3.6
   * - ``cfg_ack``
     - setup
     - -13.3
     - -9.4
     - -7.2
   * - ``cfg_ack``
     - hold
     - +14.6
     - +10.0
     - +7.6

The input checks read better through the model by about the block's own on-chip variation, which
``write_timing_model`` sets aside while it writes. Output setup reads worse, since the chip's late
derate falls on the whole clock-to-output arc. The same comparison on final-2's views against its
sign-off run (views-compare-1) gave differences within 0.5 ps of these at SS on the inputs. The
integration notes give the margin that a chip keeps for this.

The LEF has 1,323 signal pins and obstructions over M1 to M7. No chip router has read it.
