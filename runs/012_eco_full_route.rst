.. ===========================================================================
.. 012_eco_full_route.rst: make signoff, ECO routed along the global routes
.. ===========================================================================

===================================================
Run 012: make signoff with the ECO routed afresh
===================================================

1 Run
=====

``make signoff NUM_CORES=8`` ran in a fresh clone of main, with ``build``
linked to an empty folder. It started at commit ``76713a3``, was stopped
in the grid step of the floorplan, and started again at commit ``f8e4de8``
in the same clone, because that commit changes the ECO recipe of the
Makefile. Synthesis, whose inputs did not change, was kept; every other
stage ran on the files of ``f8e4de8``.

Changes against run 011:

- A port-register tap that leaves its group further from the mean arrival
  is undone (``bd0dfab``, design review V4).
- The routed ECO destroys every signal net's wires once it has changed any
  net and routes the block along the global routes kept in the database,
  with the antenna rounds of the route stage. The incremental route of run
  011 stopped twice with DRT-1231 on pins that the ECO had not touched.
- The ECO repairs hold to 10 ps (was 5) and slew and capacitance to 10%
  below the limits (was 5%).

Stage times on eight threads:

==================  =========  ==================================
stage               finished   minutes
==================  =========  ==================================
synthesis           00:15      5 (run at 76713a3, kept)
floorplan           00:18      2
global placement    00:43      25
detailed placement  00:49      6
scan chains         00:49      under 1
clock tree          01:16      27
global route        01:41      25
detailed route      03:08      87
routed ECO          04:48      100, of which 91 routing
final views, GDS    04:50      2
==================  =========  ==================================

2 Synthesis to placement
========================

Synthesis, floorplan, placement and scan chains repeat run 011 exactly:
116,313 cells, 53.02% starting utilization, +57.6 ps setup and -5.2 ps
hold after placement, and chains of 7 x 1,664 or 1,665 flops on
``core_clk`` and 386 on ``apb_clk``.

3 Clock tree
============

The same four leaf nets were split for slew. The port search found 131
registers at 1,182.1 to 1,375.9 ps. Two taps that left their groups
further from the mean were undone (``port_clock_tap_1_net``, 17
registers, and ``port_clock_tap_7_net``, 2 registers), and the registers
then lay within 26.6 ps of the mean arrival at the flops.

.. code-block:: text

   port registers on port_clock_tap_1_net: 17 at 1272.7 ps, a tap from egress/delaynet_26_core_clk gave 1196.7 ps and is undone
   port registers after: 1216.4 to 1279.9 ps against a mean of 1242.7 ps at the flops; 20 taps, 9 delay buffers, 0 beyond twice the band
   [INFO RSZ-0032] Inserted 8333 hold buffers.
   worst slack max 4.2       worst slack min 2.5

The SRAM clock pins lead their lane's flops by 18.7 to 72.7 ps, with
clock-pin slew of 44.8 ps at most.

4 Global route
==============

No overflow. Repair buffered 51 nets for slew, inserted 119 buffers and
resized 278 cells for setup, and inserted 486 hold buffers. It ended at
-9.4 ps setup (11.3 ps total) and +6.7 ps hold, with no antenna violation.

.. code-block:: text

   Total          6601264       1360769           20.61%             0 /  0 /  0
   worst slack max -9.4      worst slack min 6.7

5 Detailed route
================

Zero violations after six iterations (26,546, 2,635, 1,366, 25, 3, 0), in
81 minutes of routing at a peak of 42.8 GB; 792,013 um of wire, and no
antenna violation.

6 Routed ECO
============

On the extracted wires the ECO found +6.4 ps setup, -7.1 ps hold and 77
slew or capacitance misses. It buffered 92 nets for slew, resized 21 cells
and inserted 489 hold buffers, 677 new or resized cells in all.

.. code-block:: text

               extracted   repaired
   setup (ps)        6.4       11.2
   hold (ps)        -7.1       10.0
   slew, cap          77          2

The route then destroyed the wires of the other 132,133 signal nets and
routed all of them along the global routes.
The router reached zero violations in seven iterations (26,782, 2,642,
1,408, 34, 1, 1, 0) in 91 minutes at a peak of 40.8 GB, with no antenna
violation and 792,594 um of wire, about as long as the route stage. It
did not meet DRT-1231. The final database holds 132,008 netlist instances
at 58% utilization.

7 Sign-off
==========

``make signoff`` then ran ``signoff run signoff/prd.toml -j 8 --record`` on
the final views, in both modes, in 35 minutes (log lines quoted from the
make log):

