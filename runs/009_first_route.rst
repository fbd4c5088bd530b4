.. ===========================================================================
.. 009_first_route.rst: first routed pass of the full design
.. ===========================================================================

==============================================
Run 009: global and detailed routing
==============================================

1 Run
=====

The run continues run 008b's tree (``4_cts.odb``) with the RTL of commit
``d6d6546``, which precedes the egress reset fix (V1 of the design review).
``flow/global_route.tcl`` routed globally on M2 to M7 with 50%, 40% and 20%
of the tracks held back on M2, M3 and above, repaired slew, setup at the
20 ps stage margin and hold at 10 ps on global-route parasitics, and checked
antennas. ``flow/detail_route.tcl`` removed three buffers that repair had left
without loads and routed on eight threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              782095        326715           41.77%             0 /  0 /  0
   M3             1173463        487770           41.57%             0 /  0 /  0
   Total          6601446       1341184           20.32%             0 /  0 /  0
   worst slack max -12.4   tns max -34.2   worst slack min 10.0       (global route)
   [INFO RSZ-0032] Inserted 309 hold buffers.

   [INFO DRT-0199]   Number of violations = 26445.        (iteration 0)
   [INFO DRT-0199]   Number of violations = 2583.         (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.            (iteration 6)
   [INFO DRT-0267] cpu time = 10:50:11, elapsed time = 01:25:40, memory = 38397.88 (MB), peak = 42848.11 (MB)
   Total wire length = 780707 um.

The first attempt, on twelve threads, was stopped by the kernel at 44 GB
during iteration 1; the router's memory is mostly the design's own data, so
the run on eight threads peaked at 42.8 GB. The violations of iteration 0
were mostly end-of-line keep-outs and shorts on M2, as usual for the kit's
M2 pin access, and the router cleared them in seven iterations.

The routed layout with its fillers, as written by ``flow/final.tcl``:

.. image:: ../doc/images/prd_routed.png
   :width: 100%

2 Extraction and ECO
====================

``flow/eco.tcl`` extracted the routed design with the kit's rules and timed
it at both corners: setup +18.0 ps at SS and hold -9.9 ps at FF on 184
endpoints. Hold repair at the 5 ps ECO margin inserted 4 buffers and resized
183 cells, and the incremental global route left 378 nets to route.

The ECO did not complete. With the router in the same session, the stage
reached 49 GB and was stopped by the kernel. With the router in a session of
its own, it found 1.2 million violations in its first pass and was stopped:
extraction drops the router's patches from the database in memory, and the
ECO session had written that database. The extraction now runs in a session
of its own that writes only the SPEF (``flow/extract.tcl``), and the ECO
reads it. That version has not run yet.

The sign-off run of this pass therefore reads a final database made from
``5_route.odb`` without the ECO (``flow/final.tcl`` on the routed database),
and the hold miss of -9.9 ps at FF stands in it.

The table gives the figures of each stage (SS setup, FF hold, ps).

==================  ========  ========  =========  ===========
stage               WNS       TNS (ns)  hold WNS   utilization
==================  ========  ========  =========  ===========
placement (007)     +65.8     0         -5.7       55%
clock tree (008b)   +7.3      0         +1.5       57%
global route        -12.4     -0.034    +10.0      57%
routed, extracted   +18.0     0         -9.9       57%
==================  ========  ========  =========  ===========

3 Sign-off
==========

``signoff run signoff/prd.toml -j 8 --record`` ran on this layout in both
modes, from a worktree at commit ``4be9a08`` with the ECO split, the final
views made from ``5_route.odb``. It took 35 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1308 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  routing      6 of 6 items passed, 2072 s
   FAIL  slack        37 of 39 items passed, 1030 s
         fail hold/func/FF: -0.00987 ns (at least 0), g_lane[1].lane/accum/lane_out[68]$_DFF_P_/QN to egress/entry[68]$_DFF_P_/D; 51 of 25510 endpoints miss, by 0.1096 ns in all
   FAIL  clocks       11 of 16 items passed, 1624 s
         fail port_skew/func/SS/core_clk: 0.10802 ns (at most 0.05), ingress/port_occ_end$_DFF_P_/CLK at 0.7172, mean 0.6092; 118 of 124 port registers over
   FAIL  electrical   10 of 13 items passed, 1026 s
         fail slew/func/SS: 79 pins over; worst egress/_5377_/A2 0.4304 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   FAIL  rtl          5 of 6 items passed, 1418 s
         fail registers: 27 of 12236 registers' next states differ from the RTL
   figures: setup_slack_ns=0.017957 hold_slack_ns=-0.00987 power_mw=91.309 wire_length_um=7.8071e+05
   SIGNOFF FAIL prd (not signed off): 21 passed; failed: rtl, structure, crossings, slack, clocks, electrical, sdc

The figures went to ``runs/signoff.csv``. Structure, crossings and sdc failed
for want of configuration entries (unread APB inputs, the crossing schemes, a
scan-port budget in function mode), which were added afterwards; structure
and crossings then passed with ``--only structure,crossings`` on the same
layout, and sdc with ``--early`` on the placed database. The other misses
stand in ``signoff/pending``. Setup at SS is met by +18.0 ps, as the flow's
own extraction gave.

4 Not checked
=============

The scan shift and four-state runs have not run on the final netlist. The
register comparison with the RTL names 27 registers that synthesis merged or
removed; whether they need a ``[[retimed]]`` entry or differ in function is
not traced.
