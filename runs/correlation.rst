.. ===========================================================================
.. correlation.rst: record of the two flow correlation figures
.. ===========================================================================

===========================
Flow correlation record
===========================

1 Figures
=========

The specification holds the flow's estimates before routing to sign-off by
two figures. The following table gives them with their limits.

=====================================================================  =============================
figure                                                                 limit
=====================================================================  =============================
capacitance per um of each layer M2 to M7 in the estimate, against     within 10%
sign-off extraction, over nets longer than 20 um
share of the 1,000 worst sign-off setup endpoints whose slack at a     at most 5% at each stage
pre-route stage (placement, after the tree, global route), less the
stage's setup margin, is better than at sign-off
setup margin of each pre-route stage                                   at most 8% of the period
=====================================================================  =============================

Both are measured by ``scripts/targets.py`` after the sign-off run, at the
end of ``make signoff``. The methods below have been the same in every run
of this record.

2 Measurement
=============

2.1 Layer capacitance
---------------------

The script reads the routed wire length of every signal net on each layer
from the final database, with the router's own per-net report
(``scripts/targets.tcl``), and the net's total capacitance from sign-off's
SPEF of the slow corner (or from an extraction of its own with the kit's
rules, where sign-off has not run). Nets with a non-default rule are left out, since
their wider spacing does not stand for the default rule that the estimate
models. Each remaining net longer than 20 um gives one equation: its
extracted capacitance equals the sum over the layers of its length on the
layer times that layer's capacitance per um. A least-squares fit over all
these nets, each row weighted by 1/sqrt(length), gives every layer's
extracted capacitance per um with its standard error. M1 pin access and the
vias fold into the layers.

Each of M2 to M7 is then compared with its ``set_layer_rc`` value in the
technology set-up, as (estimate - fit) / fit. A layer that fewer than 20
nets use, or whose fit has a standard error above 2.5%, cannot be judged
and fails. So does the whole figure when a routed net is missing from the
SPEF. Placement estimates its wires with the mean of the M2 to M5 values
(clocks M4 and M5), and global routing uses each layer's own value.

2.2 Endpoint correlation
------------------------

Sign-off's slack is the setup slack of every endpoint at SS in function
mode, from the sign-off run's timing facts. The 1,000 endpoints with the
least slack are judged. A stage's slack is taken from the endpoint list
that the stage writes (``flow/endpoints.tcl``, setup at the slow corner,
recovery and removal left out), or, where the stage wrote none, by timing
the database that the stage saved again:

* placement: ``3_place.odb`` with placement parasitics and ideal clocks,
* after the tree: ``4_cts.odb`` with propagated clocks, placement
  parasitics and the SDC that the tree stage wrote,
* global route: ``5_1_grt.odb`` with global-route parasitics.

An endpoint is optimistic when its stage slack less the stage margin is
better than its sign-off slack, and an endpoint that the stage did not time
counts as optimistic. The margins are those of the technology set-up,
70 ps, 40 ps and 20 ps (7%, 4% and 2% of the 1,000 ps period), unchanged
in every run below. In runs 012 and 014 all three stage slacks came from
the saved databases.

``scripts/endpoint_skew.tcl`` breaks the optimistic endpoints of one stage
down by unit. It applies the same rule to a stage list, then times the
final database with sign-off's SPEF of the slow corner and gives, for each
optimistic endpoint, the clock skew of its worst path (launch clock arrival
less capture clock arrival after common-path pessimism removal, so a
positive value costs setup). For runs 012 and 014 it ran as follows, with
``R`` the run's build folder and ``BUILD_DIR`` a folder that links
``6_final.odb``:

.. code-block:: text

   env BUILD_DIR=... TECH_DIR=$R/tech ORFS_VARS=$R/prd/objects/vars.tcl \
       SDC_FILE=constraints/func.sdc ENDPOINT_MARGIN_PS=70 \
       ENDPOINT_SIGNOFF=$R/signoff/prd/timing/func/SS/sta.tsv \
       ENDPOINT_STAGE_LIST=$R/targets/place_endpoints.txt \
       ENDPOINT_DATABASE=6_final.odb ENDPOINT_SPEF=$R/signoff/prd/parasitics/SS.spef \
       openroad -exit -no_init -threads 2 scripts/endpoint_skew.tcl

