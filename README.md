# Sueca-PRD: grant-free PUSCH repetition detector

`prd` accumulates the repetitions of one grant-free NB-IoT or LTE-M uplink
occasion under several frequency-offset hypotheses at once, tracks each
hypothesis on its DMRS, ranks them at every repetition end, and streams the
soft symbols of the strongest one to the decoder. It is one flat block on
ASAP7, designed for 1.0 GHz at SS (0.63 V, 100 C), with five hypothesis lanes,
each with two 256 x 128 SRAMs (`fakeram_256x128`). The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed prd of run 012: SRAMs, cells by unit and the clock tree](doc/images/prd_routed.png)

The picture is the final layout of run 012 (frozen RTL): the ten SRAMs along
the south edge, standard cells coloured by unit, and the clock nets and
tree cells in black.

**Status: not signed off, no release.** The latest sign-off run, run 012,
is `make signoff` on a clean checkout of the frozen RTL (commit f8e4de8):
SIGNOFF FAIL with 25 checks passed. Hold misses at FF by 26.9 ps on four
endpoints and at TT by 13.4 ps on two, and slew at SS by up to 5.6 ps on
three pins. Its clock tree had lane registers behind cascaded gates.

The RTL has since changed (commit 24bfc03): every clock gate takes the root
clock, with the AND of the enables of its former path, and the frozen and
new RTL are proved equivalent module by module (`make check-frozen`). Run
013 (commit 8a2d2b0, runs/013_one_level_gating.rst) is the first pass with
it. Its tree has 434 to 608 ps of insertion (run 012: 626 to 838 ps, rising
edge), 937 hold buffers and 47 delay buffers, but misses the 500 ps target,
clocks the SRAMs 11 to 14 ps after their flops instead of 40 to 90 ps
ahead, and leaves global routing at -49.2 ps of setup. It routed with no
violations; the extracted design reads setup -22.1 ps and hold -0.9 ps, and
the ECO's repair -8.5 ps and +10.0 ps. Its incremental route was still
running when this README was written. Fixes for the SRAM
taps and the clustering of the gates are in commit 8a99e3e and have not
run in a stage. Release 1.0 waits for a `make signoff` that passes.

## Targets and results

The table gives each target against its latest measurement, with the run
that produced it. Setup is at SS and hold at FF, in ps.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per repetition | 2,016 | 2,016 | `signoff --only lock,design,bench`, commit deedcbe |
| gap between occasions, cycles | 32 | 32 | same run |
| latency, west port to east port, cycles | at most 16, fixed | 16 | same run |
| tracking loop, cycles | at most 24 | 24 at every step load and retirement, measured at the lanes' registers | `tests/checks/run_track.sh`, commit 154fda0 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | `signoff --only lock,design,bench,mutants,coverage`, commit 760cea7 |
| line and branch coverage | 90% | 99.67% lines, 98.56% branches | same run |
| standard cells | about 50,000 (the first estimate, six lanes; corrected to about 116,000 with five lanes, specification section 1.1) | 115,507 with five lanes (run 013); 116,313 for the frozen RTL (run 012), one lane 19,353, of which the DMRS correlator 11,486 | runs/013_one_level_gating.rst; specification section 1.1 |
| starting utilization | 53% | 52.87% on the fixed outline | run 013 floorplan report |
| die area | at most 58,421 um2 | 58,420.5 um2 (341.82 x 170.91 um) | run 013 floorplan report |
| setup after placement | WNS within 50 ps | +64.4 (estimated wires, ideal clocks with the gate and SRAM clock model) | run 013 |
| setup and hold after the clock tree | met | -5.3 and -49.7 (217 endpoints left by hold repair) | run 013 |
| clock insertion at SS, rising edge | at most 500 ps | 433.7 to 607.8 ps to the registers (run 012: 626 to 838) | run 013 tree report |
| SRAM clock lead over the lane flops | 40 to 90 ps | -14.4 to -11.1 ps (miss; tap fix in 8a99e3e not run) | run 013 tree report |
| delay-buffer chains and hold buffers after the tree | none; well below 8,333 | 47 delay buffers, longest chain 6; 937 hold buffers (run 012: 165 and 8,333) | run 013 tree log |
| SRAM clock-pin slew | at most 60 ps | 44.3 ps | run 013 |
| global-route overflow | none | 0 (setup -49.2, hold +9.6) | run 013 |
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

