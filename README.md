# Reghin-TCF

Reghin-TCF is the downstream transmission convergence framer of a 50G-PON OLT. One block frames
four ports. Each port takes XGEM SDUs from the queue manager on a 64-bit valid/ready stream,
queues the payload in four profile queues (128x64 two-port SRAMs), and fills the payloads of
LDPC(17280,14592) codewords for its encoder. The codewords follow a profile map of two 64x28 SRAM
banks that swap on the 125 us frame strobe. Headers, fragment tails and idle fill are packed at
4-byte offsets into a 64-bit stream that crosses to line_clk through an asynchronous FIFO. The
block is one flat level, `reghin_tcf`, in ASAP7 at 1.125 GHz, with 24 SRAM macros and a core_clk
trunk that feeds eight regional clock gates.

<img src="runs/block.png" alt="layout of final-3" width="480">

The released layout of run final-3, the ECO stage's database (release v1.1, RTL of 3a4de35, flow
of 184e851), drawn by `scripts/block_image.py`: cells coloured by port and unit, the queue SRAM rows
on the left, the pass-through column with the core_clk trunk and its eight regional gates in the
middle, the map SRAMs and the line side on the right.

**Release v1.1 is signed off.** It is the layout of run final-3, built by `make signoff` in a
clean clone of commit 2e9ec61 with build/ empty. Three commits were pulled into the clone before
the stages that read them began: 184e851 (the global-route hook) during the tree stage, and 94f88e9
and 7b36b47 (pending rows and records only) during global routing and the ECO stage. Every stage
therefore read the files of 7b36b47 (runs/closure-2.rst). Its sign-off run signoff-3 (`signoff run
signoff/reghin_tcf.toml --record`, started beside the views step of that make signoff) ends
`SIGNOFF PASS reghin_tcf`, with 28 checks passed and six not applicable. The sign-off step of that
make signoff (`signoff run signoff/reghin_tcf.toml`, signoff-4) also ends `SIGNOFF PASS
reghin_tcf`, with 29 checks passed, its record check among them. make signoff exited 0 after
19,280 s (5 h 21 min). The machine ran other jobs beside it, among them the sign-off run signoff-3
during the views step, so this is not the time of an idle machine. `signoff run
signoff/reghin_tcf.toml --release` on the same layout (signoff-5) also ends `SIGNOFF PASS
reghin_tcf`, with 29 checks passed under the release bars.

