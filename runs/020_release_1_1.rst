.. ===========================================================================
.. 020_release_1_1.rst: release 1.1 build, stopped in the incremental ECO route
.. ===========================================================================

==========================================================================
Run 020: release 1.1 build from a clean checkout, stopped in the ECO route
==========================================================================

1 Run
=====

``make signoff NUM_CORES=8`` started at 07:05 in a fresh clone of commit
``daa6aaf`` with an empty build folder, on a machine set up anew. Against
release 1.0 (``0d33df4``, run 017) the build carries every change of the
release 1.1 work: the fitted resistance of the placement estimate
(``d9ad0da``), hold repaired and timed at the tree with the layers' own
resistance (``f4bedcc``), the clock model from tree position
(``49103e3``: each gate's clock pin led by its leaf depth, 5% derate on
the unshared insertion), the delay-buffer limit of three in series
(``a69bcaa``), the specification's new tree targets (``c514413``), and the
routed ECO with its checks, in full scope (``aa13265``). It ran alone but
for CI runs and one placement trial (section 7) beside it. At 10:15 it was
stopped in the ECO route and resumed with the incremental ECO route of
later commits (section 4), which failed (section 5).

Stage times on eight threads (clock time of the databases and logs):

==================  =========  =======
stage               finished   minutes
==================  =========  =======
synthesis           07:13      8
floorplan           07:16      3
global placement    07:48      32
detailed placement  07:58      10
scan chains         07:58      0
clock tree          08:20      22
global route        08:43      23
detailed route      10:08      85
ECO round 1         10:19      4
ECO route (stop)    12:23      124
==================  =========  =======

2 Placement and clock tree
==========================

Placement ends with setup -23.3 ps (TNS -228.9 ps) against its 80 ps
margin, hold -34.7 ps (not repaired at this stage) and 30,833 um2 of
cells and SRAMs. Run 019 had ended it at +37.6 ps with the earlier clock
model, on the same netlist and settings. The clock model of ``49103e3``
gives the 223 clock gates' clock pins a lead of 81.8 to 153.4 ps (median
101.8 ps) over their registers and the registers 17.5 ps of derate
(``reports/place_clock_model.txt``), so an enable path into a gate now
has about 100 ps less time than before. The repair resized 574 cells and
put 3,586 buffers on 1,123 nets for slew and capacitance; the setup
repair then put in 235 buffers, resized 2,441 cells (282 up, 2,159 to a
faster threshold voltage) and swapped pins on 473, and stopped with
RSZ-0062 (unable to repair all setup violations). The worst path runs
from the core reset synchronizer's ``hold2`` register through the lane 0
enable into the gate ``g_lane[0].lane/dmrs_corr/antenna_sum[1].h_gate``
(``reports/place_paths.txt``).

The tree stage gives (``reports/cts.txt``):

.. code-block:: text

   figure                                            min        max   target
   insertion, core_clk registers (11667)           302.4      469.6   at most 500
   insertion, SRAMs (10)                           302.4      373.2   at most 500
   SRAM lead over lane flops                        45.2       68.6   40 to 90
   SRAM clock-pin slew                              44.6       45.3   at most 60
   delay-buffer chains, longest                       18          3   at most 3 deep
   delay buffers left, tree builder's count           30         54
   delay buffers trimmed                              24
   hold slack, before and after repair             -72.4       10.0
   hold violations, before and after repair          606          0
   hold buffers inserted                            2281

Every tree target of the specification (section 7.1) is met, the
delay-buffer chains among them (run 019: four deep). Setup after the stage
is -0.6 ps against its 40 ps margin, on the enable path from
``g_lane[2].lane/lane_en`` into the gate ``g_lane[2].lane/dmrs_corr/corr_gate``,
whose clock pin the tree clocks at 184.7 ps against 396.7 ps at the
launching register. Hold is +6.1 ps with the layers' own wire resistance,
and 31,703 um2 of cells and SRAMs.

3 Global and detailed route
===========================

