.. ===========================================================================
.. 017_release.rst: release run, clean checkout of 0d33df4
.. ===========================================================================

============================================================
Run 017: release run, clean checkout of commit ``0d33df4``
============================================================

1 Run
=====

``make signoff NUM_CORES=8`` started at 12:03 in a fresh clone of commit
``0d33df4`` with an empty build folder. Against run 016 (``e00cd1d``) the
commit changes the tree stage only: delay buffers that the tree builder
puts inside a module are found by name (``c904344``, design review V6),
so that the stage counts and trims them, and ``signoff/pending`` no longer
holds the rows of run 014's slew and port-skew misses. Every stage before
the tree has the same inputs as in run 016, and gave the same results
(placement setup +39.5 ps, hold +0.2 ps, 30,798 um2).

Stage times on eight threads (clock time of the databases):

==================  =========  =======
stage               finished   minutes
==================  =========  =======
synthesis           12:09      6
floorplan           12:11      2
global placement    12:38      27
detailed placement  12:44      6
scan chains         12:44      0
clock tree          13:02      18
global route        13:26      24
detailed route      14:43      77
ECO                 14:54      11
ECO route           16:51      117
final and GDS       16:53      2
==================  =========  =======

The run to the GDS took 4 hours 50 minutes. The remaining steps of the
recipe (views, sign-off, gate-level checks, targets) ran from 16:54 side by
side with the same commands, and the sign-off command ran a second time
with ``--release`` into a folder of its own.

2 Clock tree
============

