.. ===========================================================================
.. 013_one_level_gating.rst: first pass with clock gates at one level
.. ===========================================================================

=================================================
Run 013: clock gates at one level, fixed outline
=================================================

1 Run
=====

``make signoff NUM_CORES=8`` ran in a fresh clone of main at commit
``958adea``, with ``build`` linked to an empty folder. Two later commits
were taken into the clone before the stages that they change: the clock
tree report of ``4b8b907`` (``d9d5b84``) before the tree stage, and the
incremental ECO route, the shared routing steps and the slew margin of
global routing (``cc16349``) before the scan stage, where make was started
again so that it read the new Makefile. No stage that had run was changed
by either. The targets script of ``8a2d2b0`` was taken in as well.

Changes against run 012:

- The RTL changed after its freeze: every clock gate takes the root clock
  of its domain, and its enable is the AND of every enable of the
  register's former clock path (``24bfc03``, design review V3 and C2 to
  C4). The repeated product and Booth rows became package functions
  (``e9bd270``). The frozen RTL is shown equal to the new one by
  ``make check-frozen``, which proved nine modules equivalent and ran 24 of
  24 bench runs in lockstep on both versions.
- The die is fixed at 341.8 x 170.9 um instead of being sized from each
  synthesis.
- Before the tree, clock gates are timed 100 ps and SRAMs 60 ps ahead of
  the registers (``flow/clock_model.tcl``).
- Global routing repairs slew and capacitance 10% below their limits.
- The ECO routes only the nets that it changed and those of the cells
  beside them (``flow/eco_route.tcl``), where run 012 routed the whole
  block again.

Stage times on eight threads (clock time of the log files):

==================  =========  ==================================
stage               finished   minutes
==================  =========  ==================================
synthesis           07:33      6
floorplan           07:35      2
global placement    08:01      26
detailed placement  08:10      9
scan chains         08:10      under 1 (then make was restarted)
clock tree          08:36      26
global route        09:21      45
detailed route      10:56      89
ECO repair          11:02      6
ECO route           not ended  see 6
==================  =========  ==================================

2 Synthesis and floorplan
=========================

Synthesis gives 115,507 cells (run 012: 116,313). The floorplan report
reads, against the fixed outline:

.. code-block:: text

   die (um)                         341.820 x 170.910
   die area (um2)                    58420.5
   core (um)                        337.500 x 166.590
   starting utilization (%)            52.87
   target (%)                             53

3 Placement with the clock model
================================

Global placement found 223 clock gates and ten
SRAMs, and timed them with the model. Placement ends at setup +64.4 ps and
hold +0.5 ps (run 012: +57.6 and -5.2). The placement report of the model
(``reports/place_clock_model.txt``) shows the gate's clock pin 100 ps
ahead and the register behind the gate at the ideal edge:

.. code-block:: text

   Endpoint: g_lane[1].lane/dmrs_corr/antenna_sum[0].h_gate/gate
           117.3   slack (MET)
   Endpoint: g_lane[1].lane/dmrs_corr/antenna_sum[0].h_q_reg[9]$_DFF_P_
           223.8   slack (MET)
   Endpoint: g_lane[3].lane/accum/antenna[0].sram/macro
           267.7   slack (MET)

4 Clock tree
============

The tree misses three of its targets. The tree stage's table (slow
corner, rising edge):

.. code-block:: text

   figure                                            min        max   target
   insertion, core_clk registers (11667)           433.7      607.8   at most 500
   insertion, SRAMs (10)                           504.5      603.8   at most 500
   SRAM lead over lane flops                       -14.4      -11.1   40 to 90
   SRAM clock-pin slew                              44.2       44.3   at most 60 at typical
   delay-buffer chains, longest                       22          6   none
   delay buffers, tree builder's own count            47         86
   hold slack, before and after repair            -105.4      -50.1
   hold violations, before and after repair         1726        217
   clock power before hold repair (mW)            12.500