Global routing ends with no overflow, 976,980 um of wire, setup +3.3 ps
(TNS 0) against its 20 ps margin and hold +8.1 ps after 367 hold buffers
(run 019: +8.0 ps, 203 hold buffers; run 017: 313), with 31,799 um2 of
cells and SRAMs. The weak-driver rule found 718 nets over its target,
sized up 571 drivers and buffered 147; the slew repair put 270 buffers on
149 nets. The setup repair stopped with RSZ-0062 on the clock-gate enable
paths of section 2: the worst, from ``g_lane[2].lane/derotate/side_out[5]``
into ``g_lane[2].lane/dmrs_corr/corr_gate``, has 243.5 ps of setup skew
(source latency 414.7 ps, the gate's clock pin 189.9 ps).

Detailed routing ended at 10:08 with no violations after seven iterations
(25,742, 2,541, 1,171, 39, 10, 10, 0) and no antenna violation, 782,068 um
of wire and 1,218,591 vias, in 80.9 minutes in the router at a peak of
42.2 GB (run 019: five iterations, 96.3 minutes). The router's memory grows
through its first iteration: 4.6 GB when it starts, 17 GB at 10% of the
workers, 32 GB at 30% and 41.6 GB at the end of it, and it stays there.

The picture below is this run's detailed route (``5_route.odb``) drawn by
``flow/picture.py`` with cells coloured by unit (``units``), generated
from the route database after the run (DEF written by ``write_def``), since
the run wrote no final database. It shows the lane layout of run 019.

.. image:: ../doc/images/prd_run020_route.png

4 ECO
=====

On the first route's extraction the ECO read setup +5.7 ps and hold +1.9 ps
at FF, three slew misses and 114 nets of x1 drivers over the weak-driver
target. It sized up 105 drivers, buffered 9 of those nets, repaired the
slew on 3 nets with 6 buffers and put in 159 hold buffers, 279 new or
resized cells in all, leaving setup +5.7 ps and hold +10.0 ps. No cell on
a clock net was resized.

Legalization moved one cell by 45.19 um and two more by 14.6 and 15.5 um
(``reports/eco_round1_moves.txt``):

.. code-block:: text

   move (um) cell                                                         master                   from (um) -> to (um)
       45.19 hold17490                                                    BUFx2_ASAP7_75t_R        (171.62, 44.50) -> (171.94, 89.37)
       15.54 g_lane\[4\].lane/accum/antenna\[0\].sram/hold17451           BUFx2_ASAP7_75t_R        (276.12, 56.85) -> (291.55, 56.97)
       14.64 g_lane\[4\].lane/accum/antenna\[0\].sram/hold17460           BUFx2_ASAP7_75t_R        (277.98, 61.77) -> (292.57, 61.83)
        4.50 hold17553                                                    BUFx2_ASAP7_75t_R        (2.25, 100.01) -> (5.24, 101.52)

As in run 019 (its record, section 4), each is a hold buffer that the
repair put at the input pin that it serves, inside the SRAM row where no
row is free; with every unchanged cell locked, the legalizer takes it to
the nearest free site, here 45 um north, above the SRAM row (y 89.4 um).
The repair timed the buffer at the pin, so the wire to the pin is longer
than it judged; the ECO's routed check (section 5) times the result.

Up to this point the run used the recipe of ``daa6aaf`` unchanged. Its ECO
route (full scope) started at 10:14. At that pace the ECO alone would have
taken two full routes of about two hours each, since the routed check asks
for a second round whenever hold at FF ends below the ECO's 10 ps margin,
which a full route gave in every earlier run (run 017: +0.7 ps). The run
was therefore stopped at 10:15, and the clone was brought to ``0d8abd8``:
``daa6aaf`` with ``ce39522``, ``4a1dbe3``, ``ad09123`` and ``313c4a8``
(the path-reach report, the incremental ECO's wider freed set and its
alternating boxes), which change no input of the stages before the ECO;
their stage hashes were recomputed and found unchanged. ``make signoff
NUM_CORES=8 ECO_ROUTE_SCOPE=incremental`` then went on from the ECO at
10:17, and the ECO's first round gave the same 279 cells.

5 Incremental ECO route
=======================

The ECO route (``flow/eco_route.tcl``, scope incremental) freed the wires
of the 279 changed cells' nets, of the 889 cells within four sites and one
row of them (1,962 nets), and of 145 more nets whose wires crossed a
changed cell on M2 or below (found in 11 s); 48 clock nets crossed changed
cells there and kept their wires. It kept the wires of the other 123,387
signal nets and of every clock net:

.. code-block:: text

   ECO: 279 cells placed, moved or resized by the ECO
   ECO: 889 cells within 4 sites and one row of them, wires of 1962 nets freed
   ECO: wires of 145 more nets over changed cells on M2 and below freed (11 s); 48 clock nets there keep theirs
   ECO: 2657 nets to route, listed in .../reports/5_eco_unrouted_round1.txt
   ECO: 123387 routed signal nets to keep

No clock net and no net outside the set was among the 2,657, and no
DRT-1231 was raised. The router ran in ripup mode INCR, the first step on
boxes of 7 gcells, the later ones on boxes of 14 gcells at offsets 0 and
-7 in turn:

==========  ===========  =======  ===========
step        box, offset  minutes  violations
==========  ===========  =======  ===========
0           7, 0         26.4     6,323
1           14, 0        19.4     3,070
2           14, -7       13.0     1,451
3           14, 0        11.7     1,367
4           14, -7       11.1     1,373
5           14, 0        11.4     1,376
6           14, -7       11.7     1,389
7           14, 0        14.3     1,378
==========  ===========  =======  ===========

The first two steps repeat run 019's (6,503 and 2,875 there). The step at
offset -7, whose boxes hold inside them the edges of every earlier step,
halved the count once more, and from then on the count stayed near 1,370:
these violations are not on box edges, and moving the freed nets alone
does not clear them. The router wrote its
violation report when the route ended (``reports/5_eco_drc.rpt``), and
``scripts/eco_violations.py`` (``c0f4b11``) splits it by the nets named:

.. code-block:: text

   1378 violations, 2657 freed nets
   by sources:
     kept only                                  1319
     freed only                                   53
     freed and kept                                6
   by type:
     Metal Spacing                              1322
     Recheck                                      53
     Lef58EolKeepOut                               3
   by layer:
     M2                                          939
     M1                                          407
     M3                                           28
     M4                                            4

All but one of the 1,319 violations that name no freed net involve a
clock net whose wires the route kept: 1,181 are spacing between a clock net and
a supply rail, 66 a clock net and a signal net, 43 a clock net and a cell,
28 clock nets alone or with each other, and one is a signal net against
a rail; 518 clock nets in all, mostly the
roots of the gated subtrees (``clknet_0_*``), which the tree builder gives
a non-default rule of double spacing. The 53 violations of freed nets alone
are the router's ``Recheck`` marks. Six violations pair a freed net with a
kept one (three spacing, three end-of-line keep-out).

The first route had ended with no violation on the same clock wires. To
see whether the router judges wires read back from the database as it
judged them while it laid them, ``drt::check_drc`` ran on this run's
``5_route.odb`` in a new session (eight threads, 5.4 minutes, at a peak of
about 39 GB): it reports 1,149 violations (773 ``Lef58EolKeepOut``, 207
metal spacing, 91 corner spacing, 62 end-of-line spacing, 16 minimum
width; 677 on M2 and 420 on M3), none of which is among the 1,378 left by
the ECO route. The router's check of a routed database read into a new
session is therefore not the check that ended its own route with none.
That the violations naming only kept wires are of this kind is inferred
from it, not shown violation by violation; either way the stepped route
re-counts them in every step and cannot clear them, since it moves no
kept wire. Which of them a sign-off deck would flag was not
checked here; run 017's sign-off DRC of a full route found none.

With the stage's rule (no violation left in the router's count) the
incremental route cannot pass on this block. The round ended after
124.0 minutes (8 minutes of set-up and pin access, then the eight steps),
against 117 to 124 minutes for run 017's full route, and the stage
failed, so ``make signoff`` stopped at 12:23.

