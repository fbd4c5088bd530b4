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
(``ECO_REPAIR_ROUNDS = 1``, doc/flow.rst).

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

5 Stop in the ECO route
=======================

The full ECO route needed longer than the first route: its first
iteration ended at about 05:09 with 27,953 violations and its second at
about 06:14 with 3,533, against 26,916 and 2,722 after iterations of 45
and 45 minutes in the first route. The run was stopped at 06:30 in the
third iteration (3,093 violations at half of it), after 133 minutes of
ECO route, because the rest of the route, the routed check, the final
stage and sign-off would have needed about another 90 minutes.

So the routed check of the ECO (setup at SS and hold at FF on the routed
extraction), the final stage, the GDS, the hand-off views, sign-off,
``tests/checks/run_gate.sh`` and ``scripts/targets.py`` did not run, and
the run gives no sign-off verdict, neither flow figure (endpoint
correlation, layer capacitance), no power, IR drop or port skew. The
crossings of the new synchronizer, the gate-level runs of the new boot on
the final netlist and the register comparison with the RTL are judged
only by that sign-off; the gate-level bench passed on the synthesized
netlist of this run (12 runs from three random start states and from all
ones), outside ``make signoff``. The databases up to ``5_route.odb`` and
the ECO's ``5_eco_grt.odb`` remain in the run's build folder; the ECO stage
starts again from ``5_route.odb``.

6 Not done or not checked
=========================

* The ECO used one repair round (``ECO_REPAIR_ROUNDS = 1``), where runs
  019 and 020 had the flow's second round in place; the routed check
  still fails on any violation.
* Placement stopped with RSZ-0062 on the clock-gate enable paths from the
  core reset synchronizer, although its worst slack (+23.9 ps) was within
  the specification's 50 ps; the clock model and its correlation with the
  tree were not measured in this run.
