.. ===========================================================================
.. 016_north_clock_port.rst: clean-checkout run with the clock port moved
.. ===========================================================================

=====================================================================
Run 016: clean checkout, clock port on the north edge, margin 80 ps
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8`` started at 05:15 in a fresh clone of commit
``e00cd1d`` with an empty build folder. Against run 015 (``87105da`` from
the tree stage on) the commit changes three things, each at its cause:

- ``core_clk`` sits on the north edge beside the APB ports
  (``PINS_NORTH``, ``PINS_SOUTH`` in ``flow/blocks/prd.mk``). On the south
  edge the port's driver, the specification's ``BUFx2_ASAP7_75t_R`` of
  every port, drove 85 um of wire over the SRAM row before the first
  standard-cell row, and the tree's root buffer saw 72.7 to 100.9 ps of
  arrival (run 015's record, section 2).
- M2's capacitance for placement and global routing is run 014's fit,
  0.1676 fF/um, against which the kit's 0.1845 was 10.1% high
  (``flow/tech/gen_tech.tcl``).
- Placement's setup margin is 80 ps instead of 70 (the 8% limit): with run
  014's stage slacks, 41 of the 1,000 worst sign-off endpoints are
  optimistic at 80 ps against 114 at 70 (``runs/correlation.rst``,
  section 6.2).

Stage times on eight threads (clock time of the log files):

==================  =========  =======
stage               finished   minutes
==================  =========  =======
synthesis           05:20      5
floorplan           05:22      2
global placement    05:48      26
detailed placement  05:55      7
scan chains         05:55      0
clock tree          06:15      20
global route        06:42      27
==================  =========  =======

2 Synthesis, floorplan and placement
====================================

Synthesis gives 115,507 cells, as in runs 013 and 014 (96,641 in the five
lanes). The floorplan starts at 52.87% on the fixed outline. The clock
port lies at x = 171.216 um on the north edge, between ``apb_rst_n`` and
``irq``; the south group now starts at ``core_rst_n``.

Placement ends at setup +39.5 ps and hold +0.2 ps (ideal clocks with the
clock model, estimated wires), 30,798 um2 of cells and SRAMs (55%). Run
014 ended at +64.4 ps with the 70 ps margin. The worst path runs from
``g_lane[0].lane/derotate/side_out[16]`` through three ``BUFx16f`` of a
repeater chain into ``g_lane[0].lane/accum``, 901.7 ps of data; the
repair stopped short of both margins on this path. Why this placement
ends 25 ps below run 014's was not traced.

3 Clock tree
============

The stage's table (slow corner, rising edge), against run 015:

.. code-block:: text

   figure                                            min        max   target
   insertion, core_clk registers (11667)           318.3      518.3   at most 500
   insertion, SRAMs (10)                           318.3      371.0   at most 500
   SRAM lead over lane flops                        55.3       82.5   40 to 90
   SRAM clock-pin slew                              44.3       44.7   at most 60 at typical
   delay-buffer chains, longest                       17          5   none
   delay buffers left, tree builder's count           41         55
   delay buffers trimmed                               5
   hold slack, before and after repair            -103.8       10.0
   hold violations, before and after repair          735          0
   hold buffers inserted                            2560
   clock power before hold repair (mW)            12.200

===================================  ===============  ===============
figure                               run 015          run 016
===================================  ===============  ===============
register insertion (ps)              360.2 to 547.9   318.3 to 518.3
SRAM insertion (ps)                  360.2 to 405.3   318.3 to 371.0
SRAM lead (ps)                       51.0 to 72.6     55.3 to 82.5
hold buffers at the tree             2,288            2,560
clock power before hold repair (mW)  11.8             12.2
setup and hold after the stage (ps)  +37.6, +8.2      +24.8, +6.1
cell and SRAM area (um2)             31,686           31,712
===================================  ===============  ===============

The north port takes 29.6 to 41.9 ps off every arrival. The maximum still
misses the target by 18.3 ps.

The stage's count of delay buffers is low. The tree builder names a delay
buffer that it puts inside a module ``MODULE/delaybuf_N_CLOCK``, and the
stage counted only the names that begin with ``delaybuf_``. Counted by
either name, the stage's database holds 50 delay buffers in 22 groups
(a group is a delay buffer that no other drives, with those below it),
the deepest five long; four of the groups lie inside modules
(``g_lane[4].lane`` and ``regs``). The trim step used the same pattern,
so it neither trimmed those four groups nor saw the gates below them as
delayed. Run 015's figure (30 delay buffers in 14 chains) was read by the
same count and may be low as well.

The latest registers are 563 ungated registers of the ingress, at the west
end, on the tree that the tree builder builds for every register that no
gate drives:

.. code-block:: text

   ingress/s2_strip_q_carry[23], 518.3 ps
     delaybuf_45 .. delaybuf_49 (5 x BUFx24) at the port    81.9 .. 190.6
     clkbuf_regs_0, clkbuf_0 of the register tree           217.2 .. 246.3
     two BUFx24 levels, to (79, 104)                         282.0 .. 358.1
     three wire buffers of the stage's repair, to (11, 86)   392.2 .. 466.3
     leaf BUFx12 at (12, 47)                                 516.9

The tree of ungated registers is rooted at the middle of all 952 of them
(x = 170 um), so the ingress leaves lie 160 um from its root, and the
buffers that the stage puts on wires over 60 um add 108 ps to them.

4 Global route
==============

The stage took 27 minutes. The weak-driver rule found 693 nets of x1
drivers over 35% below the slew limit, sized up 548 drivers and put a
BUFx2 after 145; the slew repair put 342 buffers on 180 nets.

=================================  ==========  ==========
figure                             run 015     run 016
=================================  ==========  ==========
overflow                           0           0
wire (um)                          968,148     972,966
setup (ps)                         -4.1        -26.2
setup TNS (ps)                     -9.9        -88.8
hold (ps)                          +10.0       +8.2
hold buffers                       140         284
cell and SRAM area (um2)           31,772      31,823
=================================  ==========  ==========

The worst path runs from ``g_lane[1].lane/derotate/side_out[18]`` to
``g_lane[1].lane/dmrs_corr/s8_part_i[42]``, as in run 015 (there in lane
2). It is launched at 492.1 ps behind the derotator's gate and captured
at 345.8 ps behind the correlator's, 146 ps of adverse skew:

.. code-block:: text

   launch                                         capture
   clkbuf_1_0_0        142.5                      clkbuf_1_0_0        123.7 (next edge)
   wire12017           173.4                      wire12017           150.9
   max_length12016     210.4                      clkbuf_leaf_3       194.8
   wire12015           257.3                      delaybuf_30         232.6
   clkbuf_leaf_15      303.4                      corr_gate (ICGx2)   267.2
   run_gate (ICGx2)    339.3                      clkbuf_0, clkbuf_4  345.0
   clkbuf_0, clkbuf_1  408.5
   wire11991           445.1
   clkbuf_leaf_8       490.2

The launching branch carries four of the buffers that the stage puts on
clock wires over 60 um after the tree builder has balanced the tree
(``wire*`` and ``max_length*``, three above its gate and one below, 151
ps), the capturing branch one (27 ps), and below its gate the derotator's
branch has three levels against the correlator's two.

5 Detailed route
================

Detailed routing ended at 08:01 with no violations after seven iterations
(25,408, 2,480, 1,412, 32, 3, 3, 0) and no antenna violation, 777,427 um
of wire, in 75 minutes at a peak of 42.0 GB (run 015: 87 minutes,
773,045 um).

6 ECO
=====

The ECO timed the extracted design and repaired it in four minutes:

.. code-block:: text

               extracted   repaired
   setup (ps)       -4.6        9.9
   hold (ps)        -3.4       10.0
   slew, cap           0          0
   weak nets         138          0

It changed 318 cells: 10 buffers on 7 nets for slew and capacitance, 121
x1 drivers sized up and 14 buffered by the weak-driver rule, 2 buffers
for setup and 171 hold buffers. The global-route miss of section 4
(-26.2 ps) came out at -4.6 ps once routed and extracted. The full ECO
route started at 08:05 and frees 124,367 nets.

7 Tree trials on this run's scan database
=========================================

While the run routed, the tree stage ran again on its ``4_1_scan.odb``
with changes to ``flow/cts.tcl`` and ``flow/clock_balance.tcl``, each
trial through make at eight threads on four cores, in a folder of its own.
The figures are the stage's own table (slow corner, placement parasitics);
the delay-buffer counts of trials B to D include delay buffers inside
modules, A's (and run 016's stage report) do not, and run 016's column
gives the count of its database.