6 Clock model against this run's tree
=====================================

``scripts/clock_arrivals.tcl`` on ``4_cts.odb`` (slow corner, estimated
wires, as the tree stage times it) gives every clock sink's arrival. For
the 215 clock gates that drive registers, the lead of the gate's clock pin
over the mean arrival of its registers, against the model's leaf depth
(66 ps + 4.8 ps per doubling of the register count + 0.23 ps per um of
their half-perimeter spread, ``flow/blocks/prd.mk``):

=======================================  ==========================
figure (ps)                              run 020 tree
=======================================  ==========================
lead, tree: median (min to max)          100.1 (88.2 to 172.1)
lead, model: median                      101.9
tree less model: mean, rms               +1.1, 6.0
gates' clock-pin arrival                 211.7 to 328.1 (sd 23.5)
register groups' mean arrival            343.0 to 446.3 (sd 21.4)
=======================================  ==========================

The leaf depth holds on this tree as on run 019's (7 ps rms in its fit).
The model falls short on the largest gates, by 15 to 19 ps on gates of 113
to 242 registers (``g_lane[1].lane/derotate/run_gate``: 242 registers over
215 um, 172.1 ps against 153.5 ps). What the model does not give is the
spread of the register groups (sd 21.4 ps; run 019 26.3 ps), since it puts
every group at the ideal edge: the tree stage's worst path, from
``g_lane[2].lane/lane_en`` into ``g_lane[2].lane/dmrs_corr/corr_gate``, has
the gate's lead of 133.5 ps (model 119.1 ps) and a launching register
51.5 ps later than the gate's own registers.

