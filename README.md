# Reghin-TCF

Reghin-TCF is the downstream transmission convergence framer of a 50G-PON OLT. One block frames
four ports. Each port takes XGEM SDUs from the queue manager on a 64-bit valid/ready stream,
queues the payload in four profile queues (128x64 two-port SRAMs), and fills the payloads of
LDPC(17280,14592) codewords for its encoder. The codewords follow a profile map of two 64x28 SRAM
banks that swap on the 125 us frame strobe. Headers, fragment tails and idle fill are packed at
4-byte offsets into a 64-bit stream that crosses to line_clk through an asynchronous FIFO. The
block is one flat level, `reghin_tcf`, in ASAP7 at 1.125 GHz, with 24 SRAM macros and a core_clk
trunk that feeds eight regional clock gates.

<img src="runs/block.png" alt="layout of final-2" width="480">

The released layout of final-2, the ECO stage's database (tag v1.0, RTL of 3a4de35), drawn
by `scripts/block_image.py`: cells coloured by port and unit, the queue SRAM rows on the left,
the pass-through column with the core_clk trunk and its eight regional gates in the middle, the
map SRAMs and the line side on the right.

**The design is not signed off.** Release v1.0 is the layout of run final-2, built by `make
signoff` from a clean checkout and started again in the same build after each fix of the tree and ECO
stages (runs/closure-1.rst, runs/eco-2.rst). Its sign-off run (`signoff run signoff/reghin_tcf.toml`) ends
with slack and crossings failing, and its clocks check had not ended when these figures were committed. These items are open:

- Shift-mode hold misses by 3.6 to 4.3 ps on 12 register-port inputs (worst cfg_wdata[23]),
  because the flow's own constraints give the data ports no budget against scan_clk, so no repair
  timed them. Func setup and hold are met.
- Sign-off's crossings check fails: scan chain 14 ends on the first stage of port 3's line FIFO
  write pointer synchroniser, because the post-CTS chain order looks for the launching register
  at the D pin and found a hold buffer there.
- The trunk report's core_clk skew is 87.2 ps against 80 ps, set by port 1's map SRAM clock
  pins.

Every figure below comes from final-2 at tag v1.0 unless the row names another run. The run
table is runs/runs.csv, each run has a short record under runs/, runs/closure-1.rst follows
final-2 class by class, and runs/signoff.csv holds the figures of its sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup slack at SS, 5% OCV, 27 ps uncertainty | 0 ps | +40.2 ps (final-1: -170.5 ps) | signoff-2 |
| line_clk and reg_clk setup slack at SS | 0 ps | +173.8 ps and +4317.3 ps | signoff-2 |
| hold slack, func, SS to FF | 0 ps | +4.9 ps at FF | signoff-2 |
| hold slack, shift | 0 ps | **-4.3 ps** at FF on 12 register-port inputs (final-1: -112.9 ps) | signoff-2 |
| crossings | pass | **fails**: chain 14 ends on a synchroniser's first stage | signoff-2 |
| structure, LVS, equivalence, bench, coverage, parasitics, electrical | pass | pass | signoff-2 |
| DRC, IR drop, routing, power, gate simulation, mutants | as the specification | pass (DRC on 65 of 323 windows, as sign-off draws them) | signoff-2 |
| clock pin slew at TT, clock checks | at most 60 ps | not ended when committed (final-1: 72.3 ps) | signoff-2 |
| global route overflow | none | none; 285 to 321 nets over each queue SRAM row | grt-3 |
| detailed route markers | none | none (final-1: 27) | drt-3, eco-9 |
| core_clk insertion delay | at most 350 ps | 330.9 ps worst, at a map SRAM | trunk report |
| core_clk skew across regions and the pass-through | at most 80 ps | **87.2 ps** (72.6 ps among flops) | trunk report |
| regional gate clock inputs | within 25 ps | 2.2 ps | trunk report |
| line_clk insertion and skew | 350 ps and 80 ps | 145.7 ps and 10.7 ps | trunk report |
| core_clk flops behind regional gates | at least 65% | 87.4% | trunk report |
| shift-mode tree means, spread and skew | 30 ps and 100 ps | 8.3 ps and 87.2 ps | trunk report |
| hold buffers | well under final-1's 13,697 | 3,840 | runs/hold-classes-2.rst |
| outline | die at most 29,400 um2 | 29,356.6 um2, core 155.952 x 179.010 um | flow/floorplan.mk |
| utilization | 52% at the start | 57% placed, 59% routed | place-5, grt-3 |
| codeword_line_cycles and ingress_burst_cycles | at most 228 and 64 | 228 and 64 | sign-off bench, eab3e41 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.4% | verify-3 (5b1655f) |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | verify-3 |
| logic cells | about 50,000 planned, 100,000 locked ceiling | 72,464 at synthesis | synth-3 |
| scan chains shifted | 16 | 16 of 16 on the released netlist | tests/scan |
| hand-off views | load in a fresh timer | 7 of 7 load checks pass | views-1 |
| CI time | about 20 minutes | 26.9 minutes from a clean clone, on a machine busy with the release run | ci-3 (053946d) |