3 Runs
======

The following table names the runs of this record. Run 011 measured
neither figure, because ``scripts/targets.py`` had not finished when its
record was written, and no later record gives them. Run 013 measured
neither, because its ECO route stopped before the final stage.

=======  ====================================================  ==============================
run      build                                                 figures
=======  ====================================================  ==============================
010      layout of commit ``26720dc`` (flow of ``3f5eafa``,    measured after its sign-off
         RTL of ``0f760c6``)
011      ``make signoff`` at commit ``64c6e80``                not measured
012      ``make signoff`` at commit ``f8e4de8``                measured after its sign-off
013      ``make signoff`` from commit ``958adea``, with later  not measured
         flow commits taken in
014      ``make signoff`` on a clean checkout of commit        measured after its sign-off
         ``8775d37``
016      ``make signoff`` on a clean checkout of commit        measured after its sign-off
         ``e00cd1d``
017      ``make signoff`` on a clean checkout of commit        measured after its sign-off
         ``0d33df4`` (release 1.0)
020      ``make signoff`` on a clean checkout of commit        not measured (stopped in the
         ``daa6aaf``, resumed at ``0d8abd8`` for the ECO       ECO route, no sign-off)
021      ``make signoff`` on a clean checkout of commit        measured after its sign-off
         ``82a01e3``, ECO stage of ``4a90d86``
=======  ====================================================  ==============================

4 Layer capacitance
===================

The following table gives the fit of run 021 over 10,617 of its 125,852
routed nets, with the same estimate as runs 016 and 017. M4 is within
0.1 points of the limit.

=====  ==============  =====================  ======  =========  =========
layer  estimate        extracted              nets    wire (um)  deviation
       (fF/um)         (fF/um)
=====  ==============  =====================  ======  =========  =========
M2     0.1676          0.1635 +- 0.0016       10,617  62,516     +2.5%
M3     0.1540          0.1457 +- 0.0008       10,616  146,891    +5.7%
M4     0.1894          0.1724 +- 0.0007       9,998   121,214    +9.9%
M5     0.1716          0.1701 +- 0.0007       4,161   87,408     +0.9%
M6     0.1761          0.1739 +- 0.0010       1,895   48,203     +1.3%
M7     0.1675          0.1612 +- 0.0018       270     12,471     +3.9%
=====  ==============  =====================  ======  =========  =========

The following table gives the fit of run 017 over 10,459 of its 125,416
routed nets.

=====  ==============  =====================  ======  =========  =========
layer  estimate        extracted              nets    wire (um)  deviation
       (fF/um)         (fF/um)
=====  ==============  =====================  ======  =========  =========
M2     0.1676          0.1634 +- 0.0016       10,459  62,597     +2.6%
M3     0.1540          0.1469 +- 0.0008       10,456  146,288    +4.8%
M4     0.1894          0.1737 +- 0.0007       9,885   119,466    +9.1%
M5     0.1716          0.1662 +- 0.0008       4,083   84,602     +3.3%
M6     0.1761          0.1807 +- 0.0010       1,938   47,806     -2.5%
M7     0.1675          0.1720 +- 0.0018       300     13,657     -2.6%
=====  ==============  =====================  ======  =========  =========

The following table gives the fit of run 016 over 10,436 of its 125,833
routed nets, with M2's estimate set to run 014's fit (commit ``7a24077``).

=====  ==============  =====================  ======  =========  =========
layer  estimate        extracted              nets    wire (um)  deviation
       (fF/um)         (fF/um)
=====  ==============  =====================  ======  =========  =========
M2     0.1676          0.1656 +- 0.0016       10,436  62,149     +1.2%
M3     0.1540          0.1453 +- 0.0008       10,435  146,621    +6.0%
M4     0.1894          0.1736 +- 0.0007       9,880   119,451    +9.1%
M5     0.1716          0.1668 +- 0.0008       4,050   84,938     +2.9%
M6     0.1761          0.1793 +- 0.0010       1,905   48,056     -1.8%
M7     0.1675          0.1663 +- 0.0019       280     12,799     +0.7%
=====  ==============  =====================  ======  =========  =========

The following table gives the fit of run 014 over 10,338 of its 128,415
routed nets.

