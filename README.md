# Reghin-TCF

Reghin-TCF is the downstream transmission convergence framer of a 50G-PON OLT. One block frames
four ports. Each port takes XGEM SDUs from the queue manager on a 64-bit valid/ready stream,
queues the payload in four profile queues (128x64 two-port SRAMs), and fills the payloads of
LDPC(17280,14592) codewords for its encoder. The codewords follow a profile map of two 64x28 SRAM
banks that swap on the 125 us frame strobe. Headers, fragment tails and idle fill are packed at
4-byte offsets into a 64-bit stream that crosses to line_clk through an asynchronous FIFO. The
block is one flat level, `reghin_tcf`, in ASAP7 at 1.125 GHz, with 24 SRAM macros and a core_clk
trunk that feeds eight regional clock gates.

<img src="runs/block.png" alt="layout of final-9" width="480">

The released layout of run final-9, the gate ECO's database (release v1.4, RTL of a6b85eb), drawn
by `scripts/block_image.py`: cells coloured by port and unit, the queue SRAM rows on the left, the
pass-through column with the core_clk trunk and its eight regional gates in the middle, the map
SRAMs and the line side on the right.

**Release v1.4 is signed off.** It is the layout of run final-9, built by `make gate-eco views` in
a clean clone of commit 442f914 with build/ empty and NUM_CORES 12 (runs/closure-8.rst). Its RTL
mends the SDUs that a line reset lost beyond the specified bound (design review DR-43,
runs/verify-7.rst). The later commits were pulled into that clone after its flow had ended, and
none changes a file that a flow stage reads: they hold the run records, the documents and
runs/signoff.csv. `make signoff` was then run in the same clone at 0ecec57. Every flow stage and
view found its inputs unchanged, so the layout is that of the first run, and the views' load
checks, the trunk report, the scan shift, unit, route marker, make status and four-state checks
and the sign-off run were made again.

- signoff-19 (`signoff run signoff/reghin_tcf.toml --record`, at 442f914 with the flow's results
  of final-9): `SIGNOFF PASS reghin_tcf`, 28 checks passed, in 35 min 22 s at -j 10. It wrote
  runs/signoff.csv, committed as 0ecec57.
- signoff-20, the sign-off step of `make signoff` at 0ecec57: `SIGNOFF PASS reghin_tcf`, 29
  checks passed, its record check among them. make signoff exited 0 after 48 min 54 s, since no
  flow stage ran again.
- signoff-21 (`signoff run signoff/reghin_tcf.toml --release`, at 0ecec57, beside signoff-20):
  `SIGNOFF PASS reghin_tcf`, 29 checks passed under the release bars.

Release v1.3 (final-7, 71927a1) stays in the releases table below. Its layout was signed off in
signoff-14 to signoff-16 (runs/closure-6.rst), and its routing figures stand in the final-7 column
of the specification's Results of routing.