Clock figures rest on the SRAMs' typical-only timing views, so they are estimates. The trunk
report is the project's own script (scripts/trunk_report.tcl), run with `make trunk-report`, and
its output for the released layout is runs/trunk_report.txt.

## Status

The RTL was frozen at commit 66b6a46 and changed once since, at 3a4de35, for the counter read
copies and the four port line-reset registers (the specification's freeze section).

Closed:
- Specification, interface document, integration notes, design review and verification plan
  (doc/).
- The whole RTL at full size, a reference model with 17 generated directed cases, and a
  self-checking testbench of eleven runs. Sign-off's lock, design, bench, coverage and mutant
  checks pass, and run in CI.
- The line FIFO unit bench at depths 6, 8 and 12, the four-state reset check in Icarus, and the
  scan shift simulation of all 16 chains on the released netlist.
- The flow from synthesis to the released layout, with every class of final-1's misses fixed at
  its cause: counter read copies and a placement hook that takes the counters' logic with them,
  repair margins from the measured estimate error, four port reset registers, shift-mode balance
  of the three trees, chains ordered by leaf buffer, the trunk rule on M6 and M7 at three times
  the width, repair targets for slew and fanout, and port buffers on every scan port. core_clk
  setup went from -170.5 ps to +40.2 ps, route markers from 27 to none, and hold buffers from
  13,697 to 3,840.
- The ECO stage on the routed database, which sizes first, legalises only changed cells and
  routes only their nets again, and names nets so that the netlist is well formed.

Open:
- Shift-mode hold misses by 3.6 to 4.3 ps on 12 register-port inputs (worst cfg_wdata[23]),
  because the flow's own constraints give the data ports no budget against scan_clk, so no repair
  timed them. Func setup and hold are met.
- Sign-off's crossings check fails: scan chain 14 ends on the first stage of port 3's line FIFO
  write pointer synchroniser, because the post-CTS chain order looks for the launching register
  at the D pin and found a hold buffer there.
- The trunk report's core_clk skew is 87.2 ps against 80 ps, set by port 1's map SRAM clock
  pins.
- Both timing fixes above lie in the flow (shift-mode budgets in the flow's constraints and a
  chain end rule that follows buffers) and need a run from the tree stage, which this release did
  not make. The post-CTS hook also still names each scan-leg delay buffer and its net alike, which
  the ECO stage's renaming covers.
- `make views-compare` (Liberty arcs against sign-off's figures) has not been run on final-2.
- CI takes 26.9 minutes against an aim of 20.
- The block is about 72,000 cells against the 50,000 of the plan. The planned size is corrected
  in the specification.

signoff/pending lists each open sign-off item with its figure and the project's own open
targets. This block is a single level, so flat timing across a hierarchy does not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the line FIFO unit bench, the four-state reset check, the flow through global placement with its checks, and the early sign-off run on that database |
| `make` | the flow through detailed placement and the placed timing report |
| `make cts`, `make route`, `make final`, `make gds` | the stages after placement |
| `make eco` | timing, slew and route repair on the routed database, written as the flow variant eco |
| `make trunk-report`, `make routed-image` | the trunk report and the routed picture |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the stand-alone SDC of both modes under build/views/, with their load checks |
| `make signoff` | every stage from a clean checkout, the views, the trunk report, the scan shift, unit and four-state checks, and `signoff run signoff/reghin_tcf.toml` |

Required tools: `signoff`, the project's sign-off command; OpenROAD-flow-scripts with its ASAP7
platform; Yosys with read_slang; OpenROAD; Verilator; Icarus Verilog; KLayout; Python 3. `build/`
holds every result and may be a link to a cache folder.

This block is a single level, so flat timing across a hierarchy does not apply.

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
