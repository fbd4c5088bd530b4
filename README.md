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

The routed layout of run 012 (after its ECO) is in [doc/images/prd_routed.png](doc/images/prd_routed.png).

**Status: not signed off.** The design passes its testbench, mutants and
coverage. The latest full pass, run 012, is `make signoff` on a clean
checkout of the frozen RTL (commit f8e4de8), from synthesis to GDS, judged
by the sign-off command in both modes: SIGNOFF FAIL with 25 checks passed.
Port skew passes since the tree's bad taps are undone. Hold misses at FF by
26.9 ps on four endpoints and at TT by 13.4 ps on two. The worst two come
from the routed ECO, which timed a net that it had changed with that net's
old extraction (fixed in commit e82ce75, not yet routed). Slew at SS misses
on three pins by up to 5.6 ps. See runs/012_eco_full_route.rst, and
runs/README.rst for the earlier passes (runs 009 to 011).

The RTL is frozen at commit b32d792 (see below). Run 010's layout is built
from the RTL of commit 0f760c6; the only RTL change since removes 41 bits
that synthesis had already removed. Runs 011 and 012 are built from the
frozen RTL.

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
| standard cells | about 50,000 | 116,313 with five lanes after synthesis of the frozen RTL | runs/011_clean_checkout.rst |
| starting utilization | 53% | 53.02% | `scripts/targets.py` on run 012 |
| setup after placement | WNS within 50 ps | +57.6 (estimated wires, ideal clocks) | run 012 |
| setup and hold after the clock tree | met | +4.2 and +2.5 | runs/012_eco_full_route.rst |
| SRAM clock-pin slew | at most 60 ps | 44.8 ps | run 012 |
| global-route overflow | none | 0 (setup -9.4, hold +6.7) | run 012 |
| router violations | none | 0 after six iterations; the ECO's route 0 after seven | run 012 |
| setup and hold, routed and extracted | met | +6.4 and -7.1 before the ECO; +11.2 and +10.0 after its repair, with changed nets wrongly kept at their old extraction | run 012, `flow/eco.tcl` |
| sign-off of run 009, without the ECO | SIGNOFF PASS | SIGNOFF FAIL: setup +17.96 ps at SS, power 91.3 mW; fails slack (hold -9.87 ps at FF, 51 endpoints), electrical (slew, one unbuffered scan input), clocks (port skew 108 ps, clock slew 69 ps at TT), rtl (27 registers unmatched), and structure, crossings and sdc for want of configuration entries since added; passes drc, lvs, routing, equiv, gatesim, power, ir, grid, placement, macros, parasitics, corners, constrained, exceptions, goals | runs/009_first_route.rst |
| sign-off of run 010, final views without the ECO | SIGNOFF PASS | SIGNOFF FAIL: setup +34.8 ps at SS, power 91.5 mW; fails slack (hold -15.9 ps at FF on 67 endpoints, -0.8 ps at TT on one), electrical (slew, 67 pins at SS), clocks (port skew 55.6 ps on one register at SS); passes rtl, gatesim, drc, lvs, routing, equiv, power, ir, grid, placement, macros, parasitics, corners, structure, crossings, sdc, constrained, exceptions, goals, and clock slew at TT (45.7 ps) | runs/010_second_pass.rst, runs/signoff.csv |
| sign-off of run 011, `make signoff` on a clean checkout | SIGNOFF PASS | SIGNOFF FAIL, 25 passed: setup +16.1 ps at SS, power 91.9 mW; fails slack (hold -9.2 ps at FF on 1 of 25,510 endpoints; hold at TT passes), electrical (slew at SS, 2 pins, worst 341.8 ps against 320), clocks (port skew 55.1 ps at SS on 13 of 124 registers); passes rtl, gatesim, drc, lvs, equiv, ir, grid, placement, macros, parasitics, corners, power, structure, crossings, sdc, constrained, exceptions, bench, mutants, coverage | runs/011_clean_checkout.rst |
| sign-off of run 012, `make signoff` on a clean checkout, commit f8e4de8 | SIGNOFF PASS | SIGNOFF FAIL, 25 passed: setup +14.9 ps at SS, power 91.9 mW; fails slack (hold -26.9 ps at FF on 4 of 25,510 endpoints, -13.4 ps at TT on 2), electrical (slew at SS, 3 pins, worst 325.6 ps against 320), clocks (only the stale port-skew pending row: port skew passes); passes rtl, gatesim, drc, lvs, equiv, ir, grid, placement, macros, parasitics, corners, power, structure, crossings, sdc, constrained, exceptions, bench, mutants, coverage, routing | runs/012_eco_full_route.rst |
| SLVT share | at most 35% of cells | 30.51% on the final database | `scripts/targets.py` on run 012 |
| stage setup margins | at most 8% of the period | 7%, 4%, 2% (place, tree, global route) | `scripts/targets.py` on run 012 |
| layer capacitance, estimate against extraction | within 10% | M7 -12.2% (miss; corrected in commit ff4e808, not rerun), M2 to M6 within 9.5% | `scripts/targets.py` on run 012 |
| port-register skew, `core_clk` | at most 50 ps from the mean | after the tree 1,216 to 1,280 ps against a mean of 1,243 ps (SS estimate); the clocks check finds no port-skew miss in either mode | run 012 (tree log, sign-off) |
| scan chains | eight, every flop but the synchronizers | 7 x 1,664 or 1,665 and 386; shift passes on every chain | `tests/checks/run_gate.sh` on run 012's final netlist |
| control outputs after reset, four-state | never unknown | none unknown in 2,966 `core_clk` and 589 `apb_clk` cycles | same run |
| endpoint correlation, 1,000 worst sign-off endpoints | at most 5% more optimistic at a stage | 37.0% at placement (miss), 1.8% after the tree, 0.1% at global route | `scripts/targets.py` on run 012's sign-off output |
| routed port-register clocks | reported | `core_clk` 117 registers, late arrival 583.7 to 654.8 ps at SS and 363.9 to 422.1 ps at FF; `apb_clk` 268 registers within 11.3 ps at SS | `scripts/targets.py` on run 012 |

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
- Scan chains stitched by location with buffered scan inputs and reordered
  by clock leaf, clock tree with SRAM taps, split slow leaves and port
  registers tapped to the mean arrival, global and detailed routing to zero
  violations, routed ECO, final views and GDS (runs 008 to 012); runs 011
  and 012 are `make signoff` on a clean checkout of the frozen RTL.