.. code-block:: text

   PASS  lock, size, bench, structure, design, coverage, equiv, lvs, placement, gatesim,
         grid, mutants, power, crossings, macros, parasitics, corners, drc, rtl,
         exceptions, sdc, ir, routing, goals
   OPEN  electrical   slew/func/SS: 3 pins over; worst egress/acc_q[10]$_DFF_P_/D 0.3256 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.026908 ns, ingress/term_tag[7]$_SDFF_PP0_/QN to
                      ingress/drop_now_tag[7]$_SDFF_PP0_/D; 4 of 25510 endpoints miss
                      hold/func/TT: -0.013386 ns, the same path; 2 of 25510 endpoints miss
   FAIL  clocks       pending/port_skew/*: nothing fails under the pending row prd:clocks:port_skew/*
   figures: setup_slack_ns=0.014856 hold_slack_ns=-0.026908 power_mw=91.906 wire_length_um=7.9259e+05
   SIGNOFF FAIL prd (not signed off): 25 passed; failed: slack, clocks; open: electrical

Port skew passes: the undone taps (section 3) keep every port register of
``core_clk`` within the 50 ps band at SS, and the clocks check fails only
on the stale pending row, which is removed.

Hold is worse than in run 011. The two worst endpoints share the launch flop
``ingress/term_tag[7]``, a port register on an early tap
(``port_clock_tap_16``), 126 ps ahead of its capture flops at FF. The ECO's
``repair_design`` buffered that flop's output away from most of its load
(``ingress/wire22382``), but the net kept its extracted parasitics in the
ECO session, so the ECO still timed the flop's clock-to-output at the 67.6
ps of the extracted wires and the path at +21.6 ps. On the final views the
flop drives 2.4 fF, its clock-to-output is 33.1 ps and the path misses by
26.9 ps; the project's own session on the final database with sign-off's
SPEF gives the same -26.9 ps. Run 011's miss (``term_tag[5]``) has the same
shape.

Commit ``e82ce75`` makes placement the estimate source after the SPEF is
read, so that changed nets are estimated again and the others keep their
extraction. On run 012's routed database the same repair then shows the
path at -22.1 ps after ``repair_design``, and hold repair brings it to
+21.6 ps (worst hold +10.0 ps, setup +11.2 ps). This has not been routed.

The two lane-output endpoints into ``egress/entry`` (-1.4 and -0.9 ps) and
the three slew pins in the output stage (322.4 to 325.6 ps against 320)
were not traced. The figures are recorded in ``runs/signoff.csv`` and the
misses stand in ``signoff/pending``.

8 The project's own checks
==========================

``tests/checks/run_gate.sh`` passed on the final netlist in 320 s. Every
chain shifted with no mismatch, the four-state run judged 2,966
``core_clk`` and 589 ``apb_clk`` cycles with no unknown control output,
and each planted fault failed as expected:

.. code-block:: text

   PASS  scan_shift: passed the netlist
   PASS  xprop: passed the netlist
   PASS  scan_shift_link: failed as expected (off chain: scan flop)
   PASS  scan_shift_gate_se: failed as expected (scan_out x)
   PASS  xprop_irq_x: failed as expected (^irq +[1-9][0-9]* judged)

``scripts/targets.py`` took 131 s and missed two targets. The table
compares them with run 010, the last run that measured them.

==========================================  ===========  ===========  ========
target                                      run 010      run 012      bar
==========================================  ===========  ===========  ========
starting utilization (%)                    52.94        53.02        52 to 54
SLVT share of the final cells (%)           31.99        30.51        35
endpoints optimistic at placement (%)       26.7         37.0         5
endpoints optimistic after the tree (%)     0.2          1.8          5
endpoints optimistic at global route (%)    0            0.1          5
M4 capacitance, estimate to extraction (%)  +10.3        +9.5         10
M7 capacitance, estimate to extraction (%)  -12.0        -12.2        10
==========================================  ===========  ===========  ========

.. code-block:: text

   TARGET optimistic_place_pct 37.0 <=5 FAIL
       largest: g_lane[1].lane/lane_gate/gate/ENA 527.8 ps at the stage, 34.3 ps at sign-off
   TARGET capacitance_M7_pct -12.2 [-10,10] FAIL
       estimate 0.1470 fF/um, extracted 0.1675 +- 0.0018 fF/um over 12669 um of 274 nets

The M7 value is set to the fit in commit ``ff4e808``; M7 carries no
estimated wire, so only global-route parasitics of nets on M7 change. The
placement correlation rests on clock-gate enables, whose gate the tree
clocks early, as in run 010 (design review V3); run 012's endpoints were
not broken down by unit. On the routed views, the 117 ``core_clk`` port
registers arrive at 583.7 to 654.8 ps at SS and the 268 ``apb_clk`` ones
within 11.3 ps.

9 Not checked
=============

The ECO fix of commit ``e82ce75`` and the M7 value of ``ff4e808`` have not
been through a full run. The two hold endpoints into ``egress/entry`` and
the three slew pins were not traced. The layout was not inspected beyond
the picture.