=====  ==============  =====================  ======  =========  =========
layer  estimate        extracted              nets    wire (um)  deviation
       (fF/um)         (fF/um)
=====  ==============  =====================  ======  =========  =========
M2     0.1845          0.1676 +- 0.0017       10,338  61,086     +10.1%
M3     0.1540          0.1427 +- 0.0009       10,338  136,713    +7.9%
M4     0.1894          0.1743 +- 0.0007       9,767   119,623    +8.7%
M5     0.1716          0.1698 +- 0.0008       4,149   84,125     +1.0%
M6     0.1761          0.1752 +- 0.0010       1,972   49,405     +0.6%
M7     0.1675          0.1670 +- 0.0018       339     14,301     +0.3%
=====  ==============  =====================  ======  =========  =========

The next table gives the fit of run 012 over 10,513 of its 132,913 routed
nets. Its M7 value is the one in the technology set-up since then.

=====  ==============  =====================  ======  =========  =========
layer  estimate        extracted              nets    wire (um)  deviation
       (fF/um)         (fF/um)
=====  ==============  =====================  ======  =========  =========
M2     0.1845          0.1699 +- 0.0016       10,513  62,909     +8.6%
M3     0.1540          0.1441 +- 0.0009       10,513  141,938    +6.8%
M4     0.1894          0.1730 +- 0.0007       9,988   128,887    +9.5%
M5     0.1716          0.1723 +- 0.0008       4,290   84,395     -0.4%
M6     0.1761          0.1709 +- 0.0010       1,816   44,267     +3.1%
M7     0.1470          0.1675 +- 0.0018       274     12,669     -12.2%
=====  ==============  =====================  ======  =========  =========

The next table gives the deviation of each layer in each run. Run 010's
record gives the values of M4 and M7 only and states that the other layers
lay within 10%. The estimate was the same in runs 010 and 012 (the kit's
own values for every layer). Run 014 kept the kit's values for M2 to M6
and took the fit of run 012 for M7 (commit ``ff4e808``).

=====  =====================  ============  =======  ============  =======
layer  run 010                run 011       run 012  run 013       run 014
=====  =====================  ============  =======  ============  =======
M2     within 10%, value not  not measured  +8.6%    not measured  +10.1%
       recorded
M3     within 10%, value not  not measured  +6.8%    not measured  +7.9%
       recorded
M4     +10.3%                 not measured  +9.5%    not measured  +8.7%
M5     within 10%, value not  not measured  -0.4%    not measured  +1.0%
       recorded
M6     within 10%, value not  not measured  +3.1%    not measured  +0.6%
       recorded
M7     -12.0%                 not measured  -12.2%   not measured  +0.3%
=====  =====================  ============  =======  ============  =======

5 Endpoint correlation
======================

The following table gives the share of the 1,000 worst sign-off endpoints
that were optimistic at each stage.

==============  ==========  =======  ============  ===========  ============  ===========
stage           margin      run 010  run 011       run 012      run 013       run 014
==============  ==========  =======  ============  ===========  ============  ===========
placement       70 ps (7%)  26.7%    not measured  37.0% (370)  not measured  11.4% (114)
after the tree  40 ps (4%)  0.2%     not measured  1.8% (18)    not measured  0.1% (1)
global route    20 ps (2%)  0%       not measured  0.1% (1)     not measured  0% (0)
==============  ==========  =======  ============  ===========  ============  ===========

Run 021 (commit ``82a01e3``, margins as in run 016, the fitted wire
resistance of ``d9ad0da`` and the clock model of ``49103e3``) gave 0.0%
(0) at placement, 9.6% (96) after the tree and 0.0% (0) at global route.
All 96 after the tree are registers of lane 1's accumulator. Section 6.8
splits them.

Run 017 (commit ``0d33df4``, the release, margins as in run 016) gave
25.9% (259) at placement, 17.3% (173) after the tree and 0.0% (0) at
global route. At placement one clock-gate enable is among them
(``g_lane[4].lane/dmrs_corr/metric_gate/gate/ENA``, 255.7 ps at the stage
against 83.2 ps at sign-off) and the rest are lane registers (lane 0 101,
lane 1 76, lane 3 2, lane 4 79); after the tree all are lane registers
(lane 0 101, lane 1 10, lane 2 5, lane 3 51, lane 4 6). Section 6.6 splits
them.