Every figure below comes from final-9 and its sign-off run signoff-19, unless the row names
another run. The run table is runs/runs.csv, each run has a short record under runs/,
runs/closure-8.rst follows final-9 stage by stage, runs/verify-7.rst gives the line reset test on
the RTL of release v1.3 and on the mended RTL, runs/power-4.rst splits the power by group, and
runs/signoff.csv holds the figures of the sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS, worst of all clocks, 5% OCV, 27 ps core_clk uncertainty | 0 ps | +27.0 ps, from port 3's builder to a queue allocation pointer (release v1.3: +30.0 ps) | signoff-19 |
| hold slack, func, SS to FF | 0 ps | +6.8 ps at FF, at a queue SRAM's write data input (release v1.3: +5.0 ps) | signoff-19 |
| hold slack, shift | 0 ps | +6.8 ps at FF, the same path (release v1.3: +5.0 ps) | signoff-19 |
| output setup slack at SS | 0 ps | +98.0 ps, ing3_ready from the core reset synchronizer (release v1.3: +129.6 ps) | signoff-19 |
| crossings | pass | pass | signoff-19 |
| clock pin slew at TT, clock checks | at most 60 ps | 48.3 ps, 0 of 12,525 pins over; port skew and trees pass (release v1.3: 44.5 ps) | signoff-19 |
| pin slew and capacitance at SS, TT and FF | 0.32 ns and 23.04 fF | 0.304 ns and 11.94 fF worst at SS | signoff-19 |
| structure, LVS, equivalence, bench, coverage, parasitics, gate simulation | pass | pass | signoff-19 |
| DRC, IR drop, routing, power, mutants | as the specification | pass; drop 2.47% on VDD and 2.69% on VSS, 154.46 mW | signoff-19 |
| logic power on the workload run at TT, without the SRAM macros | at most 25.0 mW | 24.77 mW (release v1.3: 24.15 mW); 154.46 mW in all, 129.69 mW of it in the SRAM macros | signoff-19, runs/power-4.rst |
| block power for the chip's budget, SRAMs at the specification's figures | none | 59.17 mW (release v1.3: 58.55 mW) | runs/power-4.rst |
| global route overflow | none | none, with every trunk net on its non-default rule | final-9 |
| detailed route markers | none | none at detailed route, after the ECO stage and after the gate ECO | final-9, signoff-19 routing and drc |
| core_clk insertion delay | at most 350 ps | 339.3 ps worst (release v1.3: 336.2 ps) | trunk report, trunk-8 |
| core_clk skew across regions and the pass-through | at most 80 ps | 60.3 ps | trunk report, trunk-8 |
| regional gate clock inputs | within 25 ps | 5.5 ps | trunk report, trunk-8 |
| line_clk insertion and skew | 350 ps and 80 ps | 150.4 ps and 18.0 ps | trunk report, trunk-8 |
| core_clk flops behind regional gates | at least 65% | 87.5%; 5,304 registers also behind 259 local gates | trunk report, trunk-8 |
| shift-mode tree means, spread and skew | 30 ps and 100 ps | 3.7 ps and 60.3 ps | trunk report, trunk-8 |
| hold buffers | well under final-1's 13,697 | 4,235 (release v1.3: 4,650) | runs/power-4.rst |
| outline | die at most 29,400 um2 | 29,356.5 um2, core 155.952 x 179.010 um | flow/floorplan.mk |
| core aspect, height over width | 1.0 to 1.3 | 1.148 (die 1.146) | final-9, scripts/slvt_share.tcl |
| utilization | 52% at the start | 56% placed, 58% at global route | final-9 |
| codeword_line_cycles and ingress_burst_cycles | at most 228 and 64 | 228 and 64 | signoff-19 |
| RTL coverage, lines and branches | 90% | 99.36% and 98.48% (776 of 781 lines, 325 of 330 branches) | signoff-19 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (survivors 27, 92 and 106) | signoff-19 |
| SLVT share of cells | at most 35% | 8.2%, 6,163 of 75,332 cells, fill, decap and tap cells not counted (8.4% of cell area; release v1.3: 8.7%) | final-9, scripts/slvt_share.tcl |
| logic cells | about 50,000 planned, 100,000 locked ceiling | 67,328 at the flow's synthesis, 67,304 at sign-off's (release v1.3: 61,341 and 61,317) | final-9, signoff-19 |
| cell area | none | 10,875 um2 (release v1.3: 10,137 um2) | signoff-19 |
| scan chains shifted | 16 | 16 of 16 on the released netlist, in Icarus Verilog | tests/scan, make signoff of final-9 |
| hand-off views | load in a fresh timer | 7 of 7 load checks pass | make gate-eco views of final-9 |
| CI time | about 20 minutes | 16 min 50 s from a clean clone of bba0eaf (release v1.4's RTL) on a machine of 15 cores, 6 parts passed (ci-8 at 71927a1: 8 min 47 s) | ci-9 |

Clock figures rest on the SRAMs' typical-only timing views, so they are estimates. The trunk
report is the project's own script (scripts/trunk_report.tcl), run with `make trunk-report`, and
its output for the released layout is runs/trunk_report.txt. A trunk report that misses a limit
fails `make trunk-report` and `make signoff` (tests/make_status).

## Releases

A tag stays in the repository where it was made and does not travel with a clone or a push of the
branch, so a release is identified by this table and not by its tag.

| release | commit whose files every stage read | run | verdict | power on the workload run at TT |
|---|---|---|---|---|
| v1.0 | 310e6ec names it, but no one commit was read by every stage, since final-2 was started again in the same build after each fix of the tree and ECO stages | final-2, ECO stage eco-9 | not signed off; signoff-2 left slack (shift hold -4.3 ps) and crossings failing and was cut short before its verdict | not recorded; the power check passed |
| v1.1 | 7b36b47 (named as released at 9ac7a42) | final-3, ECO stage eco-10 | SIGNOFF PASS in signoff-3, signoff-4 and signoff-5 (`--release`) | 160.6 mW, 129.7 mW of it in the SRAM macros and 30.9 mW in the logic |
| v1.2 | 0e9a2bb (the flow ran at 1c09ce8, whose flow inputs are the same) | final-6, ECO stage eco-12, gate ECO gate-eco-2 | SIGNOFF PASS in signoff-10, signoff-11 and signoff-12 (`--release`) | 154.18 mW, 129.72 mW of it in the SRAM macros and 24.46 mW in the logic |
| v1.3 | 71927a1 (the flow ran at 873fde7, whose flow inputs are the same) | final-7, ECO stage eco-17, gate ECO gate-eco-3 | SIGNOFF PASS in signoff-14, signoff-15 and signoff-16 (`--release`) | 152.52 mW, 128.36 mW of it in the SRAM macros and 24.15 mW in the logic |
| v1.4 | 442f914 (make signoff at 0ecec57, whose flow inputs are the same) | final-9, ECO stage eco-18, gate ECO gate-eco-5 | SIGNOFF PASS in signoff-19, signoff-20 and signoff-21 (`--release`) | 154.46 mW, 129.69 mW of it in the SRAM macros and 24.77 mW in the logic |

Release v1.2's first run, final-4 (a821c47 to 3986ba2), was not signed off: its local clock gates
missed the clock pin slew limit (103.5 ps at TT after the ECO stage, 82.2 ps after a gate ECO on
the routed layout), and the gate ECO's second routing cost hold at FF (-7.8 ps) and one slew pin at
SS (runs/closure-3.rst). final-5 sized the gates in the tree stage to 60 ps at SS on the
placement's estimate and was stopped there, since that target stood for about 57 ps once routed
(runs/closure-4.rst). final-6 sized and split them to 40 ps at SS in the tree stage (runs/closure-5.rst).

To build release v1.4 again, check out 0ecec57 in a clean clone with build/ empty and run
`make signoff`; that run was not made from an empty build at that commit, since final-9's flow ran
at 442f914, whose flow inputs are the same. Release v1.3 (71927a1), v1.2 (0e9a2bb) and v1.1 (7b36b47, or 9ac7a42, which adds only documents and run
records to it) are built the same way. Their lock checks compare the project with the locked files
of today, whose testbench has since gained the include of tb/tcf_tb_cases.svh (and whose limits
have gained the logic power goal since v1.1), so those checks cannot pass on those commits. No
rebuild of v1.1 or v1.2 was run beyond what is described above.

Release v1.4 mends the loss of decided SDUs at a line reset: the builder undoes every step whose
header has not entered the alignment window, and each header store releases an entry to the
ingress only when its frame's last header has entered it (DR-43). On release v1.3's RTL the test
line_reset_decided lost SDUs 1 and 2 of the reported case and failed 14 times a seed
(runs/verify-7.rst). The mend adds 300 registers (12,525 against 12,225), 136 of them behind eight new local gates,
and costs 0.61 mW of logic power on the workload run (24.77 against 24.15 mW, runs/power-4.rst).

Release v1.3 mends five faults of release v1.2's RTL, each shown by a run and each now covered by a
test of test=added that fails on the RTL of release v1.2 (runs/verify-6.rst): ing_ready fell for
two cycles at an SDU into a store that had been full while the ingress region slept (DR-38), a
register read just before a core reset could be acknowledged with data that the reset cleared
(DR-39), ing_ready, enc_valid and cfg_ack were 1 at the first edge of their resets (DR-40), a line
reset with the swap armed could set FLAGS.MAP_LONG (DR-41), and STATUS could show ARMED 1 with
RUNNING 0 for a cycle (DR-42).

Release v1.2 recovers power. The locked limits hold the logic power on the workload run, the
total less the SRAM macros, to at most 25.0 mW. The power report of release v1.1
(runs/power-1.rst) put 25.1 of its 30.9 mW in register clock pins and the clock tree, and 4.7 mW
of it in header store entries and line FIFO storage that load in under 2% of cycles. Release v1.2
therefore gives each header store entry and each half of a line FIFO slot a local clock gate (176
in the RTL, design review DR-25 to DR-37), which also removes their hold multiplexers. The tree
stage sizes and splits those gates to 288 for the clock pin slew limit. Against release v1.1, the
register clock pins draw 4.27 mW less, the leaf and branch buffers 2.40 mW less, the
combinational logic 0.18 mW less, and the local gates 0.55 mW more (runs/power-2.rst).

## Status

The RTL was frozen at commit 66b6a46 and changed at 3a4de35, for the counter read copies and
the four port line-reset registers, for release v1.2 at c14d47e and b15109c, for the local clock
gates of the header stores and the line FIFO storage (design review DR-25 to DR-37), and for
release v1.3 at 19559c8, dec5ca2, 0ed28d9, 58f40bb, 03a95dd and cb17ec4, for five faults of
release v1.2 (design review DR-38 to DR-42), and for release v1.4 at 041e31a, e783da1, 296794c
and a6b85eb, for the SDUs that a line reset lost beyond the specified bound (DR-43). The
specification's freeze section lists each change with its reason.

Closed:
- Specification, interface document, integration notes, design review and verification plan
  (doc/). They state the map walk's lead over the line, a worked codeword case that can occur,
  the budget that an SDU of 1 to 4 bytes needs, SDU order by profile, the encoder port at a reset,
  the port ID range, zero-length and restarted SDUs, a map that gives no codeword, the point at
  which CODEWORD_COUNT counts, a queue's room after a line reset, the shortest reset and the
  resets after a scan shift, and the outcome of a register access that meets a core reset.
- The whole RTL at full size, a reference model with 17 generated directed cases, and a
  self-checking testbench of twelve runs. The twelfth, test=added, runs the seven tests of
  tb/tcf_tb_cases.svh. Six of them fail on the RTL of release v1.2 (runs/verify-6.rst), and
  line_reset_decided fails on the RTL of release v1.3 (runs/verify-7.rst). Sign-off's lock,
  design, bench, coverage and mutant checks pass, and run in CI.
- A line reset loses only what the specification allows (Resets): the frames with words in the
  alignment window or the line FIFO, and the rest of at most one SDU a profile. The builder undoes
  every step whose header has not entered the alignment window, and the header stores release an
  entry to the ingress only when its frame's last header has entered it (DR-43). On release
  v1.3's RTL, line_reset_decided lost SDUs 1 and 2 of the reported case and failed 14 times a
  seed. A stress bench outside the repository applied about 114,000 line resets on all four ports
  with no loss beyond the bound (runs/verify-7.rst).
- The line FIFO unit bench at depths 6, 8 and 12, the four-state reset check in Icarus, and the
  scan shift simulation of all 16 chains on the released netlist.
- The flow from synthesis to the released layout, with every class of final-1's and final-2's
  misses fixed at its cause: counter read copies and a placement hook that takes the counters'
  logic with them, repair margins from the measured estimate error, four port reset registers,
  shift-mode balance of the three trees, chains ordered by leaf buffer and never ended on a
  synchroniser's first stage, the trunk rule on M6 and M7 at three times the width, repair targets
  for slew and fanout, port buffers on every scan port, shift-mode budgets on every data port in
  the flow's constraints, SRAM clock buffers placed halfway to their feed, and a leaf buffer for
  every register that the tree builder hung on a branch net.
- The ECO stage on the routed database, which sizes first, legalises only changed cells and
  routes only their nets again, and names nets so that the netlist is well formed.
- Release v1.2 (final-6): the local clock gates of the header stores and line FIFO storage, sized
  and split in the tree stage to 40 ps at SS on the placement's estimate (flow/post_cts.tcl,
  flow/local_gates.tcl), and checked at 50 ps at TT on the routed layout by the gate ECO. The
  logic power goal is met (24.46 mW against 25.0 mW) with every other target within its limit.
