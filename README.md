# Reghin-TCF

Reghin-TCF is the downstream transmission convergence framer of a 50G-PON OLT. One block frames
four ports. Each port takes XGEM SDUs from the queue manager on a 64-bit valid/ready stream,
queues the payload in four profile queues (128x64 two-port SRAMs), and fills the payloads of
LDPC(17280,14592) codewords for its encoder. The codewords follow a profile map of two 64x28 SRAM
banks that swap on the 125 us frame strobe. Headers, fragment tails and idle fill are packed at
4-byte offsets into a 64-bit stream that crosses to line_clk through an asynchronous FIFO. The
block is one flat level, `reghin_tcf`, in ASAP7 at 1.125 GHz, with 24 SRAM macros and a core_clk
trunk that feeds eight regional clock gates.

<img src="runs/block.png" alt="layout of final-6" width="480">

The released layout of run final-6, the gate ECO's database (release v1.2, RTL of b15109c), drawn
by `scripts/block_image.py`: cells coloured by port and unit, the queue SRAM rows on the left, the
pass-through column with the core_clk trunk and its eight regional gates in the middle, the map
SRAMs and the line side on the right.

**Release v1.2 is signed off.** It is the layout of run final-6, built by `make signoff` in a clean
clone of commit 1c09ce8 with build/ empty (runs/closure-5.rst). Two commits were pulled into that
clone after its flow had ended, and neither changes a file that a flow stage reads: ce6aec4 takes
three rows out of signoff/pending, and 0e9a2bb holds the sign-off record in runs/signoff.csv.
`make signoff` was then run again in the same clone at 0e9a2bb; every flow stage found its inputs
unchanged, so the layout is that of the first run, and the trunk report, scan shift, unit and
four-state checks and the sign-off run were made again. Every stage of release v1.2 therefore read
the files of 0e9a2bb.

- signoff-9, the sign-off step of the first `make signoff` (at 1c09ce8): SIGNOFF FAIL, only because
  three rows of signoff/pending had nothing failing under them and the record still held release
  v1.1's figures. make signoff took 131 min 28 s on an otherwise idle machine of 15 cores (two
  one-thread report sessions of a few minutes ran beside it).
- signoff-10 (`signoff run signoff/reghin_tcf.toml --record`, at ce6aec4): `SIGNOFF PASS
  reghin_tcf`, 28 checks passed.
- signoff-11, the sign-off step of `make signoff` at 0e9a2bb: `SIGNOFF PASS
  reghin_tcf`, 29 checks passed, its record check among them. make signoff exited 0 after 20 min
  31 s, since no flow stage ran again.
- signoff-12 (`signoff run signoff/reghin_tcf.toml --release`, at 0e9a2bb, beside signoff-11):
  `SIGNOFF PASS reghin_tcf`, 29 checks passed under the release bars.

