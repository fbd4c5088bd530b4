.. ===========================================================================
.. 019_incremental_eco.rst: fitted wire estimate and incremental routed ECO
.. ===========================================================================

===============================================================
Run 019: fitted wire estimate, hold at the layers' resistance,
incremental routed ECO
===============================================================

1 Run
=====

``make signoff NUM_CORES=8`` started at 00:59 in a fresh clone of commit
``f4bedcc`` with an empty build folder, on a machine set up anew. Against
release 1.0 (``0d33df4``, run 017) the build carries the fitted resistance
of the placement estimate (``d9ad0da``, 1.46 times the layers' mean) and
repairs and reports hold at the tree with the layers' own resistance
(``f4bedcc``). Before the tree stage started, the clone was brought to
``c514413``, which changes only the target column of the tree report.
The run was stopped once detailed routing had written ``5_route.odb``
(04:22), the clone was brought to ``f7a87f2``, which adds the incremental
ECO (``3687399``) and changes no input of the earlier stages, and
``make signoff`` went on from the ECO at 04:23. Every stage before the
ECO has the same inputs at ``f7a87f2`` as it had when it ran, which the
stage hashes confirm, since none of them ran again.

Stage times on eight threads (clock time of the databases):

==================  =========  =======
stage               finished   minutes
==================  =========  =======
synthesis           01:07      8
floorplan           01:09      2
global placement    01:40      31
detailed placement  01:49      9
scan chains         01:49      0
clock tree          02:22      33
global route        02:39      17
detailed route      04:22      103
==================  =========  =======

2 Placement and clock tree
==========================

Placement ends with setup +37.6 ps against its 80 ps margin (run 017:
+39.5 ps) and hold +0.5 ps, with 30,829 um2 of cells and SRAMs. The repair
resized 571 cells and put 3,589 buffers on 1,125 nets.

The tree stage gives:

.. code-block:: text

   figure                                            min        max   target
   insertion, core_clk registers (11667)           326.7      498.0   at most 500
   insertion, SRAMs (10)                           326.7      369.5   at most 500
   SRAM lead over lane flops                        54.2       79.9   40 to 90
   SRAM clock-pin slew                              44.6       45.0   at most 60
   delay-buffer chains, longest                       22          4   at most 3 deep
   delay buffers left, tree builder's count           46         53
   delay buffers trimmed                               7
   hold slack, before and after repair             -88.1       10.0
   hold violations, before and after repair          649          0
   hold buffers inserted                            2181

Setup after the stage is -1.8 ps against its 40 ps margin (run 017: +42.0
ps), on the enable path of ``ingress/dmrs_gen/seq_gate``, whose clock pin
the tree clocks at 214.6 ps against 464.9 ps at the launching register.
Hold is +7.0 ps with the layers' own wire resistance. One chain of delay
buffers is four deep, against the specification's three (section 7.1).

3 Global and detailed route
===========================

Global routing ends with no overflow, 977,058 um of wire, setup +8.0 ps
(TNS 0) and hold +10.0 ps after 203 hold buffers (run 017: 313, run 018:
372), with 31,788 um2 of cells and SRAMs. The weak-driver rule found 684
nets over its target, sized up 541 drivers and buffered 143; the slew
repair put 309 buffers on 164 nets.

Detailed routing ended at 04:22 with no violations after five iterations
(26,555, 2,555, 1,217, 17, 0) and no antenna violation, 779,801 um of
wire, in 96.3 minutes in the router at a peak of 42.2 GB (run 017: 72.5
minutes, five iterations).

4 ECO
=====

On the first route's extraction the ECO read setup +15.9 ps and hold
+0.8 ps at FF, no slew or capacitance miss and 128 nets of x1 drivers over
the weak-driver target. It sized up 119 drivers, buffered 7 of those nets,
repaired the slew on 8 nets with 14 buffers and put in 154 hold buffers,
294 new or resized cells in all, leaving setup +15.9 ps and hold +10.0 ps
with 31,803 um2 of cells and SRAMs. No cell on a clock net was resized.

Legalization moved six cells by more than 2 um
(``reports/eco_round1_moves.txt``), every one a hold buffer on an SRAM
input:

.. code-block:: text

   move (um) cell                                                master            from (um) -> to (um)
       18.11 g_lane\[4\].lane/accum/antenna\[0\].sram/hold16824  BUFx2_ASAP7_75t_R (258.44, 70.82) -> (258.07, 88.56)
       15.64 g_lane\[0\].lane/accum/antenna\[1\].sram/hold16822  BUFx2_ASAP7_75t_R (65.52, 51.91) -> (49.95, 51.84)
       15.45 g_lane\[0\].lane/accum/antenna\[1\].sram/hold16820  BUFx2_ASAP7_75t_R (65.30, 55.18) -> (49.95, 55.08)
       14.36 g_lane\[0\].lane/accum/antenna\[1\].sram/hold16818  BUFx2_ASAP7_75t_R (64.22, 50.58) -> (49.95, 50.49)
       13.35 g_lane\[0\].lane/accum/antenna\[1\].sram/hold16832  BUFx2_ASAP7_75t_R (63.17, 41.72) -> (49.95, 41.85)
       12.80 g_lane\[4\].lane/accum/antenna\[0\].sram/hold16826  BUFx2_ASAP7_75t_R (279.09, 43.94) -> (291.55, 44.28)
        1.13 g_lane\[1\].lane/accum/_3180_                       INVx2_ASAP7_75t_R (128.79, 98.55) -> (128.20, 98.01)

The repair puts a hold buffer at the SRAM input pin that it serves, which
lies on the SRAM's edge inside the halo, where no row is free. The
legalizer takes it to the nearest free site outside the halo, 13 to 18 um
away, because every unchanged cell is locked. Run 017's move of 44.7 um,
whose report was not kept, fits the same cause. The repair timed the
buffer at the pin, so the wire from the buffer to the SRAM pin is longer
than it judged. That adds delay on the SRAM input, which helps its hold
and costs its setup, and the timing after the ECO route (section 5) is
read on the routed result.

5 Incremental ECO route
=======================

The ECO route (``flow/eco_route.tcl``, scope incremental) freed the wires
of the 294 changed cells' nets and of the 914 cells within four sites and
one row of them (2,002 nets), and kept those of the other 123,220 signal
nets and of every clock net:

.. code-block:: text

   ECO: 294 cells placed, moved or resized by the ECO
   ECO: 914 cells within 4 sites and one row of them, wires of 2002 nets freed
   ECO: 2571 nets to route, listed in .../reports/5_eco_unrouted_round1.txt
   ECO: 123220 routed signal nets to keep

No clock net and no net outside the set was among the 2,571, so both
checks of the list passed. Pin access found the same 694 unique instances
and 6,815 pins as detailed routing had.

The router then ran step by step in ripup mode INCR on worker boxes at
offset 0. Each step builds every worker of the die with all its kept
wires, and routes only the freed nets in it, so a step costs as much as an
iteration of the full route:

==========  ======  ===========  ==========  ==============
step        window  maze rounds  minutes     violations
==========  ======  ===========  ==========  ==============
0           7       3            33.6        6,503
1           14      8            24.2        2,875
==========  ======  ===========  ==========  ==============

No DRT-1231 was raised. In the router's own schedule the second
iteration moves the worker boxes by -2 gcells, and the stops of run 013
all came there. The stored source of the router (``FlexDR_init.cpp``,
``initNet_term_helper``) raises DRT-1231 when a worker builds a net with a
wire end inside its route box on a pin none of whose access points lies
in the box. This check is made for every net with shapes in the worker,
routed or not, and access points are computed again in each new session,
while a wire read back from the database has lost its mark as an access
stub. A pin that straddles the edge of a shifted box can thus fail in the
second iteration of an incremental route, on a cell that the ECO never
touched, as in run 013. The first iteration's boxes had passed every pin,
so the stepped route keeps them. This reading rests on the source and on
where the stops came; no worker was dumped and replayed to show it.

With only the freed nets movable, each step leaves the violations that
need a kept wire to move, and the count fell by about half a step. At that
rate the route would not have finished within ``ECO_ROUTE_STEPS`` (8), and
the run was stopped at 05:33, early in the third step, so that the session
could try the tree changes of section 8 on this run's databases;
neither the routed check of the ECO (setup at SS and hold at FF on the
routed extraction, ``reports/eco_routed.txt``) nor a second round was
reached. The stepped route never writes its violation report before it
ends, so the kinds of the violations left, and whether some lie between
kept wires alone (which INCR cannot clear), are not known. Against run
017's full route of 124 minutes the incremental route had taken 65 minutes
when it was stopped (from 04:29: about 8 before the first step, 33.6 and
24.2 for the two steps).

6 Stages not reached
====================

Final stage, GDS, hand-off views, sign-off, ``tests/checks/run_gate.sh``
and ``scripts/targets.py`` did not run, so neither flow figure
(endpoint correlation, layer capacitance) has a measurement with the
fitted resistance, and the fanout of the estimate's remaining error
(``scripts/wire_fit.py``) was not read. The clock model of ``49103e3`` was
judged on this run's placement against its tree instead
(``runs/correlation.rst``, section 6.7).

7 Layout of the lanes
=====================

Placement puts each lane's derotator away from its correlator. From
``3_place.odb`` (10th, 50th and 90th percentiles of the cell centres, um):

==========================  ==================  ==================
lane and unit               x                   y
==========================  ==================  ==================
lane 0 derotator            24 / 34 / 43        23 / 50 / 79
lane 0 correlator           11 / 35 / 85        102 / 119 / 158
lane 1 derotator            7 / 23 / 44         6 / 17 / 91
lane 1 correlator           46 / 77 / 109       119 / 141 / 163
lane 1 accumulator          104 / 120 / 139     93 / 99 / 107
lane 3 derotator            274 / 292 / 315     106 / 119 / 129
lane 3 correlator           237 / 273 / 318     126 / 144 / 158
==========================  ==================  ==================

The picture below is this run's detailed route (``5_route.odb``) drawn by
``flow/picture.py`` with cells coloured by unit, since the run wrote no
final database; it was generated from the route database after the run.

.. image:: ../doc/images/prd_run019_route.png

Lane 1's derotator sits in the south-west corner, west of lane 0's SRAM
slice, and its correlator in the north band, so the derotator's side
outputs to the correlator cross about 100 um, and lane 1's SRAM slice lies
at x 99.8 to 147.2 um. Whether the optimistic paths of the sign-off
figures cross between such regions is not measured in this run, since it
reached no sign-off; the worst paths of runs 016 and 017 ran from the
derotator's side outputs into the correlator.

8 Tree-stage trial with the delay-buffer limit
==============================================

After the ECO route was stopped, the tree stage of ``388bea8`` ran once
more on this run's scan database (``4_1_scan.odb``), eight threads, with
the delay-buffer limit of ``a69bcaa`` (``CLOCK_DELAY_CHAIN_MAX = 3``) and
the move of each clock gate to its registers' median of ``82d9778``. The
move reported 223 gates and 5,163 um in all, but the gates' clock pins in
the stage's database lie where this run's tree had them (2.9 um in all),
and the tree builder gave the same 53 delay buffers, so the move had no
effect; its cause was not found, and ``1df29a7`` takes the step out. The
differences below therefore come from the limit:

=========================================  ===============  ===============
figure (SS, ps)                            run 019 tree     trial
=========================================  ===============  ===============
insertion, ``core_clk`` registers          326.7 to 498.0   293.1 to 467.8
SRAM lead over lane flops                  54.2 to 79.9     41.8 to 70.8
delay-buffer chains, longest               4                3
delay buffers left (trimmed)               46 (7)           35 (18)
register groups' mean arrival              347.2 to 490.3   338.6 to 433.4
spread of the groups (standard deviation)  26.3             20.5
setup, hold after the stage                -1.8, +7.0       -0.1, +6.8
hold buffers                               2,181            2,026
=========================================  ===============  ===============

The limit meets the tree target and narrows the register groups. The SRAM
lead of lane 4's antenna 0 comes within 2 ps of its 40 ps floor.

9 Not done or not checked
=========================

* The incremental ECO route did not finish; its convergence, the routed
  timing check and round 2 are untried on this block.
* No sign-off, so no flow figure, power, IR drop or port skew for this
  build; run 017 stays the latest signed-off run.
* The tree's chain of four delay buffers misses the specification's tree
  target (section 7.1); the limit of ``a69bcaa`` meets it in the trial of
  section 8, which ran the tree stage alone, not the stages after it.
* Setup after the tree (-1.8 ps) missed its 40 ps margin on a clock-gate
  enable path; global route repaired it to +8.0 ps.
