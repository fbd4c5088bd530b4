# Sueca-PRD: grant-free PUSCH repetition detector

`prd` accumulates the repetitions of one grant-free NB-IoT or LTE-M uplink
occasion under several frequency-offset hypotheses at once, tracks each
hypothesis on its DMRS, ranks them at every repetition end, and streams the
soft symbols of the strongest one to the decoder. It is one flat block on
ASAP7, designed for 1.0 GHz at SS (0.63 V, 100 C), with five hypothesis lanes,
each with two 256 x 128 SRAMs (`fakeram_256x128`). The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed prd of run 021: SRAMs, cells by unit and the clock tree](doc/images/prd_routed.png)

The picture is the final layout of run 021: the ten SRAMs along the south
edge, standard cells coloured by unit, and the clock nets and tree cells in
black.

**Status: SIGNOFF PASS on run 021, the layout of the current RTL, with the endpoint correlation target missed after the clock tree.** Run 021
(runs/021_reset_handshakes.rst) is `make signoff NUM_CORES=8` on a clean
clone of 82a01e3, whose ECO and later stages ran at 4a90d86; no stage
input differs from the current commit. Its
sign-off gives **SIGNOFF PASS** with 27 checks passed, and the same
build run with the release bars (`signoff run --release`), after the
run's figures were recorded, gives SIGNOFF PASS with 28.
`lock` is N/A in the run's clone, which has no lock to compare with, and CI
compares it on every commit. Setup is +16.2 ps at SS, hold +8.1 ps at FF,
power 89.71 mW, IR drop 0.72% (VDD) and 0.74% (VSS); the hand-off views
are built and read back, and `tests/checks/run_gate.sh` passes. The
project's own `scripts/targets.py` misses the endpoint correlation after
the tree (9.6% against 5%), which stands in `signoff/pending`; placement
and global route meet it (0.0%).

Release 1.0 (commit 0d33df4, run 017) also signs off, but its `prd_cdc.sv`
carries two reset faults that commit 82a01e3 mends. With both resets at
their minimum length it can leave the core a setup that was never
committed, and an APB reset delivers the status snapshot taken before it
(interface specification, section 8). Run 021 is the layout to integrate.

## Targets and results

