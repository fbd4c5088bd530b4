.. ===========================================================================
.. 021_reset_handshakes.rst: layout of the mended reset handshakes
.. ===========================================================================

======================================================
Run 021: layout of the mended reset handshakes
======================================================

1 Run
=====

``make signoff NUM_CORES=8`` started at 00:15 in a fresh clone of commit
``82a01e3`` with an empty build folder. Against run 020 (``daa6aaf``) the
only change of an input before the ECO is ``rtl/prd_cdc.sv``: each
receiving side of the setup and status handshakes takes a request only
after it has seen the request low after its own reset, the APB side neither
copies nor acknowledges a status request while it sees the core reset, and
the core takes its first snapshot after a core reset only once the reset's
end has crossed back (specification 5.1). Release 1.0 (``0d33df4``, run
017) carries the faults that this change mends. With both resets at their
minimum length the core could leave reset while the APB reset's withdrawal
of the setup request was still in its synchronizer, capture a set that the
APB reset had withdrawn, and report ``CORE_CONFIGURED`` without
``COMMITTED`` (at power-up with a random set). An APB reset left the core's
status request standing, so the first copy after it was the snapshot taken
before it and the next snapshot set ``IRQ_STATUS`` bits for every count
that had moved during the reset. The bench of ``50d43db`` fails on the
former ``prd_cdc.sv`` in ``reset_core`` and ``reset_apb`` and passes on
``82a01e3`` (verification plan, section 3.1).

While the route ran, the clone was brought to ``4a90d86`` (``82a01e3``
with the interface and specification text of ``77a6c71`` and the ECO
setting of ``4a01eae`` and ``4a90d86``), which changes no input of the
stages before the ECO. The ECO therefore ran with one repair round
(``ECO_REPAIR_ROUNDS = 1``, doc/flow.rst). The first ECO route was stopped
at 06:30 (section 5), and ``make signoff NUM_CORES=8`` was started again in
the same clone at 07:27, so the ECO stage began again from ``5_route.odb``
and every later stage ran once. Before sign-off the clone was brought to
``afcf7cb``, whose changes to ``4a90d86`` are documents, the status probe
of ``tests/checks/run_track.sh`` and ``signoff/pending`` text, and no input
of a stage.

Stage times on eight threads (clock time of the databases):

==================  =========  =======
stage               finished   minutes
==================  =========  =======
synthesis           00:23      8
floorplan           00:26      3
global placement    01:06      40
detailed placement  01:24      18
scan chains         01:25      0
clock tree          01:48      23
global route        02:10      22
detailed route      04:07      117
ECO, started again  10:08      161
final and GDS       10:14      6
==================  =========  =======

The placement stages ran beside bench runs, a frozen-RTL comparison and
a CI run on the same machine, which may explain part of their longer time
(run 020: 32 and 10 minutes).

2 Placement and clock tree
==========================

Placement ends with setup +23.9 ps (TNS 0) against its 80 ps margin, hold
-34.7 ps (not repaired at this stage) and 30,850 um2 of cells and SRAMs
(run 020: -23.3 ps, 30,833 um2). The clock model gives the 223 gates a
lead of 82.1 to 164.7 ps (median 101.4 ps) and the registers 17.5 ps of
derate (``reports/place_clock_model.txt``). The repair put 3,689 buffers
on 1,173 nets for slew and capacitance, then 312 buffers for setup and
resized 1,001 cells (273 up, 728 to a faster threshold voltage), and
stopped with RSZ-0062 on the clock-gate enable paths from the core reset
synchronizer's ``hold2`` into the lanes' ``h_gate`` gates.

The tree stage gives (``reports/cts.txt``):

.. code-block:: text

   figure                                            min        max   target
   insertion, core_clk registers (11672)           307.9      469.5   at most 500
   insertion, SRAMs (10)                           307.9      352.9   at most 500
   SRAM lead over lane flops                        41.7       78.4   40 to 90
   SRAM clock-pin slew                              44.6       45.5   at most 60
   delay-buffer chains, longest                       18          3   at most 3 deep
   delay buffers left, tree builder's count           33         60
   delay buffers trimmed                              27
   hold slack, before and after repair             -66.8       10.0
   hold violations, before and after repair          894          0
   hold buffers inserted                            2741