Every figure below comes from final-3, whose stages read the files of commit 7b36b47, unless the
row names another run. The run table is runs/runs.csv, each run has a short record under runs/,
runs/closure-2.rst follows final-3 class by class against final-2, and runs/signoff.csv holds the
figures of its sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS, worst of all clocks, 5% OCV, 27 ps core_clk uncertainty | 0 ps | +35.3 ps, at a core_clk counter (final-2: +40.2 ps) | signoff-3 |
| hold slack, func, SS to FF | 0 ps | +5.9 ps at FF | signoff-3 |
| hold slack, shift | 0 ps | +5.9 ps at FF (final-2: -4.3 ps) | signoff-3 |
| crossings | pass | pass (final-2: chain 14 ended on a synchroniser's first stage) | signoff-3 |
| clock pin slew at TT, clock checks | at most 60 ps | 28.1 ps; port skew and trees pass (final-2: 106.0 ps on 3 pins, run clocks-1) | signoff-3 |
| structure, LVS, equivalence, bench, coverage, parasitics, electrical | pass | pass | signoff-3 |
| DRC, IR drop, routing, power, gate simulation, mutants | as the specification | pass; DRC on 65 of 323 windows as sign-off draws them, drop 2.47% on VDD and 2.71% on VSS, 160.6 mW | signoff-3 |
| logic power on the workload run at TT, without the SRAM macros | at most 25.0 mW, a goal added after release v1.1 | 30.9 mW, missed (160.6 mW in all, 129.7 mW of it in the SRAM macros) | signoff-3 |
| global route overflow | none | none; 288 to 327 nets over each queue SRAM row | grt-4 |
| detailed route markers | none | none | drt-4, eco-10 |
| core_clk insertion delay | at most 350 ps | 306.4 ps worst (final-2: 330.9 ps) | trunk report |
| core_clk skew across regions and the pass-through | at most 80 ps | 61.1 ps (final-2: 87.2 ps) | trunk report |
| regional gate clock inputs | within 25 ps | 1.7 ps | trunk report |
| line_clk insertion and skew | 350 ps and 80 ps | 146.2 ps and 10.4 ps | trunk report |
| core_clk flops behind regional gates | at least 65% | 87.4% | trunk report |
| shift-mode tree means, spread and skew | 30 ps and 100 ps | 4.0 ps and 61.1 ps | trunk report |
| hold buffers | well under final-1's 13,697 | 4,149 (final-2: 3,840) | runs/hold-classes-3.rst |
| outline | die at most 29,400 um2 | 29,356.5 um2, core 155.952 x 179.010 um | flow/floorplan.mk |
| core aspect, height over width | 1.0 to 1.3 | 1.148 (die 1.146) | eco-10, scripts/slvt_share.tcl |
| utilization | 52% at the start | 57% placed, 59% routed | place-6, grt-4 |
| codeword_line_cycles and ingress_burst_cycles | at most 228 and 64 | 228 and 64 | signoff-3 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.4% | signoff-3 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | signoff-3 |
| SLVT share of cells | at most 35% | 7.7%, 6,102 of 78,910 cells, fill, decap and tap cells not counted (final-1: 6.5%) | eco-10, scripts/slvt_share.tcl |
| logic cells | about 50,000 planned, 100,000 locked ceiling | 72,464 at synthesis | synth-4 |
| scan chains shifted | 16 | 16 of 16 on the released netlist, in Icarus Verilog | tests/scan, make signoff |
| hand-off views | load in a fresh timer | 7 of 7 load checks pass | views-2 |
| CI time | about 20 minutes | 22 min 4 s from a clean clone of 30ab5d8; 18 min 32 s with the CI placement's routability passes left out, on a machine with other work | ci-4, ci-5 |

Clock figures rest on the SRAMs' typical-only timing views, so they are estimates. The trunk
report is the project's own script (scripts/trunk_report.tcl), run with `make trunk-report`, and
its output for the released layout is runs/trunk_report.txt.

## Releases

A tag stays in the repository where it was made and does not travel with a clone or a push of the
branch, so a release is identified by this table and not by its tag.

| release | commit whose files every stage read | run | verdict | power on the workload run at TT |
|---|---|---|---|---|
| v1.0 | 310e6ec names it, but no one commit was read by every stage, since final-2 was started again in the same build after each fix of the tree and ECO stages | final-2, ECO stage eco-9 | not signed off; signoff-2 left slack (shift hold -4.3 ps) and crossings failing and was cut short before its verdict | not recorded; the power check passed |
| v1.1 | 7b36b47 (named as released at 9ac7a42) | final-3, ECO stage eco-10 | SIGNOFF PASS in signoff-3, signoff-4 and signoff-5 (`--release`) | 160.6 mW, 129.7 mW of it in the SRAM macros and 30.9 mW in the logic |
| v1.2 | a821c47 for the tree stage on, with the ECO stage of bea2d1d and the gate ECO of 3986ba2 (run final-4) | final-4, ECO stage eco-11, gate ECO gate-eco-1 | not signed off: SIGNOFF FAIL in signoff-6 (ECO layout) and signoff-7 (gate ECO layout) on clock pin slew, hold at FF and one slew pin at SS | 153.45 mW in signoff-7, 23.73 mW of it in the logic (goal met) |

Release v1.1 and commit 7b36b47 remain the released design until release v1.2 is signed off. To
build it again, check out 7b36b47 (or 9ac7a42, which adds only documents and run records to it) in
a clean clone with build/ empty, and run `make signoff`. Its lock check compares the project's
limits with the locked limits of today, which have gained the logic power goal since, so that
check cannot pass on that commit. This rebuild was not run.

Work on main toward release v1.2 recovers power. The locked limits now hold the logic power on
the workload run, the total less the SRAM macros, to at most 25.0 mW, and signoff/pending lists
release v1.1's 30.9 mW against it. The power report of release v1.1 (runs/power-1.rst) puts 25.1
of the 30.9 mW in register clock pins and the clock tree, and 4.7 mW of it in header store entries
and line FIFO storage that load in under 2% of cycles. Release v1.2 therefore gives each header
store entry and each half of a line FIFO slot a local clock gate (176 gates, design review DR-25
to DR-37), which also removes their hold multiplexers: synthesis gives 61,425 cells against
72,464. Its release run final-4 (runs/closure-3.rst) was built by `make signoff` in a clean clone;
every stage from the tree on read the files of a821c47, the ECO stage those of bea2d1d and the gate
ECO those of 3986ba2 (the earlier stages' inputs have the same content in all three). Its figures:

| stage | figure | run |
|---|---|---|
| synthesis | 61,425 cells, 13,339 um2, 184 clock gates | final-4 |
| placement | 53% utilization (release v1.1: 57%) | final-4 |
| tree and repair | +45.1 ps at the repair's 45 ps margin, 3,701 hold buffers | final-4 |
| global route | no overflow, repair met +45.2 ps, 190 hold buffers, 55% utilization | final-4 |
| detailed route | no marker after six passes, 52 min | drt-5 |
| trunk report on the filled and extracted layout | 342.5 ps insertion, 61.7 ps skew, 5.3 ps gate input spread, 22.3 ps between the shift-mode means | trunk-4 |
| ECO stage | hold -5.1 to +5.0 ps, 42 cells; the whole layout routed again after DRT-1231, no marker; setup +30.7 ps; trunk report 341.0 ps, 59.7 ps, 5.2 ps and 6.3 ps, each within its limit | eco-11 |
| sign-off on the ECO layout | SIGNOFF FAIL: clock pin slew 103.5 ps at TT, 677 of 12,413 pins over 60 ps, at the local gates | signoff-6 |
| gate ECO | 153 local gates sized up and 10 split; the whole layout routed again after DRT-1231 | gate-eco-1 |
| sign-off on the gate ECO layout | SIGNOFF FAIL with 26 checks passed: clock pin slew 82.2 ps, 154 pins over; hold -7.8 ps at FF on a scan hop; one pin 0.3241 ns over 0.32 ns at SS. Logic power 23.73 mW against the 25.0 mW goal (met), 153.45 mW in all; setup +32.4 ps; 61,401 cells at sign-off's synthesis; cell area 10,072.7 um2 (release v1.1: 11,039.6) | signoff-7 |

Release v1.2's next run, final-5, sizes and splits the local gates in the tree stage on the
placement's estimate, so that they are routed once and the tree stage's hold repair sees them
(commits 2f25c5b and be73729, runs/closure-4.rst). final-5 has run synthesis, floorplan and
placement; its tree stage sized 165 local gates up and split 6 in a first round and sized 3 in a second, to a worst 60.0 ps at SS on the
placement's estimate, and the run was stopped there. Read against final-4's routed 103.5 ps at TT,
that target stands for about 57 ps at TT once routed, so it needs to come down to about 40 ps at SS
before the run is taken further (runs/closure-4.rst).

Until release v1.2 is signed off, the other figures in this README are those of release v1.1.

## Status

The RTL was frozen at commit 66b6a46 and changed at 3a4de35, for the counter read copies and
the four port line-reset registers, and for release v1.2 at c14d47e and b15109c, for the local
clock gates of the header stores and the line FIFO storage (the specification's freeze section,
design review DR-25 to DR-37).

Closed:
- Specification, interface document, integration notes, design review and verification plan
  (doc/).
- The whole RTL at full size, a reference model with 17 generated directed cases, and a
  self-checking testbench of eleven runs. Sign-off's lock, design, bench, coverage and mutant
  checks pass, and run in CI.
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
- The hand-off views, built by `make signoff`, and the integration notes.

Open:
- Release v1.2 is not signed off. On final-4's gate ECO layout sign-off fails on clock pin slew
  at TT (82.2 ps, 154 of 12,413 pins over 60 ps), hold at FF in both modes (-7.8 ps on a line FIFO
  scan hop) and one slew pin at SS (0.3241 ns against 0.32 ns); signoff/pending lists the three
  with these figures. Two attempts at the clock pin slew are measured (none, then the gate ECO on
  the routed layout); the third, sizing in the tree stage (final-5), is started and not measured
  (runs/closure-4.rst). The logic power goal is met on that layout (23.73 mW).
- signoff/pending also holds the block's size (61,425 cells at synthesis of release v1.2, against
  the 50,000 of the plan, which the specification corrects).
- The router stops with DRT-1231 (no access point) at one header store scan enable pin after the
  ECO stage's changes, and the retry then routes the whole layout again; the cause is not found.
- The power by group of final-4 from sign-off's instance table was not made; runs/closure-3.rst
  gives the split on estimated parasitics at the tree stage.
- Two mutants survive the current draw (92 and 104), each a change that the explanations of
  runs/verify-4.rst cover (doc/verification.rst).
- The Liberty models read input checks 22 to 45 ps better at SS than sign-off does, because they
  carry no on-chip variation inside the block (views-compare-2, doc/integration.rst).
- CI took 22 min 4 s from a clean clone of 30ab5d8 (ci-4) and 18 min 32 s with the CI variant's
  placement cut to what its checks read (ci-5, on 30ab5d8 with that change, on a machine with
  other work), against an aim of 20 minutes (runs/ci-4.rst). CI of the local gate RTL was not timed.

This block is a single level, so flat timing across a hierarchy does not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the line FIFO unit bench, the four-state reset check, the flow through global placement with its checks, and the early sign-off run on that database |
| `make` | the flow through detailed placement and the placed timing report |
| `make cts`, `make route`, `make final`, `make gds` | the stages after placement |
| `make eco` | timing, slew and route repair on the routed database, written as the flow variant eco |
| `make trunk-report`, `make routed-image` | the trunk report and the routed picture |
| `make power-report SIGNOFF_DIR=<sign-off folder>` | the power of a sign-off run grouped by clock network, registers, logic by unit and port, buffers and SRAMs (scripts/power_groups.py) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the stand-alone SDC of both modes under build/views/, with their load checks |
| `make views-compare VIEW_SIGNOFF=<sign-off folder>` | the Liberty models timed as a chip would time them, beside sign-off's slacks of the same ports |
| `make signoff` | every stage from a clean checkout, the views, the trunk report, the scan shift, unit and four-state checks, and `signoff run signoff/reghin_tcf.toml` |

Required tools: `signoff`, the project's sign-off command; OpenROAD-flow-scripts with its ASAP7
platform; Yosys with read_slang; OpenROAD; Verilator; Icarus Verilog; KLayout; Python 3. `build/`
holds every result and may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, verification plan |
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the two SRAM macros and of the kit cells in the clock wrappers |
| tb/ | self-checking top-level testbench |
| model/ | reference model of one port and the generator of the directed cases |
| tests/ | directed cases, line FIFO unit bench, four-state reset check, scan shift simulation |
| constraints/ | SDC of the modes func and shift, by clock and interface |
| flow/ | ORFS settings by stage, and the floorplan, pin, macro, grid, scan, trunk and repair scripts |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, layout picture |