The RTL was frozen at commit b32d792, after the full pass of runs 007 to 009
and the changes that its reports called for: the egress reset fix (design
review V1) and the removal of constant register bits (V5). After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. One such change followed: one-level
clock gating (24bfc03, design review V3) with the repeated product and
Booth rows moved into package functions (e9bd270). `make check-frozen`
compares the frozen RTL with the current one by a sequential equivalence
run of each changed module and a lockstep run of both on every bench case
(verification plan, section 8). CI runs the bench, mutants and coverage on
every commit.

## What is closed

- Specification, interface, model, full RTL, testbench and constraints; the
  bench passes with its four figures, and mutants and coverage pass. The
  planned size is corrected to the trial synthesis (five lanes, about
  116,000 cells), with one lane by submodule (specification section 1.1).
- One-level clock gating, proved equal to the frozen RTL in nine modules,
  with 24 of 24 bench runs equal in lockstep, and bench cases for a lane
  retired in one occasion and reused in the next and for a core reset
  while a lane is retired (`lane_reuse`, `reset_retired`).
- The tracking loop measured at the lanes' step and enable registers: 24
  cycles at every load and retirement, the specification's limit.
- Floorplan on the fixed outline, scan swap, SRAM slices, pins, grid and
  placement with the clock model of gates and SRAMs (run 013).
- Scan chains stitched by location, clock tree with SRAM taps, global and
  detailed routing to zero violations, routed ECO, final views and GDS
  (runs 008 to 012); runs 011 and 012 are `make signoff` on a clean
  checkout of the frozen RTL.
- Hand-off views (`make views`): abstract LEF, netlists with and without
  supplies, SPEF, plain SDC of both modes and Liberty models at SS, TT and
  FF, each read back; built and checked on run 012's final database.
- Port-register skew of `core_clk` at sign-off, register comparison with
  the RTL, gate-level bench, DRC, LVS, IR drop and setup (run 012).
- The project's own checks: scan chain trace and shift, four-state run,
  flow targets, tracking loop, frozen-RTL comparison and view read-back,
  each shown failing on a bad input.
- Design review V2 (four-state pessimism) and the review of the revised
  plan, C1 to C8, each with its test or run (doc/design_review.rst).

## What is open

- Sign-off: the misses of run 012 stand in `signoff/pending` with their
  figures: hold at FF (-26.9 ps) and TT (-13.4 ps), slew at SS (three pins
  in the output stage, traced to coupling that the full reroute of the ECO
  added), and the flow targets. No sign-off run has been made on the
  current RTL.
- The clock tree of run 013 misses its insertion target (607.8 ps against
  500), its SRAM lead (-14.4 to -11.1 ps against 40 to 90) and leaves 217
  hold endpoints unrepaired; global routing is at -49.2 ps. The SRAM tap
  and gate clustering fixes (8a99e3e) have not run in a stage, and the
  late arrival of the gates' clock pins (median 390 to 412 ps) is not
  traced.
- The incremental ECO route (`flow/eco_route.tcl`) has not completed on
  the full block. Its cause analysis found no pin whose access an ECO cell
  changed in run 012's database, so run 011's DRT-1231 stays untraced; the
  stage retries in new sessions with the named cells' nets freed.
- Endpoint correlation at placement was 37.0% in run 012 against 5%; of
  the 370 optimistic endpoints only 8 were gate enables, and 329 were lane
  registers with 92 to 280 ps of clock skew between cascaded branches
  (runs/correlation.rst). It has not been measured on run 013. Layer
  capacitance on M7 was corrected after run 012 and not rerun.
- The ASAP7 set-up has no metal fill rules, so the GDS view carries no fill.
- Two control mutants survive (verification plan, section 7): one needs
  more than 2,048 repetitions of one occasion, about 4.1 million cycles,
  beyond the bench's time; the other changes no output for any input with
  an SRAM model that returns the old word on a read that meets a write.
- The RTL bench starts from zeros; the sign-off command's gate-level runs
  repeat every bench run from three random start states and from all ones
  at boot (verification plan, section 6).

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
| `make signoff` | the whole flow to GDS, the hand-off views, then `signoff run` in both modes with `--record runs/signoff.csv`, the gate-level checks and the own targets |
| `make views` | hand-off views of the final database into `build/prd/views`, each read back |
| `make check-frozen` | the frozen RTL against the current one: equivalence run per module and lockstep bench |
| `bash tests/checks/run_track.sh` | the tracking loop measured at the lanes' registers, and on a planted late stage |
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