- A: every top-level instance's ungated registers behind a buffer of
  their own (``BUFx12``, at their middle) ahead of the tree builder, which
  builds and balances each such subtree like a gate's; after the trim,
  each delay buffer replaced by a tap on a tree net of its domain whose
  arrival lay within 15 ps of its output, distance weighed at 0.5 ps/um.
- B: A with taps no further than 60 um from their loads, and each gate
  and local root whose registers' mean arrival lay more than 15 ps from
  the median of its clock's branches clocked again from the ungated tree
  (two passes, 250 moves; branch means 361.2 to 537.1 ps before, 365.8 to
  508.1 after).
- C: the stage of ``e00cd1d`` with delay buffers found by name in any
  module, in the count and in the trim (section 3).
- D: C with the tree builder buffering its own wires every 60 um
  (``-distance_between_buffers``).

A first version of A's taps, for chains of single-load delay buffers
only, was stopped before its result: its log showed that 13 of 17 groups
fork, so it could replace only four.

==================================  ==============  ==============  ==============  ==============  ==============
figure                              run 016         A               B               C               D
==================================  ==============  ==============  ==============  ==============  ==============
register insertion (ps)             318.3 to 518.3  326.2 to 703.1  352.2 to 525.1  278.7 to 474.7  331.9 to 531.1
SRAM lead (ps)                      55.3 to 82.5    53.7 to 75.1    18.5 to 77.7    43.5 to 83.5    27.1 to 78.0
delay buffers left                  50              9 (4 chains)    20 (10)         40 (21)         35 (20)
hold buffers at the tree            2,560           9,456           4,105           2,180           2,664
setup after the stage (ps)          +24.8           -114.5          +41.6           +42.0           -30.9
hold after the stage (ps)           +6.1            +4.4            -5.6            +8.2            +6.4
clock power before hold repair      12.2 mW         12.4 mW         12.3 mW         12.0 mW         11.4 mW
==================================  ==============  ==============  ==============  ==============  ==============