Every figure below comes from final-6 and its sign-off run signoff-10, whose figures signoff-11
repeats, unless the row names another run. The run table is runs/runs.csv, each run has a short
record under runs/, runs/closure-5.rst follows final-6 stage by stage, runs/power-2.rst splits its
power by group against release v1.1, and runs/signoff.csv holds the figures of its sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS, worst of all clocks, 5% OCV, 27 ps core_clk uncertainty | 0 ps | +31.1 ps, at a core_clk counter (release v1.1: +35.3 ps) | signoff-10 |
| hold slack, func, SS to FF | 0 ps | +5.3 ps at FF, at a queue SRAM write data pin (release v1.1: +5.9 ps) | signoff-10 |
| hold slack, shift | 0 ps | +5.3 ps at FF (release v1.1: +5.9 ps) | signoff-10 |
| crossings | pass | pass | signoff-10 |
| clock pin slew at TT, clock checks | at most 60 ps | 47.8 ps, 0 of 12,413 pins over; port skew and trees pass (final-4: 103.5 ps, 677 pins over) | signoff-10 |
| pin slew and capacitance at SS, TT and FF | 0.32 ns and 23.04 fF | 0.3092 ns and 14.47 fF worst | signoff-10 |
| structure, LVS, equivalence, bench, coverage, parasitics, gate simulation | pass | pass | signoff-10 |
| DRC, IR drop, routing, power, mutants | as the specification | pass; DRC on 65 of 323 windows as sign-off draws them, drop 2.47% on VDD and 2.70% on VSS, 154.18 mW | signoff-10 |
| logic power on the workload run at TT, without the SRAM macros | at most 25.0 mW | 24.46 mW (release v1.1: 30.87 mW); 154.18 mW in all, 129.72 mW of it in the SRAM macros | signoff-10, runs/power-2.rst |
| block power for the chip's budget, SRAMs at the specification's figures | none | 58.86 mW (release v1.1: 65.3 mW) | runs/power-2.rst |
| global route overflow | none | none | final-6 |
| detailed route markers | none | none at detailed route and after the gate ECO; the ECO stage wrote 98, which the gate ECO's router cleared | final-6, signoff-10 routing and drc |
| core_clk insertion delay | at most 350 ps | 340.0 ps worst | trunk report, final-6 |
| core_clk skew across regions and the pass-through | at most 80 ps | 59.7 ps | trunk report, final-6 |
| regional gate clock inputs | within 25 ps | 5.9 ps | trunk report, final-6 |
| line_clk insertion and skew | 350 ps and 80 ps | 152.5 ps and 13.2 ps | trunk report, final-6 |
| core_clk flops behind regional gates | at least 65% | 87.4%; 5,168 registers also behind 288 local gates | trunk report, final-6 |
| shift-mode tree means, spread and skew | 30 ps and 100 ps | 3.9 ps and 59.7 ps | trunk report, final-6 |
| hold buffers | well under final-1's 13,697 | 4,141 (release v1.1: 4,153) | runs/power-2.rst |
| outline | die at most 29,400 um2 | 29,356.5 um2, core 155.952 x 179.010 um | flow/floorplan.mk |
| core aspect, height over width | 1.0 to 1.3 | 1.148 (die 1.146) | final-6, scripts/slvt_share.tcl |
| utilization | 52% at the start | 53% placed, 56% at global route | final-6 |
| codeword_line_cycles and ingress_burst_cycles | at most 228 and 64 | 228 and 64 | signoff-10 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.4% | signoff-10 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | signoff-10 |
| SLVT share of cells | at most 35% | 7.1%, 4,931 of 69,019 cells, fill, decap and tap cells not counted (7.8% of cell area; release v1.1: 7.7%) | final-6, scripts/slvt_share.tcl |
| logic cells | about 50,000 planned, 100,000 locked ceiling | 61,425 at the flow's synthesis, 61,401 at sign-off's (release v1.1: 72,464 and 72,440) | final-6, signoff-10 |
| cell area | none | 10,199.8 um2 (release v1.1: 11,039.6 um2) | signoff-10 |
| scan chains shifted | 16 | 16 of 16 on the released netlist, in Icarus Verilog | tests/scan, make signoff of final-6 |
| hand-off views | load in a fresh timer | 7 of 7 load checks pass | make signoff of final-6 |
| CI time | about 20 minutes | 8 min 29 s from a clean clone of 30cda86 on an idle machine of 15 cores, 6 parts passed (release v1.1's CI: 22 min 4 s, ci-4, on a slower machine with other work) | ci-7 |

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
| v1.2 | 0e9a2bb (the flow ran at 1c09ce8, whose flow inputs are the same) | final-6, ECO stage eco-12, gate ECO gate-eco-2 | SIGNOFF PASS in signoff-10, signoff-11 and signoff-12 (`--release`) | 154.18 mW, 129.72 mW of it in the SRAM macros and 24.46 mW in the logic |

Release v1.2's first run, final-4 (a821c47 to 3986ba2), was not signed off: its local clock gates
missed the clock pin slew limit (103.5 ps at TT after the ECO stage, 82.2 ps after a gate ECO on
the routed layout), and the gate ECO's second routing cost hold at FF (-7.8 ps) and one slew pin at
SS (runs/closure-3.rst). final-5 sized the gates in the tree stage to 60 ps at SS on the
placement's estimate and was stopped there, since that target stood for about 57 ps once routed
(runs/closure-4.rst). final-6 sized and split them to 40 ps at SS in the tree stage (runs/closure-5.rst).

To build release v1.2 again, check out 0e9a2bb in a clean clone with build/ empty and run `make
signoff`. To build release v1.1, check out 7b36b47 (or 9ac7a42, which adds only documents and run
records to it) the same way; its lock check compares the project's limits with the locked limits
of today, which have gained the logic power goal since, so that check cannot pass on that commit.
Neither rebuild was run beyond what is described above.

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
- Release v1.2 (final-6): the local clock gates of the header stores and line FIFO storage, sized
  and split in the tree stage to 40 ps at SS on the placement's estimate (flow/post_cts.tcl,
  flow/local_gates.tcl), and checked at 50 ps at TT on the routed layout by the gate ECO. The
  logic power goal is met (24.46 mW against 25.0 mW) with every other target within its limit.