Every tree target of the specification (section 7.1) is met. Setup after
the stage is +43.1 ps against its 40 ps margin and hold +6.5 ps with the
layers' own wire resistance, with 31,740 um2 of cells and SRAMs. The new
``apb_clk`` path from ``cdc/core_reset_sync/q`` into the enable of
``regs/status_gate`` has 149.8 ps of setup skew against a 5 ns period.

3 Global and detailed route
===========================

Global routing ends with no overflow, 974,327 um of wire, setup +20.0 ps
(TNS 0) against its 20 ps margin and hold +10.0 ps after 221 hold buffers
(run 020: +3.3 ps and 367), with 31,819 um2 of cells and SRAMs. The
weak-driver rule found 711 nets over its target, sized up 580 drivers and
buffered 131; the slew repair put 277 buffers on 146 nets.

Detailed routing ended at 04:07 with no violations after eight iterations
(26,916, 2,722, 1,425, 34, 6, 5, 5, 0) and no antenna violation, 776,801
um of wire and 1,215,539 vias, in 109.7 minutes in the router at a peak of
41.7 GB (run 020: seven iterations, 80.9 minutes). The second iteration
alone took about 45 minutes.

The picture below is this run's detailed route (``5_route.odb``) drawn by
``flow/picture.py`` with cells coloured by unit (``units``), from a DEF
written from the route database by ``write_def`` while the ECO ran.

.. image:: ../doc/images/prd_run021_route.png

4 ECO
=====

On the first route's extraction the ECO read setup +18.1 ps and hold
+2.1 ps at FF, one slew miss and 131 nets of x1 drivers over the
weak-driver target. It sized up 123 drivers and buffered 8 of those nets,
put 2 buffers on the slew miss and 95 hold buffers on 96 endpoints, 228
new or resized cells in all, leaving setup +24.8 ps and hold +10.0 ps
(``reports/eco_round1.txt``). The largest legalization move is 1.35 um
(``hold17734``); no cell was moved by tens of microns as in runs 019 and
020, where hold buffers at SRAM pins landed inside the SRAM row.

The ECO route (full scope) started at 04:17: 1,607 nets of the 716 cells
within four sites and one row of the changed ones, and 122,374 more signal
nets, 124,435 in all (``reports/5_eco_unrouted_round1.txt``), with the
1,879 clock nets kept.

5 ECO route
===========

The first ECO route needed longer than the first detailed route: its first
iteration ended at about 05:09 with 27,953 violations and its second at
about 06:14 with 3,533. It was stopped at 06:30 in the third iteration,
after 133 minutes, and the stage was started again from ``5_route.odb``.
The ECO repeated exactly (extracted +18.1 ps and +2.1 ps, the same 228
cells, the same 124,435 nets to route). The route ended with no violations
after seven iterations, in 156.8 minutes at a peak of 40.4 GB:

.. code-block:: text

   iteration     0      1      2    3   4   5   6
   violations  27953  3533   2548   46  3   3   0

It left 776,076 um of wire, 1,207,754 vias and no antenna violation. The
router changed the wires of 419 of the 1,879 kept clock nets
(``reports/5_eco_moved_wires_round1.txt``), which the full scope allows.
The routed check on the ECO's own extraction (``reports/eco_routed.txt``)
reads setup +16.2 ps and hold +8.1 ps at FF, no slew or capacitance
violation and 21 nets of x1 drivers over the weak-driver target, against
+24.8 and +10.0 before the route. The final database holds 124,939 netlist
instances and 31,828 um2 of cells and SRAMs (57%). The GDS was written at
10:14.

The README's picture, ``doc/images/prd_routed.png``, is this run's
``reports/prd_routed.png`` from ``flow/picture.py``.

6 Sign-off
==========

``make signoff`` ran ``signoff run signoff/prd.toml -j 8 --record`` in the
run's clone:

.. code-block:: text

   SIGNOFF PASS prd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock to compare
with; CI compares it on every commit. ``record`` wrote 17 figures to
``runs/signoff.csv`` and compared none. No row of ``signoff/pending``
covers a sign-off check. The figures, from the run's ``report.json``:

===================================  ================================  ======================
figure                               run 021                           run 017
===================================  ================================  ======================
setup, function mode, SS / TT / FF   +16.2 / +245.3 / +364.9 ps        +21.4 / +238.5 / +346.1
hold, function mode, SS / TT / FF    +21.2 / +13.0 / +8.1 ps           +17.1 / +7.7 / +0.7
setup, shift mode, SS                +679.3 ps                         +645.3
slew at SS, worst pin                284.2 ps (limit 320)              298.5
port skew of ``core_clk``, SS/TT/FF  24.9 / 20.3 / 19.8 ps (limit 50)  29.3 / 19.3 / 15.6
clock-pin slew at TT                 52.8 ps (limit 60)                53.9
IR drop, VDD / VSS                   0.72% / 0.74% (limit 3%)          0.71% / 0.71%
power at TT, workload                89.71 mW                          90.94
placed cells, cell area              124,929, 17,663 um2               124,492, 17,640
crossings found                      313                               312
excepted endpoints                   1,066                             1,062
wire                                 776,077 um, 1,207,754 vias        775,705 um, 1,214,958
===================================  ================================  ======================

The worst setup path runs from ``g_lane[1].lane/derotate/side_out[16]``
into ``g_lane[1].lane/accum/antenna[1].word_slot[1].slot_data[12]``. The
worst hold path, +8.1 ps at FF, runs from
``g_lane[0].lane/accum/pair_ant1[11]`` into
``g_lane[0].lane/accum/lane_out[76]``. The new synchronizer
``cdc/core_reset_back_sync`` is the one crossing more than in run 017
(six synchronizer crossings against five).
Worst IR drop is at ``delaybuf_27_core_clk`` (49.41, 70.47 um) on both
rails. Power splits into 8.1 mW clock, 8.1 mW sequential, 28.2 mW
combinational and 45.3 mW macro (the SRAM figures are estimates). The
mutant check keeps survivors 12, 94 and 97, as on CI (verification plan,
section 7), and the bench's four figures are those of CI: 2,016, 32, 16
and 24 cycles.

