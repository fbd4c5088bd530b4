.. ===========================================================================
.. 011_clean_checkout.rst: make signoff on a clean checkout, frozen RTL
.. ===========================================================================

==============================================
Run 011: make signoff on a clean checkout
==============================================

1 Run
=====

``make signoff NUM_CORES=8`` ran as one command in a fresh clone of main,
with ``build`` linked to an empty folder, from the technology set-up and
synthesis of the frozen RTL through the final views and the GDS to the
sign-off run and the project's own checks. It started at commit
``92e79f4``. Two later commits were pulled into the clone before the stages
that read their files began: ``3d41da0`` (``flow/cts.tcl``, before the
clock tree started) and ``64c6e80`` (``scripts/targets.py`` and
``scripts/targets.tcl``, run last). Every stage therefore ran on the files
of commit ``64c6e80``; the Makefile did not change between the two commits.

Changes against run 010:

- The RTL is the frozen RTL of ``b32d792`` (design review V5), synthesized
  afresh.
- The seven ``core_clk`` scan ports join the port-register search of the
  clock tree, since sign-off counts the chain tails that drive
  ``scan_out`` as port registers (design review V4).
- A routed ECO that stops with DRT-1231 destroys the named nets' wires,
  writes its database and runs again in a new session
  (``flow/eco_route.sh``).
- ``scripts/targets.tcl`` reads sign-off's SPEF with the database's own
  divider.

Stage times on eight threads:

==================  =========  ==================================
stage               finished   minutes
==================  =========  ==================================
synthesis           15:15      5
floorplan           15:17      2
global placement    15:41      24
detailed placement  15:47      6
scan chains         15:47      under 1
clock tree          16:15      28
global route        16:37      22
detailed route      18:14      97
routed ECO          21:48      214, three route attempts
final views, GDS    21:50      2
==================  =========  ==================================

2 Synthesis to placement
========================

Synthesis gave 116,313 cells and ten SRAMs (lanes 19,464 cells each). The
floorplan starts at 53.02% utilization. Placement ended at +57.6 ps setup
and -5.2 ps hold on estimated wires with ideal clocks. The eight chains
hold 7 x 1,664 or 1,665 flops on ``core_clk`` and 386 on ``apb_clk``.

3 Clock tree
============

Four leaf nets were split for slew (``clknet_leaf_35``, ``_32`` and ``_12``
of ``core_clk_regs`` at 61 to 64 ps, ``track/delaynet_49`` at 78.2 ps). The
port search found 131 registers (124 before, plus the chain heads and
tails); after 26 taps and 11 delay buffers they lay at 1,198.2 to
1,308.4 ps against a mean of 1,242.9 ps at the flops. One group, 24 ps
late at 1,267.0 ps, was tapped again in a later pass and landed at
1,307.7 ps; since commit ``bd0dfab`` such a tap is undone (section 8).

.. code-block:: text

   port registers: 131, arrivals 1182.1 to 1375.9 ps, mean at the flops 1240.1 ps
   port registers after: 1198.2 to 1308.4 ps against a mean of 1242.9 ps at the flops;
     26 taps, 11 delay buffers, 1 beyond twice the band
   [INFO RSZ-0032] Inserted 8819 hold buffers.
   worst slack max 19.1      worst slack min 2.5

The SRAM clock pins lead their lane's flops by 9.8 to 63.9 ps, with
clock-pin slew of 44.8 ps at most. Lanes 1 and 4 lead by only 10 to 12 ps,
because their taps are chosen before the port taps and delay buffers move
the lane's flops; hold at their inputs is repaired with the rest.

4 Global route
==============

No overflow. Repair buffered 49 slew violations and 273 endpoints short of
the 20 ps setup margin, and inserted 614 hold buffers. It ended at -5.6 ps
setup and +10.0 ps hold, with no antenna violation.

.. code-block:: text

   Total          6601259       1361854           20.63%             0 /  0 /  0
   worst slack max -5.6      worst slack min 10.0

5 Detailed route
================

Zero violations after seven iterations (26,538, 2,773, 1,348, 33, 5, 5,
0), in 88 minutes of routing at a peak of 42.9 GB; 792,823 um of wire.

6 Routed ECO
============

