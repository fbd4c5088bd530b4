# Sueca-PRD: grant-free PUSCH repetition detector

`prd` accumulates the repetitions of one grant-free NB-IoT or LTE-M uplink
occasion under several frequency-offset hypotheses at once, tracks each
hypothesis on its DMRS, ranks them at every repetition end, and streams the
soft symbols of the strongest one to the decoder. It is one flat block on
ASAP7, designed for 1.0 GHz at SS (0.63 V, 100 C), with five hypothesis lanes,
each with two 256 x 128 SRAMs (`fakeram_256x128`). The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Placed prd, cells coloured by unit (run 007)](doc/images/prd_layout.png)

The routed layout of run 009 is in [doc/images/prd_routed.png](doc/images/prd_routed.png).

**Status: not signed off.** The design passes its testbench, mutants and
coverage. The full design has been through two passes to GDS. The first
(runs 007 to 009) was routed without violations and judged by the sign-off
command in both modes; it missed hold at FF, slew, port-register skew and
the register comparison with the RTL. The second (run 010) rebuilt every
stage with the fixes for those misses: scan-input buffers, split clock
leaves, port registers tapped to the mean clock arrival, and a routed ECO
that repairs slew and hold on extracted wires.

The RTL is frozen at commit b32d792 (see below). Run 010's layout is built
from the RTL of commit 0f760c6; the only RTL change since removes 41 bits
that synthesis had already removed, and a synthesis of the frozen RTL keeps
every flop and its name. The `rtl` check compares the layout with the frozen
RTL.

## Targets and results

The table gives each target against its latest measurement, with the run
that produced it. Setup is at SS and hold at FF, in ps.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per repetition | 2,016 | 2,016 | `signoff --only lock,design,bench`, commit deedcbe |
| gap between occasions, cycles | 32 | 32 | same run |
| latency, west port to east port, cycles | at most 16, fixed | 16 | same run |
| tracking loop, cycles | at most 24 | 24 (spacing exercised at the ports) | same run |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | `signoff --only lock,design,bench,mutants,coverage`, commit 760cea7 |
| line and branch coverage | 90% | 99.67% lines, 98.56% branches | same run |
| standard cells | about 50,000 | 116,158 with five lanes | runs/007_placement_met.rst |
| starting utilization | 53% | 52.97% | run 007; `scripts/targets.py` |
| setup after placement | WNS within 50 ps | +65.8 (estimated wires, ideal clocks) | run 007 |
| setup and hold after the clock tree | met | +7.3 and +1.5 | runs/008_clock_tree.rst (008b) |
| SRAM clock-pin slew | at most 60 ps | 44.6 ps | run 008b |
| global-route overflow | none | 0 | runs/009_first_route.rst |
| router violations | none | 0 after seven iterations | run 009 |
| setup and hold, routed and extracted | met | +18.0 and -9.9 before the ECO | run 009, `flow/eco.tcl` |
| sign-off, routed design without the ECO | SIGNOFF PASS | SIGNOFF FAIL: setup +17.96 ps at SS, power 91.3 mW; fails slack (hold -9.87 ps at FF, 51 endpoints), electrical (slew, one unbuffered scan input), clocks (port skew 108 ps, clock slew 69 ps at TT), rtl (27 registers unmatched), and structure, crossings and sdc for want of configuration entries since added; passes drc, lvs, routing, equiv, gatesim, power, ir, grid, placement, macros, parasitics, corners, constrained, exceptions, goals | runs/009_first_route.rst, runs/signoff.csv |
| SLVT share | at most 35% of cells | 31.63% on the final database | `scripts/targets.py` |
| stage setup margins | at most 8% of the period | 7%, 4%, 2% (place, tree, global route) | `scripts/targets.py` |
| layer capacitance, estimate against extraction | within 10% | +9.6% worst (M2) | `scripts/targets.py` on run 009 |
| port-register skew, `core_clk` | reported | 49.1 ps after the tree (SS) | `scripts/targets.py` |
| scan chains | eight, every flop but the synchronizers | 7 x 1,664 or 1,665 and 386, 12,039 of 12,049 flops; shift passes | `tests/checks/run_gate.sh` on the final netlist |
| control outputs after reset, four-state | never unknown | none unknown in 2,966 judged cycles | same run |
| endpoint correlation, 1,000 worst sign-off endpoints | at most 5% more optimistic at a stage | 29.8% at placement (miss), 1.2% after the tree, 0% at global route | `scripts/targets.py` on the sign-off output |
| routed port-register clocks | reported | not computed (SPEF annotation gap) | `scripts/targets.py` |