- In A the taps hung delayed branches of lane 0 on the tracking unit's
  local root 130 um away, and the wire buffers that the stage puts on
  clock wires over 60 um then added about 150 ps to them; the latest
  register came at 703.1 ps.
- B's balancing narrowed the branch means, and setup after the stage
  rose to +41.6 ps, but many gates moved onto the same few nets, whose
  load moved the arrivals again between the passes; insertion and the
  SRAM lead got worse, and hold buffers rose to 4,105.
- C alone meets the insertion target and the SRAM lead, with fewer hold
  buffers and better setup than run 016: the trim now removes 15 delay
  buffers instead of 5, among them the five at the root of the ungated
  registers' tree. The latest register is in lane 0's gated entry
  registers, at 474.7 ps; the ungated registers lie at 332.8 to 466.1 ps.
- D's buffered wires made the tree builder's balancing worse, not better.

C is taken (``c904344``). The delay-buffer groups remain: 40 delay
buffers, 21 groups, the longest three deep.

C was then taken through global routing with the stage of ``e00cd1d``
(same threads and cores):

=================================  ==========  ==========
figure                             run 016     C
=================================  ==========  ==========
overflow                           0           0
wire (um)                          972,966     972,365
setup (ps)                         -26.2       +2.6
setup TNS (ps)                     -88.8       0
hold (ps)                          +8.2        +9.9
hold buffers                       284         313
cell and SRAM area (um2)           31,823      31,791
=================================  ==========  ==========