Run 016 (commit ``e00cd1d``, placement margin 80 ps, 8%; tree and global
route 40 and 20 ps) gave 26.3% (263) at placement, 25.8% (258) after the
tree and 0.8% (8) at global route. All 529 are lane registers (placement:
lane 0 96, lane 1 86, lane 3 6, lane 4 75; after the tree: lane 0 63,
lane 1 1, lane 2 66, lane 3 73, lane 4 55), none a gate enable, SRAM input
or port register. Its script lines:

.. code-block:: text

   TARGET optimistic_place_pct 26.3 <=5 FAIL
       largest: g_lane[1].lane/dmrs_corr/s8_part_i[6]$_DFF_P_/D 206.0 ps at the stage, 60.2 ps at sign-off
   TARGET optimistic_cts_pct 25.8 <=5 FAIL
       largest: g_lane[0].lane/accum/antenna[1].word_slot[2].slot_data[12]$_DFF_P_/D 142.3 ps at the stage, 65.9 ps at sign-off
   TARGET optimistic_grt_pct 0.8 <=5 PASS
       largest: g_lane[0].lane/accum/antenna[1].word_slot[2].slot_data[30]$_DFF_P_/D 85.1 ps at the stage, 60.3 ps at sign-off

The largest excess beyond the margin is 65.8 ps at placement and 36.4 ps
after the tree. Why the figure after the tree rose from 0.1% was not
traced endpoint by endpoint. What was read: the tree stage reported setup
+24.8 ps and global routing -26.2 ps on the same tree, and the worst
global-route path (lane 1, derotator into correlator) sees 146 ps of
adverse skew between two gated branches, of which the buffers that the
stage puts on clock wires over 60 um after the tree builder make up 124 ps
(151 ps on the launching side, 27 ps on the capturing side;
``runs/016_north_clock_port.rst``, section 4). The higher placement margin
did not offset the misses. Run 016's trial C (delay buffers found by name
in any module) took global-route setup on the same placement from -26.2 to
+2.6 ps; its endpoint correlation has not been measured, since it was not
routed.

The most optimistic endpoint of run 014 at each stage is given below, in
the script's own lines. At global route no endpoint was optimistic.

.. code-block:: text

   TARGET optimistic_place_pct 11.4 <=5 FAIL
       largest: g_lane[3].lane/dmrs_corr/antenna_sum[1].h_i_reg[21]$_DFF_P_/D 161.0 ps at the stage, 56.5 ps at sign-off
   TARGET optimistic_cts_pct 0.1 <=5 PASS
       largest: g_lane[4].lane/accum/antenna[0].word_slot[0].slot_data[13]$_DFF_P_/D 81.8 ps at the stage, 36.6 ps at sign-off
   TARGET optimistic_grt_pct 0.0 <=5 PASS

The script sorts the optimistic endpoints of run 014 by unit and by kind
(clock-gate enable, SRAM input, port register, other) as follows. Units
without an optimistic endpoint are left out.

.. code-block:: text

   stage  unit         gate   sram   port  other  total
   place  lane 0          0      0      0     19     19
   place  lane 1          0      0      0     37     37
   place  lane 2          0      0      0      2      2
   place  lane 3          0      0      0      8      8
   place  lane 4          0      0      0     48     48
   place  all             0      0      0    114    114
   cts    lane 4          0      0      0      1      1
   cts    all             0      0      0      1      1
   grt    all             0      0      0      0      0

The next table breaks run 014's placement figure down by lane unit, from
``scripts/endpoint_skew.tcl`` with the margin of 70 ps. The excess is the
amount by which the stage slack less the margin beats sign-off.

=====================  =========  ===============  ===============
unit                   endpoints  excess (ps),     sign-off skew
                                  median and max   (ps), median
                                                   and max
=====================  =========  ===============  ===============
lane accumulator       89         4.8, 28.5        55.0, 104.5
lane correlator        25         4.0, 34.5        175.6, 203.7
=====================  =========  ===============  ===============

The most optimistic endpoint of run 012 at each stage is given below, in
the script's own lines.