The tree stage gives the figures that trial C of run 016 gave on the same
scan database (run 016's record, section 7), to the picosecond:

.. code-block:: text

   figure                                            min        max   target
   insertion, core_clk registers (11667)           278.7      474.7   at most 500
   insertion, SRAMs (10)                           278.7      350.4   at most 500
   SRAM lead over lane flops                        43.5       83.5   40 to 90
   SRAM clock-pin slew                              44.3       45.0   at most 60 at typical
   delay buffers left, tree builder's count           40         55
   delay buffers trimmed                              15
   hold buffers inserted                            2180

Setup is +42.0 ps and hold +8.2 ps after the stage, with 31,680 um2 of
cells and SRAMs. Insertion meets the specification's 500 ps, and so does
the SRAM lead. Forty delay buffers in 21 groups remain, the longest three
deep, against none in the specification.

3 Global route
==============

Global routing ends with no overflow, 972,365 um of wire, setup +2.6 ps
(TNS 0) and hold +9.9 ps after 313 hold buffers (run 016: -26.2 ps, TNS
-88.8 ps, 284 hold buffers), with 31,791 um2 of cells and SRAMs. The
weak-driver rule found 691 nets over its target, sized up 542 drivers and
buffered 149; the slew repair put 339 buffers on 179 nets.

4 Detailed route
================

Detailed routing ended at 14:43 with no violations after five iterations
(25,708, 2,741, 1,383, 53, 0) and no antenna violation, 776,462 um of
wire, in 77 minutes (72.5 minutes in the router) at a peak of 42.1 GB
(run 016: seven iterations, 75 minutes, 777,427 um).

5 ECO
=====

On the first route's extraction the ECO (``flow/eco.tcl``) read setup
+16.2 ps and hold +3.3 ps, one slew or capacitance miss, and 125 nets of x1 drivers over the
weak-driver target. The ECO sized up 113 drivers, buffered 12 of those
nets, repaired the slew on 5 nets with 9 buffers and put in 136 hold
buffers, 270 new or resized cells in all, leaving setup +16.2 ps and hold
+10.0 ps with 31,805 um2 of cells and SRAMs. The ECO route (full scope)
then routed 123,955 nets again: the 537 nets without wires, those of the
1,760 cells beside the changed ones (3,018 nets), and every other signal
net (120,400).

6 ECO route, final stage and layout
===================================

The ECO route ended with no violations after seven iterations (27,215,
3,401, 2,545, 43, 5, 5, 0), 775,705 um of wire, in 124 minutes of the
stage (119.5 in the router) at a peak of 41.1 GB (run 016: 119 minutes).
The final database holds 124,502 netlist instances and 31,805 um2 of
cells and SRAMs (57%). The GDS was written at 16:53.

The picture below is this run's ``reports/prd_routed.png`` from
``flow/picture.py``.

.. image:: ../doc/images/prd_run017_routed.png

7 Sign-off
==========

``signoff run signoff/prd.toml -j 8 --record`` in the run's clone:

.. code-block:: text

   SIGNOFF PASS prd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock to compare
with; CI compares it on every commit. ``record`` wrote 17 figures to
``runs/signoff.csv`` and compared none. No row of ``signoff/pending``
covers a sign-off check. The figures, from the run's ``report.json``:

===================================  ================================  ======================
figure                               run 017                           run 016
===================================  ================================  ======================
setup, function mode, SS / TT / FF   +21.4 / +238.5 / +346.1 ps        +8.0 / +245.1 / +360.0
hold, function mode, SS / TT / FF    +17.1 / +7.7 / +0.7 ps            +26.2 / +15.4 / +8.5
setup, shift mode, SS                +645.3 ps                         +644.8
slew at SS, worst pin                298.5 ps (limit 320)              294.4
port skew of ``core_clk``, SS/TT/FF  29.3 / 19.3 / 15.6 ps (limit 50)  24.7 / 17.3 / 15.9
clock-pin slew at TT                 53.9 ps (limit 60)                52.7
IR drop, VDD / VSS                   0.71% / 0.71% (limit 3%)          0.64% / 0.68%
power at TT, workload                90.94 mW                          91.17
placed cells, cell area              124,492, 17,640 um2               124,911, 17,675
wire                                 775,705 um, 1,214,958 vias        776,581 um
===================================  ================================  ======================

The worst setup path runs from ``g_lane[4].lane/derotate/side_out[18]``
into ``g_lane[4].lane/dmrs_corr/s8_part_q[39]``, the pair of run 016's
worst path in another lane. The worst hold path, +0.7 ps at FF, runs from
``ingress/bcast[22]`` into ``g_lane[1].lane/entry_side[15]``; the ECO had
read +10.0 ps at FF on the first route's extraction, and the full ECO
route moved the wires of every signal net after it. Worst IR drop is at
``delaybuf_26_core_clk`` (49.41, 69.39 um) on both rails. Power splits
into 8.5 mW clock, 8.2 mW sequential, 28.6 mW combinational and 45.6 mW
macro (the SRAM figures are estimates).

``signoff run signoff/prd.toml --release -j 6``, on the same build into a
folder of its own, ran every check with the release bars:

.. code-block:: text

   SIGNOFF PASS prd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

8 Views, gate-level checks and flow targets
===========================================

``make views`` wrote the abstract, both netlists, the SPEF, the SDC of
both modes and the Liberty models at SS, TT and FF, and read each back
(``views exit 0``; the abstract check: 223 pins, 223 ports, supply pins on
M9, 0 failed). ``tests/checks/run_gate.sh`` on the final netlist: 5 passed,
0 failed (scan shift and four-state run pass, and each planted fault
fails).

``scripts/targets.py`` exits 1 on the endpoint correlation:

.. code-block:: text

   TARGET slvt_pct 32.54 <=35 PASS
   TARGET margin_place_pct 8.0 <=8 PASS
   TARGET margin_cts_pct 4.0 <=8 PASS
   TARGET margin_grt_pct 2.0 <=8 PASS
   TARGET optimistic_place_pct 25.9 <=5 FAIL
       largest: g_lane[4].lane/dmrs_corr/metric_gate/gate/ENA 255.7 ps at the stage, 83.2 ps at sign-off
   TARGET optimistic_cts_pct 17.3 <=5 FAIL
       largest: g_lane[0].lane/accum/antenna[1].word_slot[1].slot_data[18]$_DFF_P_/D 125.6 ps at the stage, 49.9 ps at sign-off
   TARGET optimistic_grt_pct 0.0 <=5 PASS
   TARGET capacitance_M2_pct +2.6 [-10,10] PASS
   TARGET capacitance_M3_pct +4.8 [-10,10] PASS
   TARGET capacitance_M4_pct +9.1 [-10,10] PASS
   TARGET capacitance_M5_pct +3.3 [-10,10] PASS
   TARGET capacitance_M6_pct -2.5 [-10,10] PASS
   TARGET capacitance_M7_pct -2.6 [-10,10] PASS

``scripts/endpoint_delta.py`` on this run (``runs/correlation.rst``,
section 6.6) splits the two misses as in run 016. After the tree the 173
optimistic endpoints see sign-off's skew within 4 ps and a data path 51.7
ps longer at sign-off (median), the estimate's wire delay that commit
``d9ad0da`` corrects after this run; ``scripts/wire_fit.py`` gives 1.47 on
this run's final netlist, against 1.46 on run 016's. At placement the 258
optimistic endpoints see 83.3 ps more skew and 42.3 ps more data path at
sign-off (medians).

Placement density over each lane column of the final database
(``make lane-density``):

.. code-block:: text

   lane            x (um)   free (um2)  cells (um2)   density  own share
   0         2.2-99.8         12745.2       5902.5     46.3%      47.1%
   1        99.8-147.2         4552.6       1959.1     43.0%      36.6%
   2       147.2-194.6         4552.6       1943.6     42.7%      59.4%
   3       194.6-241.9         4552.6       1858.1     40.8%      31.3%
   4       241.9-339.7        12757.6       5975.0     46.8%      45.6%

9 Release
=========

The run is ``make signoff`` from a clean checkout of ``0d33df4`` and its
sign-off gives SIGNOFF PASS, with and without the release bars, so the
block is released as 1.0 at that commit. The open items that stay with it
are the two endpoint-correlation figures above (``signoff/pending``, row
``targets``), the 40 delay buffers of the tree against none, and the hold
slack of +0.7 ps at FF, which meets the limit with no margin.
