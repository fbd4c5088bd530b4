# Sueca-PRD: grant-free PUSCH repetition detector

`prd` accumulates the repetitions of one grant-free NB-IoT or LTE-M uplink
occasion under several frequency-offset hypotheses at once, tracks each
hypothesis on its DMRS, ranks them at every repetition end, and streams the
soft symbols of the strongest one to the decoder. It is one flat block on
ASAP7, designed for 1.0 GHz at SS (0.63 V, 100 C), with five hypothesis lanes,
each with two 256 x 128 SRAMs (`fakeram_256x128`). The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed prd of run 017: SRAMs, cells by unit and the clock tree](doc/images/prd_routed.png)

The picture is the final layout of run 017: the ten SRAMs along the south
edge, standard cells coloured by unit, and the clock nets and tree cells in
black. Runs 019, 020 and 021, which stopped in the ECO route, have their detailed
routes drawn the same way in doc/images/prd_run019_route.png
(runs/019_incremental_eco.rst, section 7), doc/images/prd_run020_route.png
(runs/020_release_1_1.rst, section 3) and doc/images/prd_run021_route.png
(runs/021_reset_handshakes.rst, section 3, the mended RTL).

**Status: release 1.0 at commit 0d33df4; SIGNOFF PASS, with the endpoint correlation target not met, and with two reset faults in its clock-domain crossings that commit 82a01e3 mends.** With both resets at their minimum length,
release 1.0 can leave the core a setup that was never committed, and an APB
reset delivers the status snapshot taken before it. The mended RTL passes
the bench, whose new reset cases fail on release 1.0's `prd_cdc.sv`
(50d43db). Its layout is run 021 (runs/021_reset_handshakes.rst), `make
signoff` from a clean checkout of 82a01e3: placement, tree and global
route met their margins and every tree target, the detailed route ended
with no violation, and the ECO repaired 228 cells; its full ECO route, the
final stage and sign-off did not run, because the run was stopped in the
third iteration of that route. Until a run of the mended RTL signs off,
release 1.0 is the latest signed-off layout, with the faults. Run 017 is
`make signoff` on a clean checkout of 0d33df4 (runs/017_release.rst). Its
sign-off gives **SIGNOFF PASS** with 27 checks passed, and the same build
run with the release bars (`signoff run --release`) gives SIGNOFF PASS
with 28; `lock` is N/A in the run's clone, which has no lock to compare
with, and CI compares it on every commit. Setup is +21.4 ps at SS, hold
+0.7 ps at FF (met with no margin to spare), power 90.94 mW, IR drop 0.71%
on each rail; the hand-off views are built and read back, and
`tests/checks/run_gate.sh` passes. Against every target of the
specification the block is not closed: the project's own
`scripts/targets.py` misses the endpoint correlation at placement (25.9%)
and after the tree (17.3%) against 5%, which stands in `signoff/pending`
with its attempts. The tree's 40 delay buffers, at most three in series,
meet the tree targets of the specification (section 7.1), which replaced
the earlier target of none after release 1.0. Commits after 0d33df4 change
the flow's wire estimate (d9ad0da, judged to global route in run 018),
repair hold at the tree with the unscaled wire resistance (f4bedcc), add
scripts and update the records; the release's figures are those of
0d33df4.

Run 020 (runs/020_release_1_1.rst) is `make signoff` on a clean checkout
of daa6aaf, with every change of the release 1.1 work: the fitted wire
estimate, hold at the layers' own resistance, the clock model from the
gates' leaf depth (49103e3) and the limit of three delay buffers in series
(a69bcaa). It met every tree target of the specification (longest chain
3, insertion 302.4 to 469.6 ps, SRAM lead 45.2 to 68.6 ps) and routed with
no violation. It was stopped in the ECO route and resumed with the
incremental ECO route of 0d8abd8, which failed: 1,319 of the 1,378
violations left name only kept wires (all but one with a clock net),
and the router reports 1,149 other violations when it checks the clean
routed database read back into a new session. So the run has no sign-off, and release 1.0 stands. Run 019 (runs/019_incremental_eco.rst)
stopped in its ECO route as well.

## Targets and results