.. code-block:: text

   TARGET optimistic_place_pct 37.0 <=5 FAIL
       largest: g_lane[1].lane/lane_gate/gate/ENA 527.8 ps at the stage, 34.3 ps at sign-off
   TARGET optimistic_cts_pct 1.8 <=5 PASS
       largest: g_lane[4].lane/accum/antenna[1].word_slot[2].slot_data[12]$_DFF_P_/D 131.9 ps at the stage, 81.0 ps at sign-off
   TARGET optimistic_grt_pct 0.1 <=5 PASS
       largest: g_lane[1].lane/nco/step_gate/gate/ENA 102.6 ps at the stage, 79.8 ps at sign-off

The following table breaks run 012's placement figure down by unit, from
``scripts/endpoint_skew.tcl``. The excess is the amount by which the stage
slack less the margin beats sign-off. The timer's skew for a clock-gating
check reads 0.0 on most enables, so the enables are judged by their excess
alone.

=====================  =========  ===============  ===============
unit                   endpoints  excess (ps),     sign-off skew
                                  median and max   (ps), median
                                                   and max
=====================  =========  ===============  ===============
lane correlator        162        16.6, 110.3      97.6, 249.6
lane accumulator       157        17.1, 60.7       91.7, 112.8
lane NCO               10         145.9, 147.1     280.2, 281.2
input stage            31         101.8, 151.2     5.2, 22.8
output stage           2          121.4, 121.4     0.0, 0.0
clock-gate enables     8          267.3, 423.5
=====================  =========  ===============  ===============

In run 010, 227 of the 267 optimistic endpoints at placement were
correlator registers, about 12 ps beyond the margin. That run was not
broken down further.

6 Misses and fixes
==================

6.1 Layer capacitance
---------------------

M7 missed in runs 010 (-12.0%) and 012 (-12.2%), because the kit's value
of 0.1470 fF/um lies below the 0.1675 fF/um that extraction gives on this
block. Commit ``ff4e808`` (after run 012, before run 013) sets the M7
capacitance of the technology set-up to the fit. Estimated wires do not use
M7, so the change reaches only the global-route parasitics of nets routed
on M7. Run 014 met on M7 at +0.3%, with 0.1670 fF/um extracted over 339
nets, which lies within the standard error of run 012's fit.

M2 missed in run 014 at +10.1%, 0.1% beyond the limit. Its estimate is the
kit's 0.1845 fF/um, as in run 012, where it met at +8.6%. The extracted
value fell from 0.1699 to 0.1676 fF/um between the two runs, and the cause
was not traced. Unlike M7, M2 enters the estimated wires of placement
through the mean of M2 to M5, so a new value would also move the placement
estimate. The technology set-up has not been changed.

M4 missed in run 010 (+10.3%) and met in runs 012 (+9.5%) and 014 (+8.7%)
with the same estimate and the same method. The difference between the
runs was not traced.

6.2 Endpoint correlation at placement
-------------------------------------

Placement missed in runs 010 (26.7%) and 012 (37.0%). Placement times ideal
clocks, and the tree of both runs gates the lane registers behind up to
three cascaded clock gates and balances the ungated branches against them
with chains of delay buffers (design review V3). In run 012:

* 329 of the 370 optimistic endpoints are lane registers whose worst
  sign-off path sees a median of 92 to 280 ps of adverse clock skew by
  unit, between branches behind different gates, which ideal clocks cannot
  show. Half of the correlator and accumulator endpoints lie within 17 ps
  beyond the margin.
* The 8 clock-gate enables carry the largest gaps (up to 423.5 ps beyond
  the margin), because the tree clocks each gate far earlier than the
  registers that launch its enable.
* The 33 endpoints in the input and output stages, launched mostly by port
  registers, see little skew. Their excess was not traced.

At 80 ps, the most that the specification allows, ``scripts/endpoint_skew.tcl``
still finds 283 of the 1,000 endpoints optimistic in run 012.

The clock structure was changed after run 012. Every clock gate takes the
root clock of its own domain, with its enable the AND of the enables that
each register had on its former clock path (commit ``24bfc03``), and the
stages before the tree annotate the expected clock arrival of each clock
gate (100 ps ahead) and each SRAM (60 ps ahead), so that enable and SRAM
paths are timed at placement as the tree will build them. The margins
stayed as they were. Run 014 is the first run measured with both changes,
and it missed at 11.4% (114 endpoints):