7 Placement trial: lanes started over their SRAMs
=================================================

Run 019's record (section 7) shows each lane's derotator placed away from
its correlator, and the worst paths of runs 016 and 017 ran from the
derotator's side outputs into the correlator. Beside this run, the
placement stages ran once more on this run's floorplan database
(``2_floorplan.odb``, same inputs and hashes) with ``PLACE_LANE_SEED = 1``
(``04253d2``, ``flow/lane_seed.tcl``), eight threads: after the placer's
initial placement every lane's cells, found by the lane number in their
instance path, were moved together onto the centre of the free area of
their SRAM column, and the main placement started from there.

=================================  ===================  ===================
figure                             this run             lane start
=================================  ===================  ===================
global placement wire (HPWL)       618,784 um           631,627 um (+2.1%)
setup after global placement       +71.3 ps             +60.6 ps
setup after placement repair       -23.3 ps             -75.0 ps
TNS after placement repair         -0.23 ns             -9.63 ns
buffers put in for slew and cap    3,586 on 1,123 nets  3,851 on 1,278 nets
cells and SRAMs                    30,833 um2           30,856 um2
=================================  ===================  ===================

Where the units of each lane ended (10th, 50th and 90th percentiles of the
cell centres after placement, um):

====================  ==========================  ==========================
lane and unit         this run, x and y           lane start, x and y
====================  ==========================  ==========================
lane 1 derotator      7/23/44, 6/18/91            38/51/66, 96/110/126
lane 1 correlator     46/77/109, 119/142/163      48/78/107, 112/137/161
lane 3 derotator      275/293/315, 107/119/129    255/270/287, 123/138/151
lane 3 correlator     237/274/320, 127/143/159    247/296/322, 105/126/158
lane 4 accumulator    255/292/299, 36/89/97       259/297/306, 21/41/94
lane 4 derotator      308/328/337, 17/42/57       293/302/312, 55/87/108
====================  ==========================  ==========================

The start brought lane 1's derotator next to its correlator, but not lane
3's, which the placer took back east of its column, and it lengthened
other paths: the worst path after repair runs from lane 4's derotator
(``side_out[16]``) into its accumulator through two BUFx16f wire buffers
(66.2 and 78.8 ps). Placement is worse on every figure, so the start stays
off (``PLACE_LANE_SEED = 0``). The placement of this run has the lane
layout of run 019 (section 7 of its record) within 1 um in these
percentiles.

8 Stages not reached
====================

The routed check of the ECO (setup at SS and hold at FF on the routed
extraction), its second round, the final stage, the GDS, the hand-off
views, sign-off, ``tests/checks/run_gate.sh`` and ``scripts/targets.py``
did not run. So this run gives neither flow figure (endpoint correlation,
layer capacitance), no power, IR drop or port skew, and no split of the
endpoints by path reach (``ce39522``); run 017 stays the latest signed-off
run and release 1.0 the latest release.

9 Not done or not checked
=========================

* The ECO route's pass rule counts every violation that the router reports,
  including those between kept wires, which the router reports on wires
  read back from the database (section 5). A rule that requires no
  violation naming a freed net, leaves the rest to the sign-off deck and
  lists them, is the next attempt; it is not written yet.
* Whether a full-scope ECO route rips up kept clock wires, as the
  router's later iterations may, was not read from run 017's or run 019's
  moved-wire lists, which are not kept.
* Setup after placement (-23.3 ps) and at global route (+3.3 ps) missed
  their margins on clock-gate enable paths, and global route put in 367
  hold buffers against 203 in run 019; their effect on the routed result
  and on sign-off is not known, since the run reached neither.
* The router's memory (about 40 GB for its first iteration and for
  ``drt::check_drc`` alike) limits this machine to one route at a time; its
  cause was not looked for.