The table gives each target against its latest measurement, with the run
that produced it. Setup is at SS and hold at FF, in ps.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per repetition | 2,016 | 2,016 | `signoff --only lock,design,bench,mutants,coverage`, commit 50d43db (CI) |
| gap between occasions, cycles | 32 | 32 | same run |
| latency, west port to east port, cycles | at most 16, fixed | 16 | same run |
| tracking loop, cycles | at most 24 | 24 at every step load and retirement, measured at the lanes' registers | `tests/checks/run_track.sh`, commit 154fda0 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control (survivors 12, 94 and 97, verification plan section 7; 12 is caught by the status probe of `tests/checks/run_track.sh`, which the sign-off bench cannot hold) | `signoff --only lock,design,bench,mutants,coverage`, commit 50d43db (CI) |
| line and branch coverage | 90% | 99.65% lines, 98.50% branches | same run |
| standard cells | about 50,000 (the first estimate, six lanes; corrected to about 116,000 with five lanes, specification section 1.1) | 115,507 with five lanes (run 013); 116,313 for the frozen RTL (run 012), one lane 19,353, of which the DMRS correlator 11,486 | runs/013_one_level_gating.rst; specification section 1.1 |
| starting utilization | 53% | 52.87% on the fixed outline | run 017 floorplan report (as run 016) |
| die area | at most 58,421 um2 | 58,420.5 um2 (341.82 x 170.91 um) | run 017 sign-off `size` |
| setup after placement | WNS within 50 ps | +39.5 (estimated wires, ideal clocks with the gate and SRAM clock model, 80 ps margin); +51.2 with the fitted wire resistance of d9ad0da (run 018); +37.6 with it from a clean checkout (run 019); -23.3 with the clock model of 49103e3, which leads each gate by its leaf depth (run 020); +23.9 with the mended RTL (run 021) | run 017, runs/018_estimate_resistance.rst, runs 019 and 020, run 021 |
| setup and hold after the clock tree | met | +42.0 and +8.2 (run 017); -1.8 and +7.0 with hold at the layers' own resistance (run 019, on a clock-gate enable path clocked 250 ps before its launching register); -0.6 and +6.1 (run 020, on the same kind of path); +43.1 and +6.5 (run 021) | run 017, run 019 and run 020 tree reports, run 021 |
| clock insertion at SS, rising edge | at most 500 ps | 278.7 to 474.7 ps (met; run 016: 318.3 to 518.3); 326.7 to 498.0 ps in run 019; 302.4 to 469.6 ps in run 020; 307.9 to 469.5 ps in run 021 | run 017, run 019 and run 020 tree reports, run 021 |
| SRAM clock lead over the lane flops | 40 to 90 ps | 43.5 to 83.5 ps; 54.2 to 79.9 ps in run 019; 45.2 to 68.6 ps in run 020; 41.7 to 78.4 ps in run 021 | run 017, run 019 and run 020 tree reports, run 021 |
| delay-buffer chains after the tree | at most three in series (specification section 7.1) | longest 3, 40 delay buffers in 21 groups (met, run 017); longest 4, 46 in 22 groups (miss, run 019); longest 3, 35 delay buffers, with the limit of a69bcaa in a tree-stage trial on run 019's scan database; longest 3, 30 delay buffers (met, run 020); longest 3, 33 delay buffers (met, run 021) | run 017, run 019 and run 020 tree reports, run 021 |
| hold buffers after the tree | well below 8,333 | 2,180 at the tree and 313 at global route (run 017); 2,181 and 203 with hold at the layers' own resistance (run 019); 2,281 and 367 (run 020); 2,741 and 221 (run 021) | runs 017, 019 and 020, run 021 |
| SRAM clock-pin slew | at most 60 ps | 44.3 to 45.0 ps at SS; 44.6 to 45.5 ps in run 021 | run 017 tree report, run 021 tree report |
| global-route overflow | none | 0 (setup +2.6, TNS 0, hold +9.9, run 017); 0 (setup +8.0, TNS 0, hold +10.0, run 019); 0 (setup +20.0, TNS 0, hold +10.0, run 021) | run 017, run 019, run 021 |
| router violations | none | 0 after five iterations (77 minutes); the ECO's full route 0 after seven (124 minutes) (run 017). Run 019: 0 after five iterations (96 minutes); the incremental ECO route left 2,875 after its second step (55 minutes) and did not finish | run 017, run 019 |
| setup and hold, routed and extracted | met | +16.2 and +3.3 before the ECO; +16.2 and +10.0 after its repair (270 cells) (run 017); +15.9 and +0.8 before, +15.9 and +10.0 after its repair (294 cells) (run 019) | run 017 and run 019, `flow/eco.tcl` |
| sign-off, `make signoff` on a clean checkout | SIGNOFF PASS | **SIGNOFF PASS**, 27 passed (28 with `--release`): setup +21.4 / +238.5 / +346.1 ps and hold +17.1 / +7.7 / +0.7 ps at SS / TT / FF, shift setup +645.3 ps at SS, power 90.94 mW, IR drop 0.71% (VDD) and 0.71% (VSS), slew worst 298.5 of 320 ps, DRC, LVS and routing clean; `lock` N/A in the clone | run 017, commit 0d33df4 (release 1.0) |
| earlier sign-off runs | SIGNOFF PASS | runs 009 to 016 failed or passed only with an updated pending list; their verdicts are in runs/README.rst and their records | runs/ |
| SLVT share | at most 35% of cells | 32.54% on the final database | `scripts/targets.py` on run 017 |
| stage setup margins | at most 8% of the period | 8%, 4%, 2% (place, tree, global route) | `scripts/targets.py` on run 017 |
| layer capacitance, estimate against extraction | within 10% | M2 +2.6%, M3 +4.8%, M4 +9.1%, M5 +3.3%, M6 -2.5%, M7 -2.6% | `scripts/targets.py` on run 017 |
| port-register skew, `core_clk` | at most 50 ps from the mean | 29.3 ps at SS, 19.3 at TT, 15.6 at FF, 0 of 124 over | run 017 sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | 53.9 ps | run 017 sign-off `clocks` |
| scan chains | eight, every flop but the synchronizers | 7 x 1,664 or 1,665 and 386; shift passes on every chain | run 017 tree log, `tests/checks/run_gate.sh` on run 017's final netlist |
| control outputs after reset, four-state | never unknown | none unknown (the four-state run passes on run 017's final netlist) | `tests/checks/run_gate.sh` on run 017 |
| endpoint correlation, 1,000 worst sign-off endpoints | at most 5% more optimistic at a stage | 25.9% at placement (miss), 17.3% after the tree (miss; run 016: 25.8%), 0.0% at global route; after the tree the whole miss is the estimate's wire delay, which d9ad0da corrects (measured to global route only, run 018) | `scripts/targets.py` and `scripts/endpoint_delta.py` on run 017 |
| estimated against extracted wire delay | (flow figure) | 1.47 times short over 301,216 sinks of run 017 (1.46 in run 016), the factor of d9ad0da | `scripts/wire_fit.py` on run 017 |
| routed port-register clocks | reported | `core_clk` port registers at a mean of 371.1 ps at SS (47.5 ps spread) and 236.5 ps at FF; `apb_clk` 201.1 ps at SS | `scripts/targets.py` on run 017 |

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

- Reset handshakes of the setup and status crossings (82a01e3): after its
  own reset each receiving side takes a request only once it has seen it
  low, the APB side neither copies nor acknowledges a status request while
  it sees the core reset, and the core's first snapshot after a core reset
  waits for the reset's end to cross back (specification 5.1). The bench
  lowers both resets in one instant at their minimum length, from its
  reset state and from random start states at boot, and either reset in
  each cycle of a setup and a status transfer (verification plan, section
  3.1); these cases fail on release 1.0's `prd_cdc.sv` and pass on
  82a01e3. The copy side's rule in core reset is checked inside the RTL
  by `tests/checks/run_track.sh`, and fails on a planted fault.
- The interface specification gives every outcome that it had left open
  or stated twice: `LEADER` and `RANK` at a ranking and an occasion start,
  bits outside the fields, the drop order by tag, the antenna 1 RE in the
  cycle of a drop order, the age of a status read and the time of a
  transfer.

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
- Floorplan on the fixed outline with `core_clk` on the north edge, scan
  swap, SRAM slices, pins, grid and placement with the clock model of gates
  and SRAMs (run 017).
- Scan chains stitched by location, clock tree with a gate copy for each
  SRAM (insertion 278.7 to 474.7 ps, SRAM lead 43.5 to 83.5 ps, slew 45.0
  ps in run 017), global and detailed routing to zero violations, routed
  ECO with a full route, final views and GDS.
- Release 1.0: run 017 is `make signoff` on a clean checkout of commit
  0d33df4 and its sign-off gives SIGNOFF PASS, also with the release bars.
- Hand-off views (`make views`): abstract LEF, netlists with and without
  supplies, SPEF, plain SDC of both modes and Liberty models at SS, TT and
  FF, each read back; built and checked on run 017's final database.
- Setup and hold at every corner in both modes, slew and capacitance,
  port-register skew, register comparison with the RTL, netlist
  equivalence, gate-level bench, DRC, LVS, IR drop (0.71% on each rail)
  and power (90.94 mW) at sign-off (run 017). Run 014's slew and
  port-skew misses are gone; the weak-driver rule (7fd422f) and the SRAM
  gate copies (577f3f1) were the fixes.
- Layer capacitance on M2 to M7 within 10% (M4 +9.1% the largest), and
  endpoint correlation at global route (0.0%) (run 017).
- The project's own checks: scan chain trace and shift, four-state run,
  flow targets, tracking loop, frozen-RTL comparison and view read-back,
  each shown failing on a bad input.
- Design review V2 (four-state pessimism) and the review of the revised
  plan, C1 to C8, each with its test or run (doc/design_review.rst).
- Control mutants 107 and 109 (a lane's estimate loading in every cycle)
  are caught by the bench case `estimate_gap` (889c93b): 18 of 20 in
  control, the two survivors explained in the verification plan.
- Every tree target of the specification (section 7.1), the limit of
  three delay buffers in series included, met from a clean checkout with
  the clock model and the fitted estimate (run 020's tree report); the
  block routes with no violation with them (run 020's detailed route).
  Not yet carried to a sign-off.
- The tree targets of the specification (section 7.1) are checked by
  `scripts/targets.py` from the tree report, and the ECO route's checks
  (no clock net freed, no net outside the set, every kept wire unchanged)
  and the hold estimate's resistance each fail on a planted input
  (`tests/checks/run.sh`).

## What is open

- The layout of the mended reset handshakes (run 021) has no sign-off
  yet; release 1.0's layout, the latest signed off, carries the faults.
  A whole `make signoff` takes about seven hours on eight threads (run
  021: 3 hours 52 minutes to the end of the detailed route; its full ECO
  route had run 133 minutes and two of its iterations when it was
  stopped).
- A core reset that withdraws a status request in the cycle after it was
  raised cannot be shown at the ports in a simulation without delays; the
  handshake is designed against it (verification plan, section 3.1).
- Sign-off's mutant check keeps mutant 12 (the core-reset term of the
  status copy's strobe) as a survivor: no port shows it, and the probe of
  `tests/checks/run_track.sh` that catches it reaches inside the RTL,
  which the sign-off bench refuses (verification plan, section 7).
- Endpoint correlation misses at placement (25.9%) and after the tree
  (17.3%) against 5% in run 017 (`signoff/pending`, row `targets`), the
  latest run with a sign-off. After the tree the whole miss is the
  placement estimate's wire delay on many-sink nets (51.7 ps median), which
  the fitted resistance of d9ad0da corrects; runs 019 and 020 carry it but
  reached no sign-off. At placement the rest is clock skew between gated
  branches (83.3 ps median in run 017). The clock model of 49103e3 gives
  each gate its leaf depth and every latency the 5% derate; on run 019's
  placement against its own tree it took the optimistic endpoints from 50
  to 21 of 2,598 (runs/correlation.rst, section 6.7). The tree still leaves
  its register groups 25 ps rms apart. Attempts so far: the clock model
  (run 014), the 80 ps margin (run 016), the delay-buffer fix (run 017),
  the fitted resistance (runs 018 and 019), the clock model from leaf depth
  (judged on run 019 only).
- Clock tree: run 020 met every tree target with the limit of a69bcaa
  (longest chain 3, 30 delay buffers, 24 trimmed). The clock model gives
  the gates' leaf depth within 6.0 ps rms on its tree, but not the spread
  of the register groups (sd 21.4 ps), and setup missed its stage margins
  on clock-gate enable paths at placement (-23.3 ps) and global route
  (+3.3 ps against 20), where global route also put in 367 hold buffers
  (run 019: 203). A placement started with each lane over its SRAMs
  (PLACE_LANE_SEED) was worse on every figure and stays off.
- Routed ECO: the incremental route keeps every wire outside the changed
  cells, their neighbours and the nets over them, and never unroutes a
  clock net; it raised no DRT-1231 in runs 019 and 020. It cannot pass its
  own rule on this block: in run 020, after eight steps (124 minutes, as
  long as a full route), 1,319 of the 1,378 violations left named only
  kept wires, all but one with a clock net (mostly the gated subtrees'
  roots against the supply rails), and `drt::check_drc` reports 1,149 violations of its own on the
  clean routed database of the same run read back, none of them the same
  (runs/020_release_1_1.rst, section 5). The next attempt is a pass rule
  on the violations that name a freed net, with the rest listed and left
  to the sign-off deck. The full route (124 minutes in run 017) stays the
  default, and its routed timing check and second round have not yet run
  to the end.
- Hold at FF is +0.7 ps at sign-off (run 017): met, with no margin. The ECO
  read +10.0 ps on the first route's extraction before its full re-route.
- The flow, the targets, the routed picture, the views and CI's flow steps
  take the block's names from its settings file. The checks of this block's
  RTL, netlists and records, and the period check of the technology set-up,
  still name its clocks, ports, modules and period (doc/flow.rst, section 4).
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
