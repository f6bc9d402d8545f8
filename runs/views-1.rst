Hand-off views of final-2
=========================

Run views-1 made the hand-off views of the released layout (the ECO stage's database of final-2,
after its net renaming) with ``make -j 4 view-files views-check NUM_CORES=1`` in the release
checkout, beside its sign-off run. Each Liberty model and each SDC came from an openroad session
of its own, one corner at a time.

.. code-block:: text

   views check passed: reghin_tcf.lef
   worst setup slack 40.2 ps, worst hold slack 29.0 ps views check passed: reghin_tcf_func_SS.sdc
   worst setup slack 132.3 ps, worst hold slack 14.9 ps views check passed: reghin_tcf_func_TT.sdc
   worst setup slack 177.7 ps, worst hold slack 4.9 ps views check passed: reghin_tcf_func_FF.sdc
   worst setup slack 873.0 ps, worst hold slack 21.9 ps views check passed: reghin_tcf_shift_SS.sdc
   worst setup slack 875.7 ps, worst hold slack 14.6 ps views check passed: reghin_tcf_shift_TT.sdc
   worst setup slack 879.1 ps, worst hold slack 4.9 ps views check passed: reghin_tcf_shift_FF.sdc

Each check reads the hand-off netlist, the SPEF and one stand-alone SDC in a fresh timer, and
fails on a constraint that matches no object, on a loaded net without parasitics or with part of
them, and on an unconstrained endpoint or unclocked register. The first views run on this layout,
before the port nets were renamed (runs/eco-2.rst), failed all six timing checks:

.. code-block:: text

   FAIL parasitics: 16 drivers of loaded nets without parasitics or with part of them
   views check FAILED: reghin_tcf_func_SS.sdc

so the check was seen to fail on a bad input. Its failures on a missing port, unconstrained
endpoints and missing parasitics were also shown on a small test design when the check was
written.

The LEF has 1,323 signal pins, 15 M7 pin shapes per supply rail, and obstructions over M1 to M7.
Its obstructions also cover the threshold-voltage implant layers, and its pins lie under the
whole-block obstructions. No chip router has read it.

Not run: ``make views-compare``, which times the Liberty models against sign-off's figures for
the same ports, so no arc of the models has been compared with sign-off in this run.
