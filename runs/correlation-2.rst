Estimate against extraction in final-2
======================================

``scripts/correlation.tcl`` (unchanged since correlation-1) compared the global-route estimate of
final-2 (5_1_grt.odb, global-route parasitics) with the extracted layout before its ECO stage
(6_final.odb with 6_final.spef), on the 200 worst core_clk setup endpoints at SS and the 200 worst
hold endpoints at FF, each corner in a session of its own with the func constraints. No cell
differs between the two databases, so the difference is the wiring alone.

.. code-block:: text

   setup at slow, slack difference (estimate - extracted) over 200 endpoints
     mean -7.3  median -7.3  90th percentile 1.1  largest 9.0  smallest -31.1
     estimate optimistic by more than 10 ps: 0 endpoints
   hold at fast, slack difference over 200 endpoints
     mean 3.0  median 2.2  90th percentile 7.0  largest 21.1  smallest -1.3
     on the 1 endpoints that fail on the extracted layout: mean 21.1

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final-1
     - final-2
   * - Worst core_clk setup, global-route estimate after the reroute
     - -125.3 ps
     - +44.0 ps
   * - Worst core_clk setup, extracted
     - -170.5 ps
     - +40.2 ps
   * - Setup optimism of the estimate, largest on the 200 endpoints
     - 45.2 ps
     - 9.0 ps
   * - Hold optimism at FF, mean and 90th percentile
     - 6.4 and 9.4 ps
     - 3.0 and 7.0 ps
   * - Hold endpoints failing on the extracted layout
     - 1 (-5.1 ps)
     - 1 (-0.1 ps at FF in this session, -7.2 ps in the ECO's session)

The setup margin of 45 ps held with room: the estimate is now pessimistic on average, because the
counters' long wires are gone (class 1 of runs/closure-1.rst) and the clock trees gain a little
in the extraction. The hold margin of 10 ps covered every endpoint but one scan input, whose
estimate is 21.1 ps optimistic (10.3 ps in cells and 8.3 ps in wire), and the ECO stage repairs
it. The two sessions differ on that endpoint because the ECO reads both corners at once.
