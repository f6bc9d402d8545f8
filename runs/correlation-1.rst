Estimated against extracted timing on final-1
==============================================

The repair after global routing sees the parasitics that ``estimate_parasitics -global_routing``
derives from the global route, while sign-off sees the extraction of the detailed route. This
record compares the two on the layout of final-1 (RTL 66b6a46). ``scripts/correlation.tcl``
times 5_1_grt.odb with global-route parasitics and 6_final.odb with 6_final.spef, both with the
func constraints (propagated clocks, 5% OCV, SRAM derate), the SS libraries for setup and the FF
libraries for hold, one corner per openroad session. The route is read from the database itself.
The script reproduces the stage report of grt-2 on it (-125.3 ps on port 0's SDU counter), so the
estimate is the one that the flow saw at the end of that stage.

The endpoints are chosen on the extracted layout: the 200 worst core_clk setup endpoints at SS and
the 200 worst hold endpoints of every clock at FF. Each endpoint's worst path is then timed on both
databases. The difference is estimate minus extracted slack, so a positive figure means that the
estimate was optimistic. It is split into launch clock, capture clock, cell delay (clock to output
included), wire delay and a rest that holds the library check and the clock reconvergence
pessimism.

Run with ``openroad -no_init -exit scripts/correlation.tcl`` (four sessions on one thread each, two
at a time, 4 minutes 16 seconds).

Figures
-------

.. code-block:: text

   slack difference (estimate - extracted) over 200 endpoints
     mean -11.2  median -15.5  90th percentile 19.7  largest 45.2  smallest -47.1
     on the 16 endpoints that fail on the extracted layout: mean 36.4  smallest 19.9  largest 45.2
   whole design: 87064 cells in both, 0 with another master, 0 moved, 0 only in 6_final.odb

======================================= ================== ==================
figure (ps)                             setup, SS          hold, FF
======================================= ================== ==================
extracted slack of the 200 endpoints    -170.5 to +54.2    +0.8 to +18.8
mean difference                         -11.2              +6.4
median                                  -15.5              +6.4
90th percentile                         +19.7              +9.4
largest (most optimistic)               +45.2              +26.8
smallest                                -47.1              +1.3
endpoints optimistic by more than 10    24                 10
endpoints optimistic by more than 20    19                 1
mean share, launch clock                -4.7               +4.6
mean share, capture clock               +4.4               +1.0
mean share, cell delay                  -10.0              +1.4
mean share, wire delay                  +1.1               +0.3
mean share, check and pessimism         -2.0               -0.9
======================================= ================== ==================

Where the difference comes from
-------------------------------

No cell changed between the two databases. Detailed routing and fill kept every one of the
87,064 cells (fill, tap and decap cells aside) at its place and with its master, so the whole
difference comes from the parasitics, on the data nets and on the clock tree.

For setup the estimate is pessimistic on most endpoints (median -15.5 ps). It gives larger cell
delays than the extraction on the builder and queue paths, by 15 to 44 ps on the queue level
registers. It is optimistic on the long chains of the SDU and codeword counters, and those are
exactly the endpoints that fail. On port 0's sdu_count[29] the difference of +45.2 ps is made of
+59.3 ps of cell delay, -20.7 ps of wire delay, +8.0 ps from the launch clock and +6.4 ps from
the capture clock. With the same masters, a larger cell delay can only come from a larger load or
a slower input slew, so the extraction puts more capacitance on the chain's nets (between the
stripe and the register logic in the north band) than the global route's estimate does, and less
resistance delay. On port 1's counters the clock alone gives +28 ps (launch +20.3, capture +8.0),
because the extracted tree delivers the launching flop's clock 20 ps later than the estimate.

For hold the estimate is optimistic on every endpoint, by 1.3 ps at least. Most of it (4.6 ps of
the mean 6.4 ps) is the launch clock, which arrives earlier on the extracted tree than on the
estimated one. Ten endpoints exceed 10 ps. The largest on a register path is 13.1 ps
(``u_port3.u_line_fifo.storage[1][56]/SI`` from a register of the register logic). The one
endpoint above 20 ps is ``scan_in[9]`` wired straight to an SI pin without a port buffer, where the
estimate gives 22.9 ps more wire delay than the extraction.

The repair itself saw more than this difference. In grt-2 it met setup at +0.4 ps, and the stage
report after the detailed placement and incremental reroute that follow the repair gave
-125.3 ps. That loss lies inside the stage and was not measured here.

Suggested repair margins
------------------------

Setup margin 45 ps for the repair after global routing. A margin matters only on the endpoints
that fail after extraction, and on all 16 of them the estimate was optimistic by 19.9 to 45.2 ps,
so a margin at the 90th percentile of all 200 endpoints (19.7 ps) would have covered none. On the
estimate of final-1, 270 core_clk endpoints lie within 45 ps (101 within 20 ps), so the margin
brings a few hundred endpoints into the repair and does not reach the bulk of the design. The
margin does not cover the loss inside the stage, which comes from the counter chains' structure.

Hold margin 15 ps, down from the flow's 20 ps. The estimate was optimistic by at most 13.1 ps on
any register endpoint, so 15 ps keeps every one of them positive after extraction with about
2 ps to spare. A scan or register port path can exceed it (26.8 ps on scan_in[9]). Such a path
needs its port buffer, which the ECO stage adds, rather than a larger margin for every path. How many buffers the lower margin saves was not measured.

Not checked
-----------

Hold at SS, setup at FF, shift mode and the flow's own constraints were not compared. The
endpoints are the worst of the extracted layout, so paths that are worse only on the estimate are
missing from the sample.