* No clock-gate enable, SRAM input or port register is optimistic. All 114
  endpoints are lane registers, 89 in the accumulators and 25 in the
  correlators, and none lies in the input or output stage.
* Half of them lie within 5 ps beyond the margin (median 4.8 ps in the
  accumulators and 4.0 ps in the correlators). The largest excess is
  34.5 ps, at ``h_i_reg[21]`` of lane 3's correlator.
* Their worst sign-off paths see a median clock skew of 55.0 ps in the
  accumulators and 175.6 ps in the correlators, up to 203.7 ps. The skew
  was not traced to its branches of the tree.
* They are unevenly spread over the lanes: 48 in lane 4, 37 in lane 1,
  19 in lane 0, 8 in lane 3 and 2 in lane 2. The spread was not traced.

With the same stage slacks and a margin of 80 ps, ``scripts/endpoint_skew.tcl``
finds 41 of the 1,000 endpoints optimistic in run 014 (4.1%), 33 in the
accumulators and 8 in the correlators. A larger margin also changes what
placement repairs, so whether 80 ps meets the target in a run is not known,
and it has not been tried.

6.3 Stages after placement
--------------------------

After the tree and at global route the figure was met in runs 010, 012 and
014. Run 016 missed after the tree (25.8%) and met at global route (0.8%).
The stage margins are within the limit of 8% in every run (7%, 4% and 2%
up to run 014, 8%, 4% and 2% from run 016).

6.4 Run 016, path by path
-------------------------

``scripts/endpoint_paths.tcl`` times each stage's database again as the
stage timed it and writes the worst setup path of each of the 1,000 worst
sign-off endpoints in parts; ``scripts/endpoint_delta.py`` compares each
stage's list with the final database timed with sign-off's SPEF of the slow
corner. Data is sign-off's data path (launch clock pin to D) less the
stage's, and skew is sign-off's clock skew (launch less capture, after
common-path pessimism removal) less the stage's, so a positive value is
time that sign-off sees and the stage does not. The figures are medians,
with the 10th and 90th percentiles in brackets, in ps. They ran as follows,
with ``R`` run 016's build folder, once for each stage (``place``, ``cts``,
``grt``, ``final``) with its database and SDC:

.. code-block:: text

   env BUILD_DIR=$R/prd TECH_DIR=$R/tech ORFS_VARS=$R/prd/objects/vars.tcl \
       SDC_FILE=$R/prd/4_cts.sdc ENDPOINT_STAGE=cts ENDPOINT_DATABASE=4_cts.odb \
       ENDPOINT_SIGNOFF=$R/signoff/prd/timing/func/SS/sta.tsv \
       ENDPOINT_OUTPUT=cts.txt openroad -exit -no_init -threads 1 scripts/endpoint_paths.tcl
   python3 scripts/endpoint_delta.py cts.txt final.txt --margin 40

==============  ==========  =====================  =====================  =====================
stage           optimistic  slack, stage less      data                   skew
                            sign-off
==============  ==========  =====================  =====================  =====================
placement       263         97.1 (84.2 to 123.1)   23.5 (-4.2 to 78.2)    117.4 (54.2 to 124.0)
after the tree  257         44.6 (40.9 to 56.5)    46.7 (38.5 to 59.1)    0.2 (-3.7 to 2.6)
global route    8           20.5 (20.1 to 24.8)    17.5 (13.2 to 22.9)    -0.3 (-1.0 to 2.0)
==============  ==========  =====================  =====================  =====================

Timed again from its database, the tree stage gives 257 optimistic
endpoints, one fewer than the stage's own list (258). Over all 1,000
endpoints the data path at sign-off is 36.6 ps longer than at placement,
27.7 ps longer than after the tree and 14.2 ps shorter than at global
route (medians).