## RTL freeze

The RTL is frozen at commit b32d792, after the full pass of runs 007 to 009
and the changes that its reports called for: the egress reset fix (design
review V1) and the removal of constant register bits (V5). After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. CI runs the bench, mutants and coverage
on every commit.

## What is closed

- Specification, interface, model, full RTL, testbench and constraints; the
  bench passes with its four figures, and mutants and coverage pass.
- Floorplan, scan swap, SRAM slices, pins, grid and placement of the full
  design (run 007).
- Scan chains stitched by location and reordered by clock leaf, clock tree
  with SRAM taps, global and detailed routing to zero violations (runs 008
  and 009).
- The project's own checks: scan chain trace and shift, four-state run,
  flow targets, each shown failing on a bad input.

## What is open

- Every miss of the sign-off run stands in `signoff/pending` with its figure
  and cause. Hold at FF needs the routed ECO, whose first version wrote a
  database without the router's patches and was stopped; the corrected
  version has not run. Slew after routing and the unbuffered `scan_in[2]`
  need repair in the ECO and the stitching stage. The port-register skew
  comes from the clock tree's structure (design review V3).
- Structure (unread APB inputs), crossings and the scan-port budget in
  function mode failed in that run for want of configuration entries. The
  entries are now in `signoff/prd.toml`; structure and crossings pass with
  them (`--only structure,crossings`), and the budget has passed only
  `signoff --early`.
- Placement is too optimistic against sign-off for 29.8% of the worst
  endpoints, because ideal clocks hide the tree's skew; the routed
  port-register clock figures are not computed, since the sign-off SPEF
  leaves 1,661 routed nets unannotated for `scripts/targets.py`.
- Run 010's layout has not yet been judged by the sign-off command; the
  figures of the sign-off row below are those of run 009.
- The cell count is far above the planned 50,000: one lane is about 19,400
  cells against the 7,500 planned, so `LANES` is 5 (ten SRAMs), the lowest
  count allowed.
- The clock tree has 1.2 to 1.3 ns of insertion, from three levels of lane
  clock gating balanced with delay-buffer chains (design review V3).
- The four-state run shows `sym_i` and `sym_q` unknown on most soft
  symbols of the placed and of the final netlist (577 of 864); the RTL with
  random initial state matches on every symbol, so the cause is taken to be
  gate-level pessimism until it is traced (design review V2). The
  four-state run judges control outputs only.
- Two control mutants survive. One inverts `scale_k[0]` on the hold path
  that is taken only after 2,048 repetitions of one occasion, about 4.1
  million cycles, beyond the bench's time budget. The other holds
  `read_issue` of one accumulator SRAM low. It writes a stale word to the
  address being read in the same cycle, and no later read sees it before
  that word's own write-back, as long as the SRAM model returns the old
  content on a read that meets a write.
- The bench starts from zero state only; the egress fault was found by runs
  with random initial state outside the bench.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module and Python 3, and the
ASAP7 platform of the flow.

## Use

| command | result |
|---|---|
| `bash .ci/run` | the test command: bench, mutants and coverage, model tests, flow through global placement, `signoff --early`, floorplan and scan checks, own checks on bad inputs |
| `make synth floorplan place` | the implementation stages into `build/prd` |
| `make cts grt route eco final gds` | scan chains, clock tree, routing, routed ECO, final views and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run` in both modes with `--record runs/signoff.csv`, the gate-level checks and the own targets |
| `bash tests/checks/run_gate.sh NETLIST` | scan shift and four-state runs on a netlist, and on planted faults |
| `python3 scripts/targets.py` | the flow targets that the sign-off command does not measure |
| `python3 model/gen_cases.py` | regenerates `tests/cases` |
| `signoff run signoff/prd.toml --only lock,design,bench` | the testbench under sign-off |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, SRAM and clock-gate models, generated cases, model tests, own-check tests |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | ORFS settings, technology set-up generator, own OpenROAD stages |
| `scripts/` | own checks of the set-up and the placed design |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | run table and records |
