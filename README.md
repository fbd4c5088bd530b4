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

**Status: not signed off.** The design passes its testbench and coverage
and meets setup at SS after placement. The clock tree, routing, GDS and
the full sign-off have not run yet (see below).

## Targets and results

The table gives each target against its latest measurement, with the run
and commit that produced it.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per repetition | 2,016 | 2,016 | `signoff --only bench`, CI run on commit 2b26bfb |
| gap between occasions, cycles | 32 | 32 | same run |
| latency, west port to east port, cycles | at most 16, fixed | 16 | same run |
| tracking loop, cycles | at most 24 | 24 (spacing exercised at the ports) | same run |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | `signoff --only lock,design,bench,mutants,coverage`, build/lead/fun1, this commit |
| line and branch coverage | 90% | passed | `signoff --only coverage`, CI run on commit 2b26bfb |
| standard cells | about 50,000 | 116,158 with five lanes | runs/007_placement_met.rst, commit 33bd367 |
| starting utilization | 53% | 52.97% | run 007 |
| setup at SS after placement | WNS within 50 ps | +65.8 ps, TNS 0 (estimated wires, ideal clocks) | run 007 |
| hold before the clock tree | repaired later | -5.7 ps at SRAM address pins | run 007 |
| constraints, exceptions, taps before routing | clean | `signoff --early` passed | CI run on commit 2b26bfb, globally placed database |
| SLVT share, stage margins, correlation, IR drop | see specification | not measured yet | |

## What is closed

- Specification, interface, model, full RTL, testbench and constraints; the
  bench passes with its four figures (CI run on commit 2b26bfb).
- Floorplan, scan swap, SRAM slices, pins, grid and placement of the full
  design, with setup met at SS after placement (run 007).

## What is open

- The cell count is far above the planned 50,000: one lane is about 19,400
  cells against the 7,500 planned, so `LANES` is 5 (ten SRAMs), the lowest
  count allowed.
- Setup at SS meets after placement (+65.8 ps, run 007), but only with
  estimated wires and ideal clocks; no clock tree, routing or extraction has
  run.
- Two control mutants survive. One inverts `scale_k[0]` on the hold path
  that is taken only after 2,048 repetitions of one occasion, about 4.1
  million cycles, beyond the bench's time budget. The other holds
  `read_issue` of one accumulator SRAM low. It writes a stale word to the
  address being read in the same cycle, and no later read sees it before
  that word's own write-back, as long as the SRAM model returns the old
  content on a read that meets a write.
- Scan stitching, clock tree, routing, GDS, the full `signoff run` and the
  project's own sign-off scripts (scan shift, Icarus four-state run,
  correlation figures, SLVT share) have not run yet.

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