* After the tree the clock is right: the 257 optimistic endpoints see the
  skew that sign-off sees, within 4 ps. Their data paths are 38 to 59 ps
  longer at sign-off. They are accumulator registers of lanes 0, 2, 3 and
  4 (192) and correlator registers of lane 2 (59). The worst,
  ``g_lane[0].lane/accum/antenna[1].word_slot[2].slot_data[12]``, is fed
  by ``derotate/side_out[18]`` over a repeater chain of three ``BUFx16f``
  cells, each driving 41 to 49 loads. The wire delays of the chain's three
  nets are 24.8, 15.6 and 14.8 ps estimated and 44.2, 41.1 and 32.1 ps
  extracted, with the nets' capacitance within 10% of each other (11.0
  against 10.2 fF on the first).
* At placement the skew is most of it. The 263 optimistic endpoints are
  correlator registers of lanes 0, 1 and 4 (247) and accumulator registers
  (11), whose worst sign-off paths see a median of 117.4 ps more adverse
  skew than the ideal clocks of placement, between a launching branch
  behind one clock gate (the derotator's ``run_gate`` on the traced path)
  and a capturing branch that the tree clocks earlier. The data path adds
  23.5 ps (median), the same wire estimate as after the tree.

``scripts/wire_fit.py`` then compares the estimate with extraction net by
net, on run 016's final database: the placement estimate of every signal
net (written by the ``estimated_wires`` step of ``scripts/targets.tcl``)
against sign-off's SPEF of the slow corner, as the Elmore delay of the
wire from the driver to each sink, with the sinks' pin capacitance. Net
capacitance agrees within 4% (median), and so does the total resistance
of a net (estimate 7% lower, median), but the resistance from the driver
to a sink is larger in the routed tree, the more so the more sinks a net
has:

==================  ========  ==============  ==============  =====
sinks               count     estimated (ps)  extracted (ps)  ratio
==================  ========  ==============  ==============  =====
all                 301,628   224,118         326,631         1.46
fanout 1            64,740    35,216          37,239          1.06
fanout 2 to 3       94,054    17,591          17,596          1.00
fanout 4 to 7       48,066    16,173          18,816          1.16
fanout 8 to 15      52,403    51,793          69,947          1.35
fanout 16 to 31     22,770    43,606          72,675          1.67
fanout 32 and more  19,595    59,739          110,357         1.85
==================  ========  ==============  ==============  =====

The delays are summed over the sinks. The Elmore delay grows linearly with
every resistance of the tree, so an estimate whose signal-wire resistance
is 1.46 times the layers' mean gives the same summed delay. Timed with that
resistance (the technology set-up of commit ``d9ad0da`` in ``TECH_DIR``)
on run 016's own databases, without any new placement or repair, the
figure falls from 257 to 24 after the tree and from 263 to 117 at
placement, where the remaining 117 (lanes 0 and 1 correlators, 112) see a
median of 119.5 ps more skew at sign-off and 3.2 ps more data path.

6.5 The fitted resistance in placement and the tree (run 018)
-------------------------------------------------------------

Commit ``d9ad0da`` makes the factor of 6.4 part of the technology set-up.
Run 018 ran placement, the tree and global route with it from run 016's
floorplan, beside run 017, which ran the same stages with the kit's
estimate from the same floorplan. Neither figure can be measured without a
sign-off of the trial, so each build's own global route stands in for
sign-off (``runs/018_estimate_resistance.rst``, section 3): of the 1,000
worst global-route endpoints, 352 were optimistic at placement and 324
after the tree in run 017, against 154 and 5 in run 018. Global-route
setup was -0.6 ps in run 018 against +2.6 ps in run 017. The first
``make signoff`` with the change measures both figures against sign-off.

6.6 Run 017, path by path
-------------------------

The release run used the kit's estimate, as run 016 did, with the tree
stage's delay-buffer fix (``c904344``). ``scripts/endpoint_paths.tcl`` and
``scripts/endpoint_delta.py`` on its databases, as in 6.4:

==============  ==========  =====================  =====================  =====================
stage           optimistic  slack, stage less      data                   skew
                            sign-off
==============  ==========  =====================  =====================  =====================
placement       258         96.2 (83.4 to 113.4)   42.3 (2.4 to 75.2)     83.3 (59.1 to 112.9)
after the tree  173         49.6 (42.0 to 66.7)    51.7 (39.4 to 67.5)    -1.3 (-3.5 to 1.4)
global route    0           -                      -                      -
==============  ==========  =====================  =====================  =====================

Timed again from its database, placement gives 258 optimistic endpoints,
one fewer than ``scripts/targets.py`` counts from the stage's own list.
The delay-buffer fix took the figure after the tree from 257 to 173, and
what is left there is again the data path alone. ``scripts/wire_fit.py``
on run 017's final netlist gives 1.47 over 301,216 sinks (1.06 at one
sink, 1.87 at 32 and more), the factor that ``d9ad0da`` took from run 016
(1.46). At placement the skew share fell from 117.4 to 83.3 ps (median)
with the new tree, and the data path share rose from 23.5 to 42.3 ps.