Neither trial was routed in detail.

8 ECO route, final stage and layout
===================================

The full route of the ECO ended with no violations and no antenna
violation after seven iterations (26,974, 3,212, 2,451, 41, 8, 8, 0),
776,581 um of wire, in 119 minutes of the router at a peak of 40.6 GB
(run 014: 136 minutes of the stage). The final stage ended at 10:10 and
the GDS at 10:11: 756,248 instances with fillers and taps, 124,921 in the
netlist, 31,840 um2 of cells and SRAMs (57%).

After the GDS, make was stopped and the rest of the ``signoff`` recipe
was run by hand with the same commands: ``make views``,
``tests/checks/run_gate.sh`` and ``signoff run signoff/prd.toml -j 8
--record`` side by side, then ``scripts/targets.py``.

9 Sign-off
==========

``signoff run signoff/prd.toml -j 8 --record`` on the clone's build (its
``../shared/lock`` is absent there, so ``lock`` is N/A; CI runs the lock
comparison on every commit):

.. code-block:: text

   SIGNOFF FAIL prd (not signed off): 25 passed; failed: clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/slew/func/SS: nothing fails under the pending row
        prd:electrical:slew/func/SS: remove the row
   fail pending/slew/shift/SS: nothing fails under the pending row
        prd:electrical:slew/shift/SS: remove the row
   fail pending/port_skew/func/SS/core_clk: nothing fails under the pending
        row prd:clocks:port_skew/func/SS/core_clk: remove the row

Both misses of run 014 are gone, and the two checks fail only on the
pending rows that stood for them:

- Slew: no pin over the limit in either mode at any corner; the worst at
  SS is 294.4 ps against 320 (``g_lane[3].lane/_136_/B``), where run 014
  had six pins up to 351.8 ps. This is the fourth attempt at the class
  (the weak-driver rule of ``7fd422f``, at global route and in the ECO).
- Port skew: 24.7 ps at SS on ``core_clk`` (0 of 124 port registers over
  50 ps; run 014: 51.3 ps), 17.3 ps at TT and 15.9 ps at FF; ``apb_clk``
  18.3 ps against 250.

The figures of the run:

===========================  ===================================================
figure                       run 016
===========================  ===================================================
setup, function mode         +8.0 ps at SS, +245.1 at TT, +360.0 at FF
hold, function mode          +26.2 ps at SS, +15.4 at TT, +8.5 at FF
clock-pin slew at TT         52.7 ps (limit 60)
power                        91.17 mW at TT, workload case, seed 8
IR drop                      0.64% on VDD, 0.68% on VSS (limit 3% each)
routing                      0 opens of 126,308 signal nets, 0 shorts,
                             0 rule violations
wire                         776,581 um
===========================  ===================================================

The worst setup path is the one of section 4, lane 1's derotator into its
correlator (``side_out[18]`` to ``s8_part_i[43]``). ``tests/checks/run_gate.sh``
on ``6_final.v`` passed its five checks (scan shift, four-state run and
their planted faults), and ``make views`` wrote and read back every view.

With ``signoff/pending`` less those three rows (commit of this record),
the same sign-off on the same build ran again into a folder of its own;
its verdict is given in section 10.

10 Sign-off with the updated pending list
=========================================

``signoff run signoff/prd.toml -j 10 --out FOLDER`` on the same build,
with ``signoff/pending`` of commit ``2ca7c4e`` (the three rows removed;
no layout input differs from ``e00cd1d``), and CI running beside it:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS prd: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Its figures equal those of section 9 (setup +8.0 ps at SS, hold +8.5 ps at
FF, 91.17 mW). ``lock`` is N/A because the clone has no
``../shared/lock``; CI compares the lock on every commit. This is a
sign-off of run 016's layout with a later commit's pending list, not a
``make signoff`` of one commit from a clean checkout, and the tree stage
has changed since (``c904344``), so no release is declared on it.