On the extracted wires the ECO found +3.0 ps setup, -8.4 ps hold and 73
slew or capacitance misses, and repaired them with 263 new or resized
cells.

.. code-block:: text

               extracted   repaired
   setup (ps)        3.0       12.4
   hold (ps)        -8.4        5.1
   slew, cap          73          4

``flow/eco_route.sh`` left 466 nets to route. The router's first attempt
ran three iterations (2,957, 1,297 violations) and then stopped in the
third with DRT-1231 (a pin without an access point) on two pins whose nets
the ECO had not touched: ``cdc/status_data[27]`` (D) and
``g_lane[3].lane/dmrs_corr/_18849_`` (A). The stage destroyed the wires of
those two nets, wrote ``5_eco_retry.odb`` and began its second attempt from
it, as designed:

.. code-block:: text

   [ERROR DRT-1231] Pin cdc/status_data\[27\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin g_lane\[3\].lane/dmrs_corr/_18849_/A does not have access point
   ECO: wires of core_status\[27\] destroyed after DRT-1231 at cdc/status_data\[27\]$_DFF_P_/D
   ECO: wires of g_lane\[3\].lane/dmrs_corr/_10816_ destroyed after DRT-1231 at g_lane\[3\].lane/dmrs_corr/_18849_/A
   ECO: route stopped with DRT-1231; 5_eco_retry.odb written for the next attempt

The second attempt ran the same first iterations (2,957 and 1,297
violations) and stopped in the third with DRT-1231 on
``cdc/status_data[19]`` (SI), another untouched pin; its net ``cdc/_031_``
lost its wires in turn. The third attempt routed to zero violations in six
iterations (2,957, 1,297, 1,276, 3, 0) in 76 minutes at a peak of 41.5 GB,
with no antenna violation; 793,097 um of wire. In the database of the second
stop, no cell that the ECO added stands within 0.2 um of the three named
cells in their row or over them in the rows above and below; two of them
sit under a BUFx24 clock buffer in the next row. Why the router loses their access points in its
third iteration was not traced.

Each attempt routes the whole block again from its first iteration (30
minutes for the first iteration alone, at 41 GB), so the three attempts
took 3.5 hours. The final views and the GDS followed in two minutes; the
final database holds 132,187 netlist instances, 58% utilization.

.. image:: ../doc/images/prd_routed.png
   :width: 60%

7 Sign-off
==========

``make signoff`` then ran ``signoff run signoff/prd.toml -j 8 --record`` on
the final views, in both modes (log lines quoted from the make log):

.. code-block:: text

   PASS  lock, size, bench, structure, design, coverage, grid, equiv, placement, macros, lvs,
         gatesim, crossings, parasitics, corners, mutants, power, drc, constrained,
         exceptions, sdc, rtl, ir
   FAIL  slack        hold/func/FF: -0.009186 ns, ingress/term_tag[5] to ingress/drop_now_tag[5];
                      1 of 25510 endpoints miss (hold/shift/FF the same);
                      the pending rows for hold at TT are stale: hold at TT passes
   OPEN  electrical   slew/func/SS: 2 pins over; worst egress/_5136_/A2 0.3418 ns (at most 0.32),
                      g_lane[0].lane/accum/_3456_/Y 0.3336 ns (shift the same)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.055117 ns (at most 0.05),
                      egress/entry[57] at 0.6448, mean 0.5897; 13 of 124 port registers over
   PASS  routing, goals
   figures: setup_slack_ns=0.016052 hold_slack_ns=-0.009186 power_mw=91.891 wire_length_um=7.931e+05
   SIGNOFF FAIL prd (not signed off): 25 passed; failed: slack; open: clocks, electrical

Against run 010, hold at FF fell from -15.9 ps on 67 endpoints to -9.2 ps
on one, hold at TT passes, and slew at SS fell from 67 pins to two. The
port skew now misses on the group that the tree re-tapped too late
(section 3), which commit ``bd0dfab`` addresses. The two stale TT rows were
removed from ``signoff/pending`` and the other rows carry these figures.

The figures are recorded in ``runs/signoff.csv``. ``tests/checks/run_gate.sh``
then passed on the final netlist (scan shift and four-state run, and each
planted fault failing as expected). ``scripts/targets.py`` had not finished
when this record was written; the targets stand as measured on run 010.