6.7 The clock model against run 019's tree
------------------------------------------

Run 019 (``runs/019_incremental_eco.rst``) built placement and the tree
with the fitted resistance of ``d9ad0da``, and its ECO route did not reach
sign-off in the session that ran it, so neither flow figure has a sign-off
to be judged against. Its own tree stands in for sign-off's clock, which
in 6.4 and 6.6 matched the tree within 4 ps. Run 019's placement
(``3_place.odb``) was timed with the clock model that it was built with
(every gate 100 ps ahead of its registers) and with the model of commit
``49103e3`` (each gate's leaf depth from its register count and spread,
every latency with 5% of its insertion below the root buffer), and both
were compared with the tree database (``4_cts.odb``) over the 2,598 worst
setup endpoints of the tree that exist at placement, with the 80 ps
placement margin:

==============  ==========  =====================  =====================  =====================
clock model     optimistic  slack, stage less      data                   skew
                            tree
==============  ==========  =====================  =====================  =====================
gate lead 100   50          86.0 (82.2 to 112.6)   3.1 (-299.5 to 25.0)   80.8 (0.0 to 99.5)
leaf depth and  21          94.2 (80.8 to 153.1)   -300.2 (-331.9 to      0.0 (0.0 to 0.0)
derate                                             -248.2)
==============  ==========  =====================  =====================  =====================

Over all 2,598 endpoints the skew term fell from 0.1 (0.0 to 69.2) ps to
0.0 (-34.8 to 34.2) ps. With the new model the correlator registers of
lanes 1 and 3, 36 of the 50, are no longer optimistic. Nineteen of the 21
left are clock-gate enable pins (``ENA``) with 222 to 626 ps of slack
after the tree, whose check the placement timing reports with the same
slack under both models, and two are scan inputs (``SI``). Their data term
of -300 ps is the split's reading of a clock-gating check, not a data
path.
The tree's own figures for the model's terms are in ``doc/flow.rst``
(clock model): the gates' leaf depth within 7 ps rms of the fit, their
register groups 25 ps rms apart, which the tree is left to balance.

6.8 Run 021, after the tree
---------------------------

Run 021 is the first sign-off with the fitted resistance and the clock
model from leaf depth. Placement went from 25.9% in run 017 to 0.0%, and
after the tree from 17.3% to 9.6%. ``scripts/endpoint_paths.tcl`` on
``4_cts.odb`` and on the final database with sign-off's SS parasitics,
split by ``scripts/endpoint_delta.py`` at the tree's 40 ps margin:

.. code-block:: text

   endpoints     count          slack, stage - sign-off           data, sign-off - stage           skew, sign-off - stage
   optimistic       96        44.8 (   41.0 to    47.7)        49.6 (   45.8 to    52.4)       -11.4 (  -12.0 to    -9.6)
   all timed      1000         5.6 (   -8.3 to    38.9)         8.6 (   -9.2 to    45.7)        -4.7 (  -11.4 to     7.3)
   optimistic endpoints by unit:
     g_lane[1].lane/accum                96

Sign-off's skew is kinder than the tree's by 11.4 ps, so the miss is data
path alone, about 50 ps on each of the 96 endpoints, and only in lane 1's
accumulator. Over all 1,000 endpoints the data term is 8.6 ps (median).
All 96 paths start at one register, ``g_lane[1].lane/derotate/side_out[16]``
(``ENDPOINT_REACH`` on the final database), whose output is inverted by an
``INVx5`` that drives 30 gates of the accumulator on one net. The paths
are short (start to end 17.7 um, median; 82.1 um through their cells), so
the miss is that net's wire delay, of the fanout that the fit below still
finds short, not distance.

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