Against run 012 the register insertion fell from 626 to 838 ps to 434 to
608 ps, the delay buffers of the tree builder from 165 to 47, and the
longest chain from 14 to 6. Hold repair inserted 937 buffers by its own
count (the table's count of 6,955, a difference of instance counts, is
wrong and the report now reads the repair's own line), and gave up with
217 endpoints still below the margin and the worst at -49.7 ps. After
repair the stage ends at setup -5.3 ps.

**SRAM lead.** Every SRAM is clocked 11 to 14 ps after its lane flops,
where 60 ps ahead was planned. The SRAMs now hang behind their unit's
``run_gate``, and the tap search took only nets driven by tree buffers, all
of which lie behind that gate and arrive with the flops. The gate's own
output, the one net ahead of them, was not a candidate. It is one since
``8a99e3e``, which would give a lead of about 40 ps with the tap buffer.
Not run yet.

**Insertion.** The registers sit about 100 ps behind their gate's clock
pin, as the clock model assumed, but the gates' clock pins arrive at 114
to 484 ps (median 412 ps). The tree builder puts the gates on a tree of
their own and clusters them like macros, four at a time over up to 177 um.
The same tree built on this run's scan database with the gates clustered
like the registers (20 sinks over 50 um) gave, before any repair:

===================================  ================  ================
figure (ps)                          as run            gates clustered
                                                       like registers
===================================  ================  ================
register insertion, min to max       452.8 to 591.2    416.3 to 570.2
register insertion, median           518.5             494.7
gate clock pins, median              412.0             389.6
delay buffers                        47                35
===================================  ================  ================

The clustering is in ``8a99e3e``. It does not reach 500 ps at the latest
register. The rest lies in the path from the root to the gates, which has
not been traced.

5 Global route
==============

Global routing ends with no overflow, 978,754 um of wire, setup -49.2 ps
(TNS -1.82 ns) and hold +9.6 ps, after 1,513 more hold buffers. Run 012
ended this stage at -9.4 ps. The worse setup follows the skew between
lanes that the tree left (the core clock's setup skew in the report is
318 ps between the reset synchronizer and a lane gate).

6 Detailed route and the ECO
============================

Detailed routing ended with no violations after five iterations (26,399,
2,664, 1,300, 30, 0), 782,057 um of wire, in 89 minutes at a peak of
42.6 GB (run 012: six iterations, 81 minutes, 792,013 um).

The ECO timed the extracted design and repaired it:

.. code-block:: text

               extracted   repaired
   setup (ps)      -22.1       -8.5
   hold (ps)        -0.9       10.0
   slew, cap          50          0

Repair left setup at -8.5 ps. It changed 373 cells (93 buffers on 60 nets
for slew and capacitance, 9 for setup, 70 hold buffers); run 012's ECO
changed 677.

The incremental route of the ECO freed the wires of 4,399 nets on the 2,725
cells beside the changed ones and routed 5,380 of the 132,136 nets:

.. code-block:: text

   ECO: 981 nets without wires
   ECO: 373 cells placed or resized by the ECO
   ECO: 2725 cells beside the changed ones, wires of 4399 nets destroyed
   ECO: 5380 nets to route
   [INFO DRT-0078]   Complete 6813 pins.
   #stdCellPinNoAp        = 0

Pin access found an access point for every pin, and no DRT-1231 was
reported. The router still holds the whole block, about 38 to 40 GB at
eight threads, so the incremental route saves time but not memory. It was
held for 17 minutes while CI ran beside it. Its first iteration went from
0 to 7,407 violations over the die: the freed nets pass through the kept
wires of every other net.

The route then stopped in each of its three rounds, every time in the
router's second optimization iteration, on a scan pin of a flop whose nets
the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[1\].lane/dmrs_corr/metric_s\[30\]$_DFF_P_/SE does not have access point
   ECO route round 1 stopped with DRT-1231 after 83 minutes
   [ERROR DRT-1231] Pin g_lane\[0\].lane/dmrs_corr/antenna_sum\[0\].d_i_reg\[13\]$_SDFF_PP0_/SE does not have access point
   ECO route round 2 stopped with DRT-1231 after 61 minutes
   [ERROR DRT-1231] Pin g_lane\[2\].lane/track_return\[14\]$_DFF_P_/SI does not have access point
   ECO route round 3 stopped with DRT-1231 after 61 minutes
   ERROR: ECO route stopped with DRT-1231 in each of 3 rounds

Pin access had found an access point for every pin at the start of round
1, so the pins lose their access inside the router's later iterations,
not through the ECO's placement. The three rounds took 205 minutes
together, against 91 for run 012's full route of the ECO.
The ECO therefore routes every signal net again from commit 8775d37 on
(``ECO_ROUTE_SCOPE = full``), and the incremental scope stays selectable.

7 Not done or not checked
=========================

- The tree changes of ``8a99e3e`` were judged on a tree without repair
  only; no stage has run with them.
- The final stage, the views, the sign-off run, the endpoint correlation
  and the own scripts have not run on this design: the ECO route stopped
  (section 6).
- The cause of the late gate clock pins is not traced.
