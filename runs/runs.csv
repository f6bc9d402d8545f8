run,rtl,stage,cells,core_um,utilization_pct,wns_core_ps,tns_ns,hold_ps,overflow,drc,area_um2,result
synth-1,70d2f59,synthesis,78067,,,,,,,,14832,cells 56% over the plan; gated share 89.7%
place-1,70d2f59,detailed placement,83979,158.4 x 182.0,52.1,-87.2,-12.34,,,,16156,pins moved by the pin placer; 11228 supply pins open; DPO broke a fence
place-2,c9df85c,detailed placement,80568,157.4 x 180.9,52.1,-39.6,-0.27,,,,16064,pins fixed; scan_en buffered; both checks pass; line_clk +260.1 ps
place-3,4dfcdad,detailed placement,79975,157.4 x 180.9,52.1,+18.3,0.00,,,,16026,make ci-flow passes from a clean variant; placement meets setup
cts-1,c9df85c,clock tree and repair,88523,157.4 x 180.9,59.9,-0.7,-0.00,-83.9,,,17043,gate inputs within 8.0 ps; insertion 431 ps and skew 149 ps from far sinks; 12937 hold buffers
grt-1,c9df85c,global route and repair,90601,157.4 x 180.9,60.4,-21.2,-0.09,19.7,0,,17196,no overflow; 269 to 349 nets over each queue row (M6)
synth-2,d3efe2a,synthesis,72714,,,,,,,,14368,line FIFO storage of exactly FIFO_DEPTH words (1584 flops for four ports); gated share 89.4%; from the clean-clone CI run
drt-1,c9df85c,detailed route (stopped),90601,157.4 x 180.9,60.4,,,,0,1903,17196,stopped in the second repair pass; 22420 then 2610 violations after the first two passes; no routed database
cts-2,66b6a46,clock tree and repair,90816,156.0 x 179.0,60.1,+0.3,,-29.7,,,16765,registers held near their stripes; insertion 361 ps and skew 83.6 ps (cts-1 431 and 149); gate inputs within 1.2 ps; 11415 hold buffers; setup -41.2 ps at placement
grt-2,66b6a46,global route and repair,,156.0 x 179.0,61,-125.3,-0.78,,0,,16941,flow of 9ebcfde on the tree of cts-2; repair met setup (+0.4 ps) before the reroute that follows it; 2282 hold buffers; 277 to 330 nets over each queue row
drt-2,66b6a46,detailed route,,156.0 x 179.0,61,,,,0,27,16941,all 64 passes in 2 h 10 min; the 27 markers left are Rect Only on M5 of the trunk nets
final-1,66b6a46,fill and extraction,87040,156.0 x 179.0,61,-170.5,-1.33,-5.1,0,27,16941,trunk report within every limit (316.1 ps insertion and 66.8 ps skew); IR drop 2.47% and 2.70% at the chip's M8 straps; whole sign-off run made on this layout
signoff-1,66b6a46,whole sign-off run on final-1,87040,156.0 x 179.0,61,-170.5,-1.33,-112.9,0,27,16941,SIGNOFF OPEN: 23 checks pass; routing drc slack clocks electrical open and listed in signoff/pending
place-4,3a4de35,detailed placement (discarded),,156.0 x 179.0,,-88.8,,,,,,flow of 609c4e1; the 13-level OR carry chains of the SDU counters stayed up to 75 um north of their stripe; the placement hook now follows a port's register cones to a fixpoint (03bffd7)
synth-3,3a4de35,synthesis,72464,,,,,,,,14365,four port_line_reset registers kept; release run of make signoff from a clean checkout of 053946d
place-5,3a4de35,detailed placement,,156.0 x 179.0,57,+8.5,0.00,,,,15792,hook moved 1728 port cells and 6740 cone cells to within 4 um of their stripe (farthest 88.7 um on port 0)
cts-3,3a4de35,clock tree (stopped),,156.0 x 179.0,,,,,,,,post-CTS hook stopped: a variable shared by its procedures was local because the flow sources hooks inside a procedure (fixed in f2ba720)
cts-4,3a4de35,clock tree (stopped),,156.0 x 179.0,,,,,,,,cts-3 had emptied the chain list before it stopped and no chain was reordered; stopped by hand; the list is now written whole or not at all (b5954c5)
cts-5,3a4de35,clock tree (stopped),,156.0 x 179.0,,,,,,,,chains reordered (11052 of 12407 hops under one leaf buffer against 3881) then EST-0104 on the first timing update; parasitics now estimated after the reorder (2bac5e4)
cts-6,3a4de35,clock tree and repair (discarded),,156.0 x 179.0,57,,,-299.3,,,16051,setup met with its 45 ps margin; 2957 hold buffers; scan inputs 375 ps short of hold because scan_en's case analysis from the func constraints hid scan_clk's arrival; all 40 SRAM clock pins left unconnected since bfe5aa4; both fixed in post_cts.tcl
cts-7,3a4de35,clock tree and repair,,156.0 x 179.0,,,,+10.0,,,,setup met with its 45 ps margin and hold with its 10 ps margin; 3716 hold buffers (11415 in cts-2); shift-mode means line_clk 380.0 ps and reg_clk 383.2 ps against 377.2 ps (6 and 10 delay buffers); 11052 of 12407 hops under one leaf buffer
grt-3,3a4de35,global route and repair,,156.0 x 179.0,59,+44.0,0.00,0 violations,0,,16386,after the reroute that follows repair (grt-2: -125.3 ps); 124 hold buffers; 285 to 321 nets over each queue row
drt-3,3a4de35,detailed route,,156.0 x 179.0,59,,,,0,0,16386,seven passes in 1 h 18 min with no marker (drt-2: 27 after 64 passes)
final-2,3a4de35,fill and extraction,,156.0 x 179.0,59,+40.2,0.00,-7.2,0,0,16386,release run; one slew violation; trunk report: skew 87.2 ps over 80 and shift-mode spread 31.2 ps over 30
eco-9,3a4de35,ECO on final-2,,156.0 x 179.0,59,+40.2,0.00,+5.0,0,0,,eco-3 to eco-8 stopped on faults of the script (runs/eco-2.rst); 7 new or resized cells and 12 nets routed again; slew 0; 14 nets renamed that shared an instance's name
views-1,3a4de35,hand-off views of eco-9,,,,,,,,,,GDS LEF Liberty SS TT FF netlist SPEF and six stand-alone SDC; 7 of 7 load checks pass after the port nets were renamed
signoff-2,3a4de35,whole sign-off run on eco-9,,156.0 x 179.0,59,+40.2,0.00,-4.3 (shift),0,0,,slack open (shift hold on 12 register-port inputs) and crossings failing (chain 14 ends on a synchroniser's first stage); routing drc electrical fail only on stale pending rows; the rest pass
clocks-1,3a4de35,clocks check alone on eco-9,,,,,,,,,,signoff run --only clocks on the final-2 ECO database (2899 s at 4 cores): clock pin slew 106.0 ps at TT (limit 60) on 3 of 12413 pins; u_port2.builder_enable and two other registers hung on branch nets of the tree 60 to 94 um from their driver; port skew passes in both modes
views-compare-1,3a4de35,views-compare on views-1,,,,,,,,,,Liberty models of final-2 against signoff-2 on seven ports: inputs 22 to 45 ps better through the model at SS and 12 to 28 ps at FF (setup and hold); outputs up to 27 ps worse on setup at SS
verify-4,3a4de35,bench coverage and mutants on 2e9ec61,,,,,,,,,,29 of 30 and 17 of 20 mutants caught; survivors 13 92 103 109 applied by hand show no port difference (runs/verify-4.rst)
synth-4,3a4de35,synthesis,72464,,,,,,,,14365,release run final-3: make signoff from a clean clone of 2e9ec61; same netlist as synth-3
place-6,3a4de35,detailed placement,,156.0 x 179.0,57,+8.5,0.00,,,,15792,same placement as place-5
cts-8,3a4de35,clock tree and repair,,156.0 x 179.0,,+45.5,,+10.0,,,,SRAM clock buffers BUFx12f halfway to their feed; 11052 of 12407 hops under one leaf; 3998 hold buffers (cts-7: 3716); the flow's constraints now also time the data ports against scan_clk
grt-4,3a4de35,global route and repair,,156.0 x 179.0,,+41.1,0.00,151 hold buffers,0,,,11 registers taken off branch nets onto leaf buffers of their own before routing; repair met +45.3 ps and the reroute gave +41.1 ps; 288 to 327 nets over each queue row
drt-4,3a4de35,detailed route,,156.0 x 179.0,59,,,,0,0,16414,eight passes in 1 h 02 min with no marker
final-3,3a4de35,fill and extraction,,156.0 x 179.0,59,+35.3,0.00,-5.5,0,0,16414,release run of 184e851; hold miss at scan_in[13] and one slew miss before the ECO stage
eco-10,3a4de35,ECO on final-3,,156.0 x 179.0,59,+35.3,0.00,+5.1,0,0,,9 new or resized cells and 17 nets routed again with no marker; slew 0; shift-mode delay buffers resized; 32 nets renamed; trunk report skew 61.1 ps
views-2,3a4de35,hand-off views of eco-10,,,,,,,,,,views step of make signoff: GDS LEF Liberty SS TT FF netlist SPEF and six stand-alone SDC; 7 of 7 load checks pass
views-compare-2,3a4de35,views-compare on views-2,,,,,,,,,,Liberty models of final-3 against signoff-3 on seven ports: inputs 22 to 45 ps better through the model at SS and 12 to 28 ps at FF; outputs up to 26 ps worse on setup at SS (runs/views-2.rst)
signoff-3,3a4de35,whole sign-off run on eco-10,,156.0 x 179.0,59,+35.3,0.00,+5.9,0,0,,signoff run --record -j 6 beside the views step of make signoff (2932 s): SIGNOFF PASS with 28 checks passed; clock pin slew 28.1 ps at TT; mutants 29 of 30 and 17 of 20
signoff-4,3a4de35,sign-off step of make signoff on eco-10,,156.0 x 179.0,59,+35.3,0.00,+5.9,0,0,,SIGNOFF PASS with 29 checks passed (the record check against signoff-3 among them); make signoff of final-3 exited 0 after 19280 s
signoff-5,3a4de35,release run of signoff on eco-10,,156.0 x 179.0,59,+35.3,0.00,+5.9,0,0,,signoff run --release -j 7 after make signoff (2563 s): SIGNOFF PASS with 29 checks passed under the release bars
power-1,3a4de35,power by group on eco-10,,,,,,,,,,signoff-4 power table at TT with the workload activity: logic 30.9 mW of 160.6 (clock network 11.8 and register clock pins 13.3); 1059 BUFx8 leaf buffers 8.4 mW; header store and line FIFO storage 4.7 mW; block 65.3 mW at the specification macro figures
verify-5,c14d47e,unit and four-state benches; synthesis; bench coverage and mutants on 85ef3e5,,,,,,,,,,flow synthesis stops on 20 header store and line FIFO arrays left as multi-clock memories; with slang --no-implicit-memories 60578 cells and 128+48 local ICGs; unit and four-state pass; coverage 99.3% and 98.4%; mutants 30 of 30 and 18 of 20 with survivors 92 104 (runs/verify-5.rst)
ci-4,30ab5d8,CI from a clean clone through global placement,78776,156.0 x 179.0,53.3,,,,,,,bash .ci/run: 6 passed and 0 failed in 22 min 4 s (parts ended after 1324 s; placement 1152 s with global_placement 397 s over 986 iterations; early 172 s) beside two 2-thread clock tree trials and a bench run (runs/ci-4.rst)
ci-5,30ab5d8,CI from a clean clone through global placement without its routability passes,78564,156.0 x 179.0,53.2,,,,,,,bash .ci/run with GPL_ROUTABILITY_DRIVEN=0 from mk/ci.mk: 6 passed and 0 failed in 18 min 32 s (parts ended after 1112 s; placement 953 s with global_placement 252 s over 375 iterations; early 159 s); load average 2.7 to 9.9 with no release run alongside (runs/ci-4.rst)
ci-6,b15109c,CI from a clean clone of ee7b37b through global placement,,156.0 x 179.0,,,,,,,,bash .ci/run with the local gate RTL: function unit and four_state passed (mutants: survivors 92 and 104); checks and early failed on the crossing constraints that still named the line FIFO storage by its old name; fixed in fa931b7 and both passed again on that clone
trees-1,b15109c,trial trees on final-4's placement,,156.0 x 179.0,,,,,,,,tree stage alone with two threads and no repair; trunk report on estimated parasitics: gates held off the tree 420.2 ps and 140.1 ps; gates on the tree with four ungated stages and BUFx8 leaves 386.5 ps and 82.3 ps with 22.6 mW of logic power estimated at TT (runs/closure-3.rst)
synth-5,b15109c,synthesis,61425,,,,,,,,13339,release run final-4: make signoff in a clean clone of fa931b7; 184 clock gates (176 local); 72464 cells in release 1.1
place-7,b15109c,detailed placement,,156.0 x 179.0,53,,,,,,14869,final-4; release 1.1: 57% and 15792 um2
cts-9,b15109c,clock tree and repair,,156.0 x 179.0,54,+45.1,,+10.0,,,15054,tree of a821c47 (third start of make signoff in the clone): local gates on their regions' trees and four ungated stages; 2 gates joined again after the tree; 3701 hold buffers; trunk report on estimated parasitics 386.5 ps and 82.3 ps; logic power estimated at 23.5 mW at TT
grt-5,b15109c,global route and repair,,156.0 x 179.0,55,+45.2,0.00,190 hold buffers,0,,15408,10 registers taken off branch nets; trunk report on estimated parasitics 386.5 ps and 72.2 ps with the shift-mode domain means 31.6 ps apart
drt-5,b15109c,detailed route,,156.0 x 179.0,55,,,,0,0,,final-4: six passes in 52 min (router 41 min 41 s) with no marker (23234 3810 2623 128 9 0 violations by pass)
trunk-4,b15109c,trunk report on final-4 filled and extracted,,156.0 x 179.0,,,,,,,,342.5 ps insertion and 61.7 ps skew; gate input spread 5.3 ps; shift-mode means 22.3 ps apart (runs/closure-3.rst)
eco-11,b15109c,ECO on final-4,,156.0 x 179.0,55,+30.7,0.00,+4.2,0,0,,hold -5.1 to +5.0 ps with 42 new or resized cells and 84 nets; DRT-1231 at a header store scan enable pin so the whole layout was routed again with no marker; trunk report 341.0 ps 59.7 ps spread 5.2 ps shift-mode 6.3 ps; scan shift 16 of 16 chains
signoff-6,b15109c,whole sign-off run on eco-11,,156.0 x 179.0,,,,,,,,signoff run --record -j 6: SIGNOFF FAIL; clock pin slew 103.48 ps at TT with 677 of 12413 pins over 60 ps; goals failed on the logic power row left in signoff/pending (removed in 2a5d328); logic power about 23.5 mW
gate-eco-1,b15109c,gate ECO on eco-11,,156.0 x 179.0,,,,+5.0,0,0,,plan at TT: worst 103.5 ps; 13 gates kept 153 sized up 10 split; 13 hold buffers; 186 new or resized cells and 420 nets; DRT-1231 at the same pin so the whole layout was routed again (3852 2585 151 11 0 violations)
signoff-7,b15109c,sign-off step of make signoff on gate-eco-1,61401,156.0 x 179.0,,+32.4,,-7.8,,,10073,SIGNOFF FAIL with 26 passed; clock pin slew 82.2 ps at TT with 154 pins over 60 ps; hold -7.8 ps at FF in func and shift on a line FIFO scan hop (10 endpoints); one slew pin 0.3241 ns at SS; logic power 23.732 mW (goal met) of 153.452 mW
signoff-8,b15109c,whole sign-off run on gate-eco-1,61401,156.0 x 179.0,,+32.4,,-7.8,,,10073,signoff run --record -j 6: the build clone's run record held the same figures as signoff-7 with 522513 um of wire; log lost with the machine before its verdict was read; record not taken into runs/signoff.csv
final-5-place,2f25c5b,synthesis and placement,,156.0 x 179.0,53,,,,,,14869,release run final-5 in a clean clone of 2f25c5b with NUM_CORES 12: synthesis 13339 um2 and placement 14869 um2 at 53% (the same figures as final-4); its tree stage stopped in the hook on an unset variable (fixed in be73729); started again at 16:59 it sized 165 local gates and split 6 then sized 3 more to 60.0 ps at SS on the estimate (109.7 ps before) and was stopped before repair
final-6-place,b15109c,synthesis and placement,61425,156.0 x 179.0,53,,,,,,14869,release run final-6 in a clean clone of 1c09ce8 with NUM_CORES 12 on an idle machine: synthesis 13339 um2 and placement 14869 um2 at 53% (the same figures as final-4 and final-5)
final-6-cts,b15109c,tree stage,,156.0 x 179.0,54,+45.1,,+10.0,,,15054,local gates to 40 ps at SS on the estimate in three rounds: worst 110.1 to 51.8 ps; 176 gates became 287 (111 split); 3902 hold buffers; local_gate_slew.tcl at TT on the estimate: worst 46.6 ps and no pin over 60 ps
final-6-grt,b15109c,global route,,156.0 x 179.0,56,+45.1,,+10.0,0,,15570,no overflow; 191 hold buffers
drt-6,b15109c,detailed route,,156.0 x 179.0,56,,,,0,0,,final-6: no marker after seven passes in 974 s (23595 4034 2702 83 17 14 14 0 violations by pass)
eco-12,b15109c,ECO on final-6,,156.0 x 179.0,,+30.3,0.00,+5.0,0,98,,hold -11.4 to +5.0 ps with 46 hold buffers (49 new or resized cells and 97 nets); DRT-1231 at an untouched pass-through scan enable pin so the whole layout was routed again and stalled at 98 markers from the sixth to the 30th pass; the layout was written with them
gate-eco-2,b15109c,gate ECO on eco-12,,156.0 x 179.0,,+31.1,,+5.4,0,0,,plan at TT: worst 50.6 ps; 286 gates kept and 1 split (9 of 15 registers to a copy); 3 new or resized cells and 8 nets; the router started from eco-12's layout and ended with no marker (63 43 40 2 0 by pass)
trunk-5,b15109c,trunk report on gate-eco-2,,156.0 x 179.0,,,,,,,,340.0 ps insertion and 59.7 ps skew; gate input spread 5.9 ps; line_clk 152.5 and 13.2 ps; shift-mode means 3.9 ps apart and 59.7 ps skew (runs/trunk_report.txt)
signoff-9,b15109c,sign-off step of make signoff on gate-eco-2 at 1c09ce8,61401,156.0 x 179.0,,+31.1,,+5.3,,,10200,SIGNOFF FAIL with 25 passed: only three pending rows with nothing failing under them and the record of release 1.1; clock pin slew 47.8 ps; logic power 24.46 mW; make signoff 131 min 28 s
signoff-10,b15109c,signoff run --record on gate-eco-2 at ce6aec4,61401,156.0 x 179.0,,+31.1,,+5.3,,,10200,SIGNOFF PASS with 28 passed in 13 min 10 s at -j 12; logic power 24.460 mW of 154.180 mW; clock pin slew 47.8 ps at TT; SS slew 0.3092 ns; drop 2.47% and 2.70%
power-2,b15109c,power by group of signoff-9,,,,,,,,,,logic 24.460 mW: clock network 9.973 (local gates 0.549 and leaf buffers 6.364); register clock pins 9.005; combinational 1.562; hold buffers 1.121; other buffers 2.145 (runs/power-2.rst)
signoff-11,b15109c,sign-off step of make signoff on gate-eco-2 at 0e9a2bb,61401,156.0 x 179.0,,+31.1,,+5.3,,,10200,SIGNOFF PASS with 29 passed (record among them); no flow stage ran again; make signoff exited 0 after 20 min 31 s
signoff-12,b15109c,signoff run --release on gate-eco-2 at 0e9a2bb,61401,156.0 x 179.0,,+31.1,,+5.3,,,10200,SIGNOFF PASS with 29 passed under the release bars in 20 min 41 s at -j 6 beside signoff-11
ci-7,b15109c,CI from a clean clone of 30cda86 through global placement,,156.0 x 179.0,,,,,,,,bash .ci/run under env -i with only PATH and an empty HOME on an idle machine of 15 cores: 6 passed and 0 failed in 509 s (function 151 s; placement 421 s; checks 48 s; early 88 s) (runs/ci-7.rst)
eco-13,b15109c,ECO on final-6 at 30cda86 (copy of the build),,156.0 x 179.0,,+30.3,,+5.0,0,98,,router run again on its own result: 98 markers kept through the first pass of the second run; stopped
eco-14,b15109c,ECO on final-6 at b898000 (copy of the build),,156.0 x 179.0,,+30.3,,+5.0,0,98,,55 marker nets lost their wires and were routed again on incremental guides: 267 100 then 98 to the 30th pass; stopped before the third run
eco-15,b15109c,ECO on final-6 at 67d3304 (copy of the build),,156.0 x 179.0,,+30.3,,+5.0,0,98,,retry after DRT-1231 on guides of a whole global route: 247 116 110 then 98; stopped during the rip-up
eco-16,b15109c,ECO and gate ECO on final-6 at 2911ef6 (copy of the build),,156.0 x 179.0,,+31.1,,+5.4,0,0,,ECO stage as final-6 with its 98 markers counted in eco_route_markers.txt; gate ECO plan as gate-eco-2 and its router ended with none (63 43 40 2 0); views and sign-off not run
verify-6,873fde7,added tests on release 1.2 RTL and the mended RTL; function checks on 63a9bfa,,,,,,,,,,each of the six added tests fails on release 1.2 RTL and passes on the mended RTL; bench 18 of 18; coverage 99.3% and 98.4%; mutants 30 of 30 and 18 of 20 with survivors 92 105 (runs/verify-6.rst)
place-9,b15109c,synthesis and placement at 81f4735 with NUM_CORES 4 and make placed-timing,,156.0 x 179.0,,-33.6,-0.37,,,,,the RTL of release 1.2 on the new machine before the mended RTL: placement in about 20 minutes; core_clk -33.6 ps on ideal clocks at a builder frame_units register
final-7-place,873fde7,synthesis and placement,61341,156.0 x 179.0,53,-66.4,-1.31,,,,14786,release run final-7 in a clean clone of 873fde7 with NUM_CORES 12: synthesis 13275 um2; make placed-timing on ideal clocks -66.4 ps from the core reset synchronizer through eight BUFx2 placement buffers to counter resets
final-7-cts,873fde7,tree stage,,156.0 x 179.0,,+45.0,,+10.0,,,,local gates to 40 ps at SS on the estimate in three rounds: worst 86.4 to 40.4 ps; 176 gates became 286 (110 split); 4400 hold buffers
final-7-grt,873fde7,global route,,156.0 x 179.0,56,+45.0,,+10.0,0,,15512,no overflow; 247 hold buffers
drt-7,873fde7,detailed route,,156.0 x 179.0,56,,,,0,0,,final-7: no marker after seven passes in 19 min 35 s (24244 3602 2462 127 8 1 0 violations by pass)
eco-17,873fde7,ECO on final-7,,156.0 x 179.0,,+30.0,0.00,+5.0,0,0,,hold -0.2 to +5.0 ps; 6 new or resized cells and 11 nets; no DRT-1231; router 102 6 2 0; eco_route_markers.txt 0
gate-eco-3,873fde7,gate ECO on eco-17,,156.0 x 179.0,,+30.0,,+5.0,0,0,,plan at TT: worst 44.5 ps against 50 ps; no gate changed and no marker left so eco-17's layout was written unchanged
trunk-6,873fde7,trunk report on gate-eco-3,,156.0 x 179.0,,,,,,,,336.2 ps insertion and 52.0 ps skew; gate input spread 3.0 ps; 87.2% behind regional gates; line_clk 154.2 and 18.8 ps; shift-mode means 2.7 ps apart and 52.0 ps skew (runs/trunk_report.txt)
signoff-13,873fde7,sign-off step of make signoff on gate-eco-3 at 873fde7,61317,156.0 x 179.0,,+30.0,,+5.0,,,10137,SIGNOFF FAIL with 25 passed: bench coverage mutants and gatesim on the reset_access test of 873fde7 (cfg_ack during a core reset); every layout timing power and clock check passed; clock pin slew 44.5 ps; logic power 24.154 mW; make signoff 129 min 26 s
power-3,873fde7,power by group of signoff-13,,,,,,,,,,logic 24.154 mW: clock network 9.623 (local gates 0.531 and leaf buffers 6.135); register clock pins 8.826; combinational 1.608; hold buffers 1.317; other buffers 2.126 (runs/power-3.rst)
signoff-14,873fde7,signoff run --record on gate-eco-3 at 5074fca,61317,156.0 x 179.0,,+30.0,,+5.0,,,10137,SIGNOFF PASS with 28 passed in 15 min 4 s; logic power 24.154 mW of 152.52 mW; clock pin slew 44.5 ps at TT; SS slew 0.317 ns; drop 2.47% and 2.70%; coverage 99.3% and 98.4%; mutants 30 of 30 and 18 of 20
signoff-15,873fde7,sign-off step of make signoff on gate-eco-3 at 71927a1,61317,156.0 x 179.0,,+30.0,,+5.0,,,10137,SIGNOFF PASS with 29 passed (record among them); no flow stage ran again; trunk report scan shift unit route marker make status and four-state checks passed; make signoff exited 0 after 21 min 15 s
signoff-16,873fde7,signoff run --release on gate-eco-3 at 71927a1,61317,156.0 x 179.0,,+30.0,,+5.0,,,10137,SIGNOFF PASS with 29 passed under the release bars in 23 min 49 s at -j 6 beside signoff-15
ci-8,873fde7,CI from a clean clone of 71927a1 through global placement,,156.0 x 179.0,,,,,,,,bash .ci/run under env -i with only PATH and an empty HOME on an idle machine of 15 cores: 6 passed and 0 failed in 527 s (function 176 s; placement 441 s; checks 44 s; early 86 s) (runs/ci-8.rst)
verify-7,296794c,line_reset_decided on the RTL of release v1.3 and 041e31a and on the mended RTL; function checks,,,,,,,,,,release v1.3 RTL fails 14 errors a seed (SDUs 1 and 2 lost); 041e31a fails 4 (steps in flight); mended RTL passes seeds 1 to 30; coverage 99.36% and 98.48%; mutants 29 of 30 and 18 of 20 with the test of b86c832 (survivors 27 92 106) (runs/verify-7.rst)
place-8,296794c,make placed-timing on 3_place of final-8,66783,156.0 x 179.0,56,-166.6,-7.96,,,,15527,worst 40 paths from the core reset synchronizer through eight BUFx2 placement buffers; the start at e783da1 read -141.0 ps (codeword counter carry chain and rewind paths)
final-8,296794c,make gate-eco views from a clean clone of cb4fcc8 stopped in the gate ECO,66783,156.0 x 179.0,58,+5.5,,-14.2,none,0,16260,tree 184 local gates to 261 and 4139 hold buffers; global route without overflow after 30 extra iterations and one trunk net's rule taken off; 0 markers after 8 passes in 48 min; ECO stage hold +5.2 ps then DRT-1231 and a full reroute that left 87 markers; gate ECO plan 47.6 ps at TT with no gate change; stopped while the gate ECO routed the markers again (runs/closure-7.rst)
ci-9,a6b85eb,CI from a clean clone of bba0eaf through global placement,,156.0 x 179.0,,,,,,,,bash .ci/run under env -i with only PATH and an empty HOME on a machine of 15 cores with nothing else running: 6 passed and 0 failed in 1010 s (function 316 s; unit 22 s; four-state 1 s; placement 857 s; checks 108 s); the first attempt at 4ba0749 failed the four-state check (Icarus could not compile the builder)
gate-eco-4,296794c,gate ECO on final-8's ECO stage (make gate-eco NUM_CORES 3 in a clone of eff3dae on final-8's build folder),,156.0 x 179.0,,+7.5,,+5.3,0,0,,plan at TT 47.6 ps with no gate change; 2 hold buffers; router from the ECO stage's 87 markers to 1 after its first pass and 0 after its second; 90 min at three threads
signoff-17,296794c,signoff run --only power and timing on final-8's ECO stage at eff3dae,,156.0 x 179.0,,+7.5,,+4.7,,,,SIGNOFF PARTIAL with 9 passed at -j 3 in 59 min; 154.43 mW in all and 129.69 mW in the macros
signoff-18,296794c,signoff run on gate-eco-4 at eff3dae (RTL of a6b85eb),66759,156.0 x 179.0,,+7.5,,+5.3,,,10886,SIGNOFF FAIL with 28 passed and only record failed (runs/signoff.csv of release v1.3); equivalence passed against the RTL of a6b85eb; logic power 24.733 mW; clock pin slew 47.6 ps at TT; SS slew 0.309 ns; drop 2.46% and 2.69%; mutants 29 of 30 and 18 of 20; 85 min at -j 3
trunk-7,296794c,trunk report on gate-eco-4,,156.0 x 179.0,,,,,,,,346.0 ps insertion and 63.7 ps skew; gate input spread 5.7 ps; 87.5% behind regional gates; line_clk 150.1 and 17.9 ps; shift-mode means 4.1 ps apart and 63.7 ps skew; 261 local gates with 5304 registers
final-9-place,a6b85eb,synthesis and placement of release v1.4 (make gate-eco views in a clean clone of 442f914 with NUM_CORES 12),67328,156.0 x 179.0,56,,,,,,15549,synthesis 13992 um2 with 12519 registers and 192 local gates; hook moved 1614 port cells and 6952 cone cells (farthest 89.3 um on port 0); 26 min
final-9-cts,a6b85eb,tree stage,,156.0 x 179.0,,+45.2,,+10.0,,,,local gates to 40 ps at SS on the estimate in three rounds: worst 82.4 to 40.1 ps; 184 gates to 258 (74 split); 3958 hold buffers; 27 min
final-9-grt,a6b85eb,global route,,156.0 x 179.0,58,+45.0,,+10.0,0,,16248,no overflow after 6 extra iterations with every trunk net on its rule; 272 hold buffers; 37 min
drt-8,a6b85eb,detailed route,,156.0 x 179.0,58,,,,0,0,,final-9: no marker after eight passes in 51 min (28449 4847 3441 175 12 2 2 0 violations by pass)
eco-18,a6b85eb,ECO on final-9,,156.0 x 179.0,,+27.0,0.00,+6.8,0,0,,hold -8.0 to +6.8 ps with 5 hold buffers; 6 repair buffers; 3 reg_clk shift delay buffers resized; 14 new or resized cells and 26 nets; no DRT-1231; router 192 7 2 0; eco_route_markers.txt 0
gate-eco-5,a6b85eb,gate ECO on eco-18,,156.0 x 179.0,,+27.0,,+6.6,0,0,,plan at TT: worst 50.2 ps against 50 ps; one gate split; 4 nets routed again; router 42 16 0; the released layout of release v1.4
trunk-8,a6b85eb,trunk report on gate-eco-5,,156.0 x 179.0,,,,,,,,339.3 ps insertion and 60.3 ps skew; gate input spread 5.5 ps; 87.5% behind regional gates; 259 local gates with 5304 registers; line_clk 150.4 and 18.0 ps; shift-mode means 3.7 ps apart and 60.3 ps skew (runs/trunk_report.txt)
signoff-19,a6b85eb,signoff run --record -j 10 on gate-eco-5 at 442f914,67304,156.0 x 179.0,,+27.0,,+6.8,,,10875,SIGNOFF PASS with 28 passed in 35 min 22 s beside the views; logic power 24.766 mW of 154.46 mW; clock pin slew 48.3 ps at TT; SS slew 0.304 ns; drop 2.47% and 2.69%; coverage 99.36% and 98.48%; mutants 29 of 30 and 18 of 20; wrote runs/signoff.csv
power-4,a6b85eb,make power-report on signoff-19 and gate-eco-5,,156.0 x 179.0,,,,,,,,logic 24.766 mW: clock network 9.899; registers 9.774; combinational 1.649; hold buffers 1.210 (4235 cells); other buffers 2.234 (runs/power-4.rst)
signoff-20,a6b85eb,sign-off step of make signoff on gate-eco-5 at 0ecec57,67304,156.0 x 179.0,,+27.0,,+6.8,,,10875,SIGNOFF PASS with 29 passed (record among them); no flow stage ran again; views trunk report scan shift unit route marker make status and four-state checks passed; make signoff exited 0 after 48 min 54 s
signoff-21,a6b85eb,signoff run --release -j 6 on gate-eco-5 at 0ecec57 beside signoff-20,67304,156.0 x 179.0,,+27.0,,+6.8,,,10875,SIGNOFF PASS with 29 passed under the release bars in 49 min