The table gives each target against its latest measurement, with the run
that produced it. Setup is at SS and hold at FF, in ps.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per repetition | 2,016 | 2,016 | run 021 sign-off `bench` |
| gap between occasions, cycles | 32 | 32 | same run |
| latency, west port to east port, cycles | at most 16, fixed | 16 | same run |
| tracking loop, cycles | at most 24 | 24 at every step load and retirement, measured at the lanes' registers | `tests/checks/run_track.sh`, commit 154fda0; 24 in run 021 sign-off `bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control (survivors 12, 94 and 97, verification plan section 7; 12 is caught by the status probe of `tests/checks/run_track.sh`, which the sign-off bench cannot hold) | run 021 sign-off `mutants` |
| line and branch coverage | 90% | 99.65% lines, 98.50% branches | run 021 sign-off `coverage` |
| standard cells | about 50,000 (the first estimate, six lanes; corrected to about 116,000 with five lanes, specification section 1.1) | 115,464 without buffers and ties, 123,499 in all after synthesis (one lane by submodule in specification section 1.1) | run 021 sign-off `size` |
| starting utilization | 53% | 52.86% on the fixed outline | run 021 floorplan report |
| die area | at most 58,421 um2 | 58,420.5 um2 (341.82 x 170.91 um) | run 021 sign-off `size` |
| setup after placement | WNS within 50 ps | +23.9 (estimated wires with the fitted resistance, ideal clocks with the gate and SRAM clock model, 80 ps margin) | run 021 placement report |
| setup and hold after the clock tree | met | +43.1 and +6.5 (hold at the layers' own resistance) | run 021 tree report |
| clock insertion at SS, rising edge | at most 500 ps | 307.9 to 469.5 ps | run 021 tree report |
| SRAM clock lead over the lane flops | 40 to 90 ps | 41.7 to 78.4 ps | run 021 tree report |
| delay-buffer chains after the tree | at most three in series (specification section 7.1) | longest 3, 33 delay buffers (27 trimmed) | run 021 tree report |
| hold buffers after the tree | well below 8,333 | 2,741 at the tree, 221 at global route and 95 in the ECO | run 021 |
| SRAM clock-pin slew | at most 60 ps | 44.6 to 45.5 ps at SS | run 021 tree report |
| global-route overflow | none | 0 (setup +20.0, TNS 0, hold +10.0) | run 021 |
| router violations | none | 0 after eight iterations (109.7 minutes); the ECO's full route 0 after seven (156.8 minutes) | run 021 |
| setup and hold, routed and extracted | met | +18.1 and +2.1 before the ECO, +24.8 and +10.0 after its repair (228 cells), +16.2 and +8.1 after its route | run 021, `flow/eco.tcl` |
| sign-off, `make signoff` on a clean checkout | SIGNOFF PASS | **SIGNOFF PASS**, 27 passed (28 with `--release`): setup +16.2 / +245.3 / +364.9 ps and hold +21.2 / +13.0 / +8.1 ps at SS / TT / FF, shift setup +679.3 ps at SS, power 89.71 mW, IR drop 0.72% (VDD) and 0.74% (VSS), slew worst 284.2 of 320 ps, DRC, LVS and routing clean; `lock` N/A in the clone | run 021 |
| earlier sign-off runs | SIGNOFF PASS | release 1.0 (run 017, commit 0d33df4) passed with 27 checks, 28 with `--release`; runs 009 to 016 failed or passed only with an updated pending list | runs/README.rst and the records |
| SLVT share | at most 35% of cells | 32.47% on the final database | `scripts/targets.py` on run 021 |
| stage setup margins | at most 8% of the period | 8%, 4%, 2% (place, tree, global route) | `scripts/targets.py` on run 021 |
| layer capacitance, estimate against extraction | within 10% | M2 +2.5%, M3 +5.7%, M4 +9.9%, M5 +0.9%, M6 +1.3%, M7 +3.9% | `scripts/targets.py` on run 021 |
| endpoint correlation, 1,000 worst sign-off endpoints | at most 5% more optimistic at a stage | 0.0% at placement, 9.6% after the tree (miss), 0.0% at global route; the 96 optimistic endpoints after the tree all lie in lane 1's accumulator and start at one register whose output net has 30 sinks, with a data path 49.6 ps longer at sign-off (median) | `scripts/targets.py` and `scripts/endpoint_delta.py` on run 021 |
| estimated against extracted wire delay | (flow figure) | 1.05 over 301,612 sinks with the fitted resistance; 1.37 at 32 sinks and more, 0.73 to 0.74 at one to three | `scripts/wire_fit.py` on run 021 |
| routed port-register clocks | reported | `core_clk` port registers at 377.8 to 404.7 ps at SS and 237.4 to 259.0 ps at FF; `apb_clk` 202.0 to 224.0 ps at SS | `scripts/targets.py` on run 021 |
| port-register skew, `core_clk` | at most 50 ps from the mean | 24.9 ps at SS, 20.3 at TT, 19.8 at FF, 0 of 124 over | run 021 sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | 52.8 ps | run 021 sign-off `clocks` |
| scan chains | eight, every flop but the synchronizers | 5 x 1,665, 2 x 1,666 and 387; shift passes on every chain | run 021 scan report, `tests/checks/run_gate.sh` on run 021's final netlist |
| control outputs after reset, four-state | never unknown | none unknown (the four-state run passes on the final netlist) | `tests/checks/run_gate.sh` on run 021 |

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
(verification plan, section 8). A second change, of function, mends the
reset handshakes of the clock-domain crossings (82a01e3), after bench
cases of both resets at their minimum length and of either reset inside a
transfer failed on the frozen handshakes; `make check-frozen` therefore
reports `prd_cdc` not equivalent (verification plan, section 8.6). CI runs the bench, mutants and coverage on
every commit.

## What is closed

- Specification, interface, model, full RTL, testbench and constraints; the
  bench passes with its four figures, and mutants and coverage pass. The
  planned size is corrected to the trial synthesis (five lanes, about
  116,000 cells), with one lane by submodule (specification section 1.1).
- Reset handshakes of the setup and status crossings (82a01e3): after its
  own reset each receiving side takes a request only once it has seen it
  low, the APB side neither copies nor acknowledges a status request while
  it sees the core reset, and the core's first snapshot after a core reset
  waits for the reset's end to cross back (specification 5.1). The bench
  lowers both resets in one instant at their minimum length, from its
  reset state and from random start states at boot, and either reset in
  each cycle of a setup and a status transfer (verification plan, section
  3.1); these cases fail on release 1.0's `prd_cdc.sv` and pass on the
  current RTL, whose layout is run 021. The copy side's rule in core reset
  is checked inside the RTL by `tests/checks/run_track.sh`, and fails on a
  planted fault.
- The interface specification gives every outcome that it had left open
  or stated twice: `LEADER` and `RANK` at a ranking and an occasion start,
  bits outside the fields, the drop order by tag, the antenna 1 RE in the
  cycle of a drop order, the age of a status read and the time of a
  transfer.
- One-level clock gating, proved equal to the frozen RTL in nine modules,
  with 24 of 24 bench runs equal in lockstep, and bench cases for a lane
  retired in one occasion and reused in the next and for a core reset
  while a lane is retired (`lane_reuse`, `reset_retired`).
- The tracking loop measured at the lanes' step and enable registers: 24
  cycles at every load and retirement, the specification's limit.
- Floorplan on the fixed outline with `core_clk` on the north edge, scan
  swap, SRAM slices, pins, grid, placement with the fitted wire estimate
  and the clock model of gates and SRAMs, scan chains stitched by location,
  a clock tree with a gate copy for each SRAM that meets every tree target
  of the specification (section 7.1), global and detailed routing to zero
  violations, routed ECO with a full route, final views and GDS (run 021).
- Sign-off of run 021, `make signoff` on a clean clone of the current RTL:
  setup and hold at every corner in both modes, slew and capacitance,
  port-register skew, crossings, register comparison with the RTL, netlist
  equivalence, gate-level bench, DRC, LVS, IR drop and power. Release 1.0
  (run 017) signs off as well, with the reset faults.
- Hand-off views (`make views`): abstract LEF, netlists with and without
  supplies, SPEF, plain SDC of both modes and Liberty models at SS, TT and
  FF, each read back; built and checked on run 021's final database.
- Layer capacitance on M2 to M7 within 10% (M4 +9.9% the largest), and
  endpoint correlation at placement and at global route (0.0%) (run 021).
- The project's own checks: scan chain trace and shift, four-state run,
  flow targets, tracking loop, frozen-RTL comparison and view read-back,
  each shown failing on a bad input. The tree targets are checked by
  `scripts/targets.py` from the tree report, and the ECO route's checks
  (no clock net freed, no net outside the set, every kept wire unchanged)
  and the hold estimate's resistance each fail on a planted input
  (`tests/checks/run.sh`).
- Design review V2 (four-state pessimism), V8 and V9 (reset handshakes)
  and the review of the revised plan, C1 to C8, each with its test or run
  (doc/design_review.rst).
- Control mutants 107 and 109 (a lane's estimate loading in every cycle)
  are caught by the bench case `estimate_gap` (889c93b): 18 of 20 in
  control, the two survivors explained in the verification plan.

## What is open

- Endpoint correlation after the tree misses: 9.6% against 5% in run 021
  (`signoff/pending`, row `targets`). The 96 optimistic endpoints all lie
  in lane 1's accumulator, whose data paths are 49.6 ps longer at sign-off
  (median) while sign-off's skew is 11.4 ps kinder. All start at one
  register, `g_lane[1].lane/derotate/side_out[16]`, whose inverted output
  drives 30 gates on one net, a fanout at which the fitted estimate is
  still short. No fix has been tried. Placement and global route meet the
  target (0.0%).
  Attempts so far: the clock model (run 014), the 80 ps margin (run 016),
  the delay-buffer fix (run 017), the fitted resistance (runs 018 to 021),
  the clock model from leaf depth (runs 020 and 021).
- A whole `make signoff` takes about seven and a half hours on eight
  threads: in run 021 the detailed route took 117 minutes and the ECO's
  full route 157. The incremental ECO route keeps every wire outside the
  changed cells, their neighbours and the nets over them, but cannot pass
  its own rule on this block: in run 020, 1,319 of the 1,378 violations
  left named only kept wires, all but one with a clock net, and
  `drt::check_drc` reports 1,149 violations of its own on the clean routed
  database read back (runs/020_release_1_1.rst, section 5). The full route
  stays the default.
- A core reset that withdraws a status request in the cycle after it was
  raised cannot be shown at the ports in a simulation without delays; the
  handshake is designed against it (verification plan, section 3.1).
- Sign-off's mutant check keeps mutant 12 (the core-reset term of the
  status copy's strobe) as a survivor: no port shows it, and the probe of
  `tests/checks/run_track.sh` that catches it reaches inside the RTL,
  which the sign-off bench refuses (verification plan, section 7).
- Two control mutants survive (verification plan, section 7): one needs
  more than 2,048 repetitions of one occasion, about 4.1 million cycles,
  beyond the bench's time; the other changes no output for any input with
  an SRAM model that returns the old word on a read that meets a write.
- The flow, the targets, the routed picture, the views and CI's flow steps
  take the block's names from its settings file. The checks of this block's
  RTL, netlists and records, and the period check of the technology set-up,
  still name its clocks, ports, modules and period (doc/flow.rst, section 4).
- The ASAP7 set-up has no metal fill rules, so the GDS view carries no fill.
- The RTL bench starts from zeros; the sign-off command's gate-level runs
  repeat every bench run from three random start states and from all ones
  at boot (verification plan, section 6).
- The fitted wire estimate is right on the whole but not by fanout: on
  run 021's final database `scripts/wire_fit.py` gives 1.05 over 301,612
  sinks, 1.37 on nets of 32 sinks and more (the estimate short) and 0.73
  on nets of two and three (the estimate long).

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
| `make lane-density` | placement density over each lane column of the final database (`ODB=` for another) |
| `bash tests/checks/run_track.sh` | the tracking loop measured at the lanes' registers and the status crossing's rule in core reset, each also on a planted fault |
| `bash tests/checks/run_gate.sh NETLIST` | scan shift and four-state runs on a netlist, and on planted faults |
| `BLOCK=prd python3 scripts/targets.py` | the flow targets that the sign-off command does not measure |
| `python3 scripts/wire_fit.py` | estimated against extracted wire delay of every sink on the final database, by fanout (sets the estimate's resistance factor, doc/flow.rst 2.3) |
| `scripts/endpoint_paths.tcl`, `scripts/endpoint_delta.py` | a stage's slack against sign-off's, split into data path and clock skew (runs/correlation.rst 6.4); with `ENDPOINT_REACH` and `--reach`, where the optimistic paths run |
| `python3 scripts/eco_violations.py REPORT FREED` | the ECO route's violations by type, layer and whether they name freed or kept nets |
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