- Release v1.3 (final-7): the mended ingress free counts, register block reset, output pins held
  low by their resets, strobe mask after a line reset and arm clear at the fall of RUNNING, laid
  out once with every target within its limit. The ECO stage left no route marker and the gate
  ECO changed no gate, so the released layout is the ECO stage's.
- Release v1.4 (final-9): the line reset mend laid out once with every target within its limit.
  The ECO stage left no route marker and the gate ECO split one local gate, so the released layout
  is the gate ECO's. final-8, the first layout of the mended RTL, was completed beside it: its gate
  ECO cleared the 87 markers that its ECO stage had left, and its sign-off run failed only in the
  record of release v1.3 (runs/closure-7.rst).
- The power reports of releases v1.1 to v1.4 by group (runs/power-1.rst to runs/power-4.rst), and
  the block's power for the chip's budget in the integration notes.
- Every recipe of the Makefile runs in bash with pipefail, so a check that is piped into tee, the
  trunk report among them, fails its recipe and `make signoff` (tests/make_status, which failed on
  the Makefile of release v1.2).
- The hand-off views, built by `make signoff`, and the integration notes.

Open:
- The global route of final-8 took the non-default rule off one trunk net and its routed setup
  was +5.5 ps, while final-9, from a netlist that differs only in Yosys's mapping of the same
  logic, kept every rule and routed at +27.0 ps. The cause of that spread between two runs of
  the same flow was not read.