``signoff run signoff/prd.toml --release -j 6`` on the same build, into a
folder of its own and started before the recorded figures existed,
passed every other check and failed ``record``, which compared this run's
figures with run 017's in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1066, recorded as 1062 (within 0.02)
   SIGNOFF FAIL prd (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff`` had written run 021's figures to ``runs/signoff.csv`` by
then. The same command into a third folder, with those figures in place,
passed every check with the release bars, ``record`` included:

.. code-block:: text

   SIGNOFF PASS prd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

7 Views, gate-level checks and flow targets
===========================================

``make views`` wrote the abstract, both netlists, the SPEF, the SDC of
both modes and the Liberty models at SS, TT and FF, and read each back
(the abstract check: 223 pins, 223 ports, 0 failed; the model check: 0
failed). ``tests/checks/run_gate.sh`` on the final netlist: 5 passed, 0
failed (scan shift on the eight chains of 5 x 1,665, 2 x 1,666 and 387
flops and the four-state run pass, and each planted fault fails).

``scripts/targets.py`` exits 1 on the endpoint correlation after the tree:

.. code-block:: text

   TARGET slvt_pct 32.47 <=35 PASS
   TARGET margin_place_pct 8.0 <=8 PASS
   TARGET margin_cts_pct 4.0 <=8 PASS
   TARGET margin_grt_pct 2.0 <=8 PASS
   TARGET tree_insertion_ps 469.5 500 PASS
   TARGET tree_sram_lead_ps 41.7..78.4 40..90 PASS
   TARGET tree_sram_slew_ps 45.5 60 PASS
   TARGET tree_delay_chain 3 3 PASS
   TARGET optimistic_place_pct 0.0 <=5 PASS
   TARGET optimistic_cts_pct 9.6 <=5 FAIL
       largest: g_lane[1].lane/accum/antenna[1].word_slot[2].slot_data[2]$_DFF_P_/D 85.8 ps at the stage, 36.7 ps at sign-off
   TARGET optimistic_grt_pct 0.0 <=5 PASS
   TARGET capacitance_M2_pct +2.5 [-10,10] PASS
   TARGET capacitance_M3_pct +5.7 [-10,10] PASS
   TARGET capacitance_M4_pct +9.9 [-10,10] PASS
   TARGET capacitance_M5_pct +0.9 [-10,10] PASS
   TARGET capacitance_M6_pct +1.3 [-10,10] PASS
   TARGET capacitance_M7_pct +3.9 [-10,10] PASS

The endpoint correlation against run 017, the last sign-off before this
one, is given in the following table (share of the 1,000 worst sign-off
endpoints that the stage finds more than its margin better):

===============  =======  =======
stage            run 021  run 017
===============  =======  =======
placement        0.0%     25.9%
after the tree   9.6%     17.3%
global route     0.0%     0.0%
===============  =======  =======

``scripts/endpoint_paths.tcl`` on ``4_cts.odb`` and on the final database
with sign-off's SS parasitics, and ``scripts/endpoint_delta.py`` with the
40 ps margin, split the 96 endpoints after the tree:

.. code-block:: text

   96 of 1000 endpoints optimistic with a margin of 40 ps, 0 untimed at the stage
   endpoints     count          slack, stage - sign-off           data, sign-off - stage           skew, sign-off - stage
   optimistic       96        44.8 (   41.0 to    47.7)        49.6 (   45.8 to    52.4)       -11.4 (  -12.0 to    -9.6)
   all timed      1000         5.6 (   -8.3 to    38.9)         8.6 (   -9.2 to    45.7)        -4.7 (  -11.4 to     7.3)
   optimistic endpoints by unit:
     g_lane[1].lane/accum                96

Every optimistic endpoint lies in lane 1's accumulator, and the whole miss
is data path that sign-off finds longer, while its skew is kinder. With
``ENDPOINT_REACH`` on the final database, all 96 paths start at one
register, ``g_lane[1].lane/derotate/side_out[16]``, and are short (start
to end 17.7 um, median; 82.1 um through their cells). Its output is
inverted by an ``INVx5`` whose net drives 30 gates of the
accumulator, a net of the fanout at which the fitted estimate is still
short (below). The path was not timed stage by stage beyond these
figures, and the target stays in ``signoff/pending``.

``scripts/wire_fit.py`` on the final database with sign-off's SS
parasitics compares the placement estimate's Elmore wire delay, with the
fitted resistance, against the extracted one at every sink:

.. code-block:: text

   sinks               count     estimated     extracted   ratio
   all               301,612        296141        310718    1.05
   fanout 1           64,882         50724         37562    0.74
   fanout 2-3         93,914         22857         16689    0.73
   fanout 4-7         47,830         21631         18048    0.83
   fanout 8-15        52,222         68109         66883    0.98
   fanout 16-31       22,954         58805         70217    1.19
   fanout 32 and more   19,810         74015        101318    1.37

The single factor of ``d9ad0da`` takes the whole from 1.47 (run 017) to
1.05, but leaves nets of 32 sinks and more 1.37 short and nets of one to
three sinks about 0.74 long.

8 Not done or not checked
=========================

* ``scripts/targets.py`` fails on the endpoint correlation after the tree
  (section 7), so ``make signoff`` exits 1, as it did for run 017.
* The one net behind the optimistic endpoints after the tree was found,
  but its delay was not compared stage by stage, and no fix was tried.
* The ECO used one repair round (``ECO_REPAIR_ROUNDS = 1``); the routed
  check after the full route met both margins without a second.
* Placement stopped with RSZ-0062 on the clock-gate enable paths from the
  core reset synchronizer, although its worst slack (+23.9 ps) was within
  the specification's 50 ps.
* A whole ``make signoff`` took about seven and a half hours of clock time
  here, counting the first, stopped ECO route twice.