- The power reports of release v1.1 and v1.2 by group (runs/power-1.rst, runs/power-2.rst), and
  the block's power for the chip's budget in the integration notes.
- The hand-off views, built by `make signoff`, and the integration notes.

Open:
- signoff/pending holds the block's size (61,425 cells at synthesis of release v1.2, against the
  50,000 of the plan, which the specification corrects).
- The margins of release v1.2 are thin in two places: the logic power goal is met by 0.54 mW, and
  hold at FF by 5.3 ps, at a queue SRAM write data pin whose timing view is typical only.
- The router stops with DRT-1231 (no access point) after the ECO stage's changes, on a pin that no
  change came near (final-4: a header store scan enable pin; final-6: a pass-through scan enable
  pin), and the retry then routes the whole layout again. On final-6 that retry stalled at 98
  markers, and the ECO stage wrote its layout with them; the gate ECO's router, in a session of
  its own, cleared them, and sign-off's routing and DRC checks pass on the released layout.
  Rerouting the 98 in the ECO stage's own session did not clear them, on incremental or on whole
  global-route guides (eco-13 to eco-15). Since release v1.2 the ECO stage counts the markers it
  leaves, the gate ECO stops on markers left after its own route (flow/route_markers.tcl,
  tests/route_markers), and it stops where it has no gate to change but the ECO stage left
  markers. The cause of DRT-1231 and of the 98 markers is not found (runs/closure-5.rst).
  These changes ran through the ECO stage and gate ECO on a copy of final-6's build (eco-16):
  the ECO stage counted its 98 markers, and the gate ECO ended with none (63, 43, 40, 2, 0), as
  on final-6; the views and sign-off were not run again on that layout.
- Two mutants survive the current draw (92 and 104), each a change that the explanations of
  runs/verify-4.rst cover (doc/verification.rst).
- The Liberty models read input checks 22 to 45 ps better at SS than sign-off does, because they
  carry no on-chip variation inside the block (views-compare-2 on final-3, doc/integration.rst).
  The view comparison, the clock arrivals and the chain lengths in the integration notes were not
  made again for final-6.
- CI took 8 min 29 s on an idle machine (ci-7), but that machine is several times faster than
  the one of ci-4 and ci-5; on a machine like that one CI would take about 18 to 22 minutes, around
  the 20-minute aim (runs/ci-7.rst).

This block is a single level, so flat timing across a hierarchy does not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the line FIFO unit bench, the route marker reader test, the four-state reset check, the flow through global placement with its checks, and the early sign-off run on that database |
| `make` | the flow through detailed placement and the placed timing report |
| `make cts`, `make route`, `make final`, `make gds` | the stages after placement |
| `make eco` | timing, slew and route repair on the routed database, written as the flow variant eco |
| `make trunk-report`, `make routed-image` | the trunk report and the routed picture |
| `make power-report SIGNOFF_DIR=<sign-off folder>` | the power of a sign-off run grouped by clock network, registers, logic by unit and port, buffers and SRAMs (scripts/power_groups.py) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the stand-alone SDC of both modes under build/views/, with their load checks |
| `make views-compare VIEW_SIGNOFF=<sign-off folder>` | the Liberty models timed as a chip would time them, beside sign-off's slacks of the same ports |
| `make signoff` | every stage from a clean checkout, the views, the trunk report, the scan shift, the line FIFO unit bench, the route marker reader test and the four-state check, and `signoff run signoff/reghin_tcf.toml` |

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
| tests/ | directed cases, line FIFO unit bench, four-state reset check, scan shift simulation, route marker reader test |
| constraints/ | SDC of the modes func and shift, by clock and interface |
| flow/ | ORFS settings by stage, and the floorplan, pin, macro, grid, scan, trunk and repair scripts |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, layout picture |
