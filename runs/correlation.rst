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
in every run below. In run 012 all three stage slacks came from the saved
databases.

``scripts/endpoint_skew.tcl`` breaks the optimistic endpoints of one stage
down by unit. It applies the same rule to a stage list, then times the
final database with sign-off's SPEF of the slow corner and gives, for each
optimistic endpoint, the clock skew of its worst path (launch clock arrival
less capture clock arrival after common-path pessimism removal, so a
positive value costs setup). For run 012 it ran as follows, with ``R`` the
run's build folder and ``BUILD_DIR`` a folder that links ``6_final.odb``:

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
record was written, and no later record gives them.

=======  ====================================================  ==============================
run      build                                                 figures
=======  ====================================================  ==============================
010      layout of commit ``26720dc`` (flow of ``3f5eafa``,    measured after its sign-off
         RTL of ``0f760c6``)
011      ``make signoff`` at commit ``64c6e80``                not measured
012      ``make signoff`` at commit ``f8e4de8``                measured after its sign-off
release  not yet run                                           not yet run
=======  ====================================================  ==============================

4 Layer capacitance
===================

The following table gives the fit of run 012 over 10,513 of its 132,913
routed nets.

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
own values for every layer).

=====  =====================  ============  =======  ============
layer  run 010                run 011       run 012  release run
=====  =====================  ============  =======  ============
M2     within 10%, value not  not measured  +8.6%    not yet run
       recorded
M3     within 10%, value not  not measured  +6.8%    not yet run
       recorded
M4     +10.3%                 not measured  +9.5%    not yet run
M5     within 10%, value not  not measured  -0.4%    not yet run
       recorded
M6     within 10%, value not  not measured  +3.1%    not yet run
       recorded
M7     -12.0%                 not measured  -12.2%   not yet run
=====  =====================  ============  =======  ============

5 Endpoint correlation
======================

The following table gives the share of the 1,000 worst sign-off endpoints
that were optimistic at each stage.

==============  ==========  =======  ============  ==============  ============
stage           margin      run 010  run 011       run 012         release run
==============  ==========  =======  ============  ==============  ============
placement       70 ps (7%)  26.7%    not measured  37.0% (370)     not yet run
after the tree  40 ps (4%)  0.2%     not measured  1.8% (18)       not yet run
global route    20 ps (2%)  0%       not measured  0.1% (1)        not yet run
==============  ==========  =======  ============  ==============  ============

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
block. Commit ``ff4e808`` (after run 012) sets the M7 capacitance of the
technology set-up to the fit. Estimated wires do not use M7, so the change
reaches only the global-route parasitics of nets routed on M7. It has not
been through a run.

M4 missed in run 010 (+10.3%) and met in run 012 (+9.5%) with the same
estimate and the same method. It lies 0.5% inside the limit, and the
difference between the two runs was not traced.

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

The placement margin cannot absorb this. At 80 ps, the most that the
specification allows, ``scripts/endpoint_skew.tcl`` still finds 283 of the
1,000 endpoints optimistic in run 012.

The fix is in the clock structure. Every clock gate is being moved to one
level, on the root clock of its own domain, with its enable the AND of the
enables that each register had on its former clock path. The stages before
the tree will annotate the expected clock arrival of each clock gate and
each SRAM, so that enable and SRAM paths are timed at placement as the tree
will build them. The margins stay as they are. Neither change has been
through a run, and whether they reach the 33 input and output stage
endpoints is not known.

6.3 Stages after placement
--------------------------

After the tree and at global route the figure was met in runs 010 and 012.
The stage margins (7%, 4% and 2%) are within the limit of 8% in every run.