- Port-register skew of `core_clk` at sign-off (run 012).
- The register comparison with the RTL and the gate-level bench pass on run
  012's layout, as do DRC, LVS, IR drop and setup.
- The project's own checks: scan chain trace and shift, four-state run,
  flow targets, each shown failing on a bad input.
- The unknown soft symbols of the four-state run (576 or 577 of 864) are
  simulation pessimism, traced to six cells where synthesis merged the
  restart select of the correlator sums into their adders (design review
  V2). The four-state run judges control outputs only.

## What is open

- Every miss of run 012's sign-off run stands in `signoff/pending` with its
  figure and cause: hold at FF (-26.9 ps, four endpoints) and TT (-13.4 ps,
  two), and slew at SS (three pins in the output stage). The hold miss
  comes from the ECO's timing of the nets that it changed, fixed in commit
  e82ce75 and tried on run 012's routed database only. Two of the hold
  endpoints and the slew pins were not traced.
- The routed ECO routes the whole block again (91 minutes in run 012),
  since its incremental route stopped with DRT-1231 on untouched pins.
- Placement is too optimistic against sign-off for 37.0% of the 1,000
  worst endpoints (run 012; 26.7% in run 010, where 227 of 267 were
  correlator registers seen about 12 ps too good with the 70 ps margin).
  The largest gaps are clock-gate enables (up to 494 ps), whose gate the
  tree clocks early, and port registers, whose budgets follow the tree.
  Run 012's breakdown by unit was not made. Layer capacitance missed on M7
  (-12.2%); the value is corrected in the technology set-up and not rerun.
- The cell count is far above the planned 50,000: one lane is about 19,400
  cells against the 7,500 planned, so `LANES` is 5 (ten SRAMs), the lowest
  count allowed.
- The clock tree has 1.2 to 1.3 ns of insertion, from three levels of lane
  clock gating balanced with delay-buffer chains (design review V3).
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