- signoff/pending holds the block's size (67,328 cells at synthesis of release v1.4, against the
  50,000 of the plan, which the specification corrects).
- The margins of release v1.4 are thin in four places: the logic power goal is met by 0.23 mW
  (24.77 against 25.0 mW), hold at FF by 6.8 ps (at the ECO stage's margin), core_clk insertion by
  10.7 ps (339.3 against 350 ps), and the pin slew limit at SS by 16 ps (0.304 ns against 0.32
  ns). A further change that adds registers would likely miss the power goal.
- A line reset pulse shorter than about one core_clk cycle can reach the core side as a single
  cycle of the port's line reset, which the builder region of a port that is not running misses,
  since its gate opens a cycle after its enable. That port's line FIFO then stays held and the
  port sends nothing when it is lit again. This was seen in a simulation outside the testbench on
  the RTL of release v1.2, whose line reset path release v1.3 keeps; the integration notes ask for
  a line reset of at least one core_clk cycle with both clocks running. No test of the testbench
  covers it, and the RTL is not changed for it.
- The path from a reset pin through its synchronizer's set arc to ing_ready, enc_valid or cfg_ack
  is not timed, so that these pins are 0 at the first edge of a reset is shown only in zero-delay
  simulation (test=reset_ready and test=reset_outputs). The stage of margin of DR-41 and the held
  read data of DR-39 rest on the design review's reasoning, since RTL simulation has no
  metastability.
- The cause of DRT-1231 (no access point), which stopped the ECO stage's router on final-4,
  final-6 and final-8 on pins that no change came near, is not found, nor why the retries settled
  at 98 and 87 markers (runs/closure-5.rst, runs/closure-7.rst). On final-7 the router did not
  stop, nor on final-9. The ECO stage counts the markers it leaves, and the gate ECO routes again
  any that remain (flow/route_markers.tcl, tests/route_markers). That path ran to its end once, on
  final-8 (gate-eco-4), whose router cleared the 87 markers in two passes. On final-8 no cell that
  the ECO stage added or moved stood within 4 um of the pin that stopped the router (a comparison
  of the placements before and after it).
- Three mutants survive the current draw. 92 and 106 are the changes that runs/verify-4.rst
  explains on the RTL of release 1.1, and the trials by hand were not repeated on the current RTL.
  27, a stale step record counted as held in port 3's builder, changes no output by the reasoning
  in the verification plan and in bench runs with the fault made by hand, but no proof was run.
- The testbench's loss checker takes one allowance a port, so line_reset_decided bounds each
  profile's loss with its own frame log, and bounds the alignment window's and line FIFO's share
  from above (FIFO_DEPTH + 3 words from the cut). A line reset together with a core reset or a
  change of LIT, zero-length SDUs under stress and map updates during the resets are not tested.
- test=added ends at 268.3 us in the bench and at 285.8 us in sign-off's mutant build, against
  the bench's watchdog of 300 us, which leaves little room for further added tests.
- The Liberty models read input checks 22 to 45 ps better at SS than sign-off does, because they
  carry no on-chip variation inside the block (views-compare-2 on final-3, doc/integration.rst).
  The view comparison, the clock arrivals and the chain lengths in the integration notes were not
  made again for final-6, final-7 or final-9.
- CI took 16 min 50 s on release v1.4's RTL (ci-9), against 8 min 47 s on release v1.3's (ci-8)
  on a machine of the same size, most of the rise in its placement part (857 s against 441 s). The
  cause was not read. On a machine like that of ci-4 and ci-5 it would exceed the 20-minute aim.

This block is a single level, so flat timing across a hierarchy does not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the line FIFO unit bench, the route marker reader test, the make status test, the four-state reset check, the flow through global placement with its checks, and the early sign-off run on that database |
| `make` | the flow through detailed placement and the placed timing report |
| `make cts`, `make route`, `make final`, `make gds` | the stages after placement |
| `make eco` | timing, slew and route repair on the routed database, written as the flow variant eco |
| `make trunk-report`, `make routed-image` | the trunk report and the routed picture |
| `make power-report SIGNOFF_DIR=<sign-off folder>` | the power of a sign-off run grouped by clock network, registers, logic by unit and port, buffers and SRAMs (scripts/power_groups.py) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the stand-alone SDC of both modes under build/views/, with their load checks |
| `make views-compare VIEW_SIGNOFF=<sign-off folder>` | the Liberty models timed as a chip would time them, beside sign-off's slacks of the same ports |
| `make signoff` | every stage from a clean checkout, the views, the trunk report, the scan shift, the line FIFO unit bench, the route marker reader test, the make status test and the four-state check, and `signoff run signoff/reghin_tcf.toml` |

Required tools: `signoff`, the project's sign-off command; OpenROAD-flow-scripts with its ASAP7
platform; Yosys with read_slang; OpenROAD; Verilator; Icarus Verilog; KLayout; Python 3. `build/`
holds every result and may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, verification plan |
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the two SRAM macros and of the kit cells in the clock wrappers |
| tb/ | self-checking top-level testbench and its added tests (tb/tcf_tb_cases.svh) |
| model/ | reference model of one port and the generator of the directed cases |
| tests/ | directed cases, line FIFO unit bench, four-state reset check, scan shift simulation, route marker reader test, make status test |
| constraints/ | SDC of the modes func and shift, by clock and interface |
| flow/ | ORFS settings by stage, and the floorplan, pin, macro, grid, scan, trunk and repair scripts |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, layout picture |
