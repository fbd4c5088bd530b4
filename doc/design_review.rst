.. ===========================================================================
.. design_review.rst: review findings against the PRD plan
.. ===========================================================================

======================
PRD design review
======================

1 Scope
=======

The plan was reviewed against the requirements before design work started,
by reviewers with no part in it, who worked concrete cases through it and
reported only faults with a failing case. A second review of the plan
followed. This document keeps each finding, its severity, the fix in the
specification and the test or run that covers it. Bench runs are named
``run:NAME`` (``tests/cases/NAME.hex``), flow runs by their record in
``runs/``.

2 Serious findings
==================

The table lists the serious findings of the first review.

=====  ==================================================  ==========================================  =======================================
id     failing case                                        fix                                         covered by
=====  ==================================================  ==========================================  =======================================
R1     A ranking retires the lane that is still            The leader and the streaming lane are       ``run:lte_track`` (attempt on a
       streaming an attempt; its frozen output register,   never retired; the output stage selects by  repetition whose ranking names a new
       ORed at the output, corrupts the new leader's       its own one-hot register                    leader and retires the old one)
       output
R2     A retired lane keeps a stale metric and is named    Retired and unused lanes enter the sort     ``run:scale`` (retirement before a
       leader after a scale change                         with the enable bit clear and metric 0      scale change, leader checked after)
R3     The first repetition uses the previous occasion's   Leader, estimates and sums reset at         ``run:cells`` (occasion after one of
       leader and estimates                                ``re_occ_start``; RE before the first       another cell, attempt on repetition 1)
                                                           estimate are output as zero
R4     The phase detector pairs sums across occasions      Per-repetition derotated sums seven         ``run:nbiot_track``, ``run:lte_track``
       and of unequal depth                                symbols apart; no update at the first       (steps converge in both allocations)
                                                           DMRS symbol of an occasion
R5     LTE-M DMRS changes its cyclic shift per slot and    Starting slot per occasion (``re_slot``);   ``run:lte_track`` (hopping enabled
       may hop; a fixed shift loses the DMRS sum           per-slot ``n_cs``, ``u`` and ``v`` from     over several repetitions)
                                                           the Gold sequence
R6     Synthesis-inserted clock gates tie the test         Clock gates written in the RTL with test    CI ``clock_gate_test`` in
       enable low, so shift misses edges                   enable on ``scan_en``; none inserted        ``scripts/check_floorplan.tcl``;
                                                                                                       ``tests/checks/run_gate.sh`` flushes
                                                                                                       all eight chains of the final
                                                                                                       netlist and fails on a gate whose
                                                                                                       enable is tied low
R7     A CRC pass for an ended occasion drops the next     The drop order carries the tag and is       ``run:crc`` (pass for A in each cycle
       one                                                 applied once, to the occasion open in       from s-2 to s+8 around B's start)
                                                           cycle n+3; the start wins
R8     A core reset alone leaves the core with defaults    Core reset state synchronized to APB;       ``run:reset_core``
       while APB reads the programmed values               committed set resent; occasions rejected
                                                           until it arrives
R9     Wide products make each lane 13,000 to 22,000       Block-floated sums of 12 to 16 bits, one    runs 001 and 007: the lane is still
       cells                                               multiplier per antenna pair; ``LANES`` set  19,386 cells, so ``LANES`` is 5
                                                           from the first synthesis
R10    SRAMs flipped in Y put clock and control pins far   No flip in Y: antenna 0 MY, antenna 1 R0;   CI ``macro_orient``; run 008 (SRAM
       from the rows                                       each SRAM clock pin has its own copy of     clock-pin slew 44.6 ps at most, taps
                                                           its clock gate and a buffer, tapped from    48 to 88 ps ahead, hold repaired at
                                                           the ungated tree ahead of the lane flops    both corners after the tree); run 015
                                                           (a buffer on the lane's tree until run      (slew 44.7 ps at most, 51 to 73 ps
                                                           014)                                        ahead)
R11    A 14 um channel leaves rows too short for taps      Channels are routing only under hard        CI floorplan check; ``signoff --early``
                                                           blockage                                    taps on the placed database (CI);
                                                                                                       run 009 for the routed database
R12    The full sort does not fit the 24-cycle loop        Retire flags from one level of compares     ``run:workload`` (``track_cycles``);
                                                           against a power-of-two threshold; the       run 007 (placed, met); run 009
                                                           sort runs off the loop                      (routed timing at SS)
=====  ==================================================  ==========================================  =======================================

3 Minor findings
================

The table lists the minor findings of the first review.

=====  ==================================================  ==========================================
id     failing case                                        fix
=====  ==================================================  ==========================================
M1     A two-write setup change meets an occasion start    Commit register; the core loads a complete
       between its writes                                  committed set only
M2     A stream gap puts a read and a write-back on the    Gaps only between subcarriers; a one-word
       single SRAM port in one cycle                       write-back buffer; broken pairs end the
                                                           occasion
M3     Scaling from the second repetition wastes three     Scaling starts after the eighth repetition
       bits
M4     Missing markers let the counters wrap and rewrite   The ingress holds every RE to the grid; the
       word 0                                              count saturates; a fault ends the occasion
M5     Reset synchronizer stages with asynchronous clear   Both stay out of the chains
       have no scan flop on the kit
M6     At a scale change the held estimate is twice the    The estimate is halved with the data
       data scale
M7     Start offsets in whole spacings truncate for an     Offsets in half-spacing units
       even lane count
M8     Counted from antenna 0 the latency is 16 cycles     Stated; no stage may be added
M9     The scan flops' area was missing from the core      Core sized from the synthesized netlist
       size
M10    No power figure stood behind the grid               Supplies modelled at bump points; M8 and M9
                                                           sized from a power estimate
=====  ==================================================  ==========================================

4 Second review
===============

The table lists the findings of the second review and how each was settled.

=====  ==================================================  ==========================================  =======================================
id     failing case                                        outcome                                     covered by
=====  ==================================================  ==========================================  =======================================
S1     The occasion's starting slot had no port; a         Fixed: ``re_slot[4:0]`` is read with        ``run:cells`` (occasions of one cell
       register cannot follow occasions 32 cycles apart    ``re_occ_start``                            with different starting slots)
S2     A dropped attempt ends without ``sym_last`` and     Fixed in the interface: no ``sym_last``;    ``run:crc``, ``run:faults``
       the decoder cannot tell                             the decoder discards an attempt on a new
                                                           tag or index 0
S3     An asynchronously asserted reset reaches            Fixed: two plain flops behind each          ``run:reset_core``, ``run:reset_apb``
       synchronous logic mid-cycle and corrupts outputs    synchronizer make both edges synchronous
S4     A resend after a core reset sends a half-edited     Fixed: commit copies staging into a         ``run:reset_core`` (reset after a
       staging set                                         committed set on ``apb_clk``, the only set  commit, staging edited afterwards)
                                                           sent
=====  ==================================================  ==========================================  =======================================

5 Findings of verification
==========================

The table lists the faults that the design's own runs found after the
reviews.

=====  ==================================================  ==========================================  =======================================
id     failing case                                        outcome                                     covered by
=====  ==================================================  ==========================================  =======================================
V1     A core reset that lands while an attempt is in the  Fixed: the four data registers share the    ``run:reset_core`` (core reset 0 to 3
       output stage shows ``sym_i``, ``sym_q``,            synchronous reset of ``sym_valid``          cycles into an attempt)
       ``sym_index`` and ``sym_tag`` for one cycle with
       ``sym_valid`` low
V2     The four-state run of the placed netlist shows      Not a fault. Synthesis merges the restart   Traced by hand on the synthesized
       ``sym_i`` and ``sym_q`` unknown on 577 of 864       select of the H, C and P sums into their    netlist of run 012 (576 unknown
       symbols, from ``norm_shift_held`` of the leading    adders, so in six upper bits the old value  symbols there): each of the six cells
       lane's correlator                                   of the register, which has no reset,        is constant over every value of its
                                                           reaches one gate both directly and          unknown inputs, and with their outputs
                                                           inverted (``h_i_reg[17]`` of antenna 0      forced for their one edge the run
                                                           through an AO21). Each two-valued value     shows no unknown symbol and matches a
                                                           gives the same output and the RTL discards  four-state RTL run on all 864. The
                                                           the old value, but four-state simulation    trace scripts are not kept;
                                                           keeps the unknown. It reaches the estimate  ``scripts/xprop.sh`` judges control
                                                           through ``norm_shift_held`` and the step    outputs only
                                                           through ``dtheta``
V3     The clock tree balances ungated registers against   Fixed in the RTL after the freeze: every    runs 008 and 012 (before); the tree
       up to three levels of cascaded lane clock gates     gate takes the root clock and ANDs the      reports of runs 013 to 017 (after;
       with chains of delay buffers, 626 to 838 ps of      enables of its former path (commit          insertion 420 to 645 ps in run 014, 318
       insertion at the rising edge (run 012; the tree     24bfc03)                                    to 518 ps in run 016, 278.7 to 474.7 ps
                                                                                                       in run 017 with V6's fix)
       report's 1.2 to 1.3 ns was read at the falling
       edge), and the derates on the unshared branches
       cost about 8,300 hold buffers
V4     The port registers of ``core_clk`` sit at the end   Fixed in the flow: after the tree, each     runs 010 and 011, ``clocks`` in their
       of those delay chains, 90 to 146 ps after the mean  group of port registers on a leaf is moved  sign-off runs; the undo of a bad tap
       arrival at the flops, so the port budgets, which    to a buffer tapped from an earlier net of   was tried on run 011's placed
       count from that mean, do not hold at the registers  its own gating domain and clock polarity    database only, not routed
                                                           (``flow/clock_balance.tcl``). Run 010
                                                           missed the scan chain tails that drive
                                                           ``scan_out``, which sign-off counts as
                                                           port registers; the seven ``core_clk``
                                                           scan ports are searched since run 011.
                                                           A tap that leaves its group further from
                                                           the mean is undone (after run 011, whose
                                                           tree had one such tap, 65 ps late)
V5     The register comparison with the RTL fails on 27    Fixed in the RTL: the lane-number top bits  ``rtl`` in the sign-off run of run 010;
       registers (``track.sort.stage_b``, ``level5``,      of the first sort stage and bit 13 of the   bench, mutants and coverage unchanged
       ``ingress.dmrs_gen.angle[9:7]``), because           base phase are constants, and the low bits
       synthesis removes 41 RTL bits whose values are      of the carry-save sum rows are not stored
       constant or never read, and the comparison leaves
       them free
V6     The tree stage counts and trims only delay buffers  Fixed in the flow: delay buffers are found  run 016's stage database (50 delay
       named ``delaybuf_*``, but the tree builder names    by name in any module (commit c904344)      buffers, 41 reported); trial C on run
       those that it puts inside a module                                                              016's scan database and run 017
       ``MODULE/delaybuf_N``: run 016 reported 41 of its                                               (insertion 318 to 518 ps before, 278.7
       50, the trim left the rest, and the gates below                                                 to 474.7 after; 15 delay buffers
       them counted as undelayed                                                                       trimmed instead of 5; 40 remain,
                                                                                                       at most three in series)
V7     On the south edge the clock port's driver, the      Fixed in the floorplan: ``core_clk`` on     run 015's trace (before); run 016's
       specification's BUFx2 of every port, drives 85 um   the north edge beside the APB ports         tree: every arrival 30 to 42 ps
       of wire over the SRAM row to the first row, and     (commit e00cd1d); the plan put it on the    earlier; run 017's model port timing
       every insertion delay carries 73 to 101 ps of it    south edge with the scan and reset ports    (the port driver adds 7.5 ps to input
                                                                                                       hold, 83 ps in run 014)
V8     With both resets at their minimum length the core   Fixed in the RTL after release 1.0 (commit  ``run:reset_core`` (both resets in each
       leaves reset while the APB reset's withdrawal of    82a01e3): after its reset the core takes a  cycle of a setup transfer, either
       the setup request is still in its synchronizer,     request only once it has seen it low, and   release order); the boot of every run,
       captures the set and reports ``CORE_CONFIGURED``    acknowledges one found high without         from random start states on the
       without ``COMMITTED`` (STATE 0x8); occasions open   capturing it                                netlists
       with a set that the APB reset withdrew, at
       power-up a random one
V9     An APB reset leaves the core's status request       Fixed in the RTL (commit 82a01e3): after    ``run:reset_apb`` (a 100-edge APB reset
       standing, so the first copy after it is the         its reset the copy side copies only once    during CRC results, and the APB reset
       snapshot taken before it, and the next snapshot     it has seen the request low; it neither     in each cycle of a status transfer);
       sets an ``IRQ_STATUS`` bit for every count that     copies nor acknowledges while it sees a     ``run:reset_core``; the status probe of
       moved during the reset                              core reset, and the core's first snapshot   ``tests/checks/run_track.sh``
                                                           after a core reset waits for the reset's
                                                           end to cross back
=====  ==================================================  ==========================================  =======================================


6 Review of the revision after the first full pass
==================================================

The revised plan (planned size, fixed outline, one-level clock gating and
the clock model before the tree) was read against the requirements by one
reviewer, by reading only. The table lists its findings, each checked
against the plan and run 012.

=====  ==================================================  ==========================================  =======================================
id     failing case                                        outcome                                     covered by
=====  ==================================================  ==========================================  =======================================
C1     About 116,000 synthesized cells (124,000 by the     Not changed. The first estimate is kept     Section 1.1 of the specification
       sign-off count) against the first estimate of       beside the measured count, with one lane    (synthesis of run 012); synthesis
       about 50,000, with ``LANES`` already at its         by submodule; the planned size is           report of each later run
       lowest value                                        corrected, nothing padded or cut; area
                                                           recovery in the lane follows release 1.0
C2     Gating every register of a retirable lane behind    Fixed in the RTL: each register keeps the   ``run:lane_reuse``,
       the lane enable would stop ``lane_en`` and the      enables it had; ``lane_en`` and the         ``run:reset_retired``; the four-state
       step registers themselves, so a retired lane        return register stay on the root clock      run of ``tests/checks/run_gate.sh``
       never reloads, a reset cannot reach it, and every
       lane gate starts with an unknown enable
C3     ANDing only the lane enable and the bank enable     Fixed in the RTL: a gate's enable is the    every bench run;
       would load a bank behind two cascaded gates with    AND of every enable on the register's       ``scripts/equiv_frozen.sh`` and
       the middle enable low; the sign-off equivalence     former clock path. Old against new is       ``scripts/lockstep.sh`` (frozen RTL
       check compares each RTL with its own netlist only   compared by the bench and by the project's  against the current RTL)
                                                           own equivalence run
C4     A latency on a gate's clock pin is copied to every  Fixed in the flow: the gate output pin is   ``reports/place_clock_model.txt`` of
       register behind it, and a pin latency left after    set back to zero; the tree stage removes    each run; endpoint correlation by
       the tree keeps the clock ideal                      every latency and fails if its SDC holds    ``scripts/targets.py``; the check on
                                                           one                                         ``tests/cases/clock_latency.sdc`` in
                                                                                                       ``tests/checks/run.sh``
C5     The grid was sized for 25 to 35 mW of logic; the    Not changed: run 012's sign-off drop check  ``ir`` of each sign-off run; run 014:
       reviewer's scaled estimate of the drop at the       passes at about 92 mW in all, so the        0.72% on VDD, 1.04% on VSS at 90.7 mW;
       corrected size is 3.7 to 4.0%                       estimate is contradicted by measurement     run 017: 0.71% on each rail at 90.94 mW
C6     A lane of 19,400 cells above its 47 um slice        Not changed: run 012 placed and routed      run 012; ``make lane-density``, 42.7 to
       starts near 67% local utilization                   with no global-route overflow and no        47.1% over the lane columns in run 014,
                                                           router violation                            40.8 to 46.8% in run 017
C7     The 60 ps SRAM clock lead is stated at SS only,     Hold at the SRAM inputs is required at FF   ``slack`` of each sign-off run (hold at
       and at FF it shrinks while the SRAM's 50 ps hold    as well                                     FF); SRAM lead in the tree report (run
                                                                                                       014: hold met, +3.7 ps at FF; lead 25
                                                                                                       to 28 ps, a miss; run 017: hold at the
                                                                                                       SRAM inputs +10.3 ps at FF, lead 43.5
                                                                                                       to 83.5 ps, each SRAM on its own gate
       does not                                                                                        copy)
C8     "Every gate takes ``core_clk``" would put the APB   Each gate takes the root clock of its own   ``run:regs``; ``crossings`` of each
       staging banks on the wrong clock                    domain                                      sign-off run
=====  ==================================================  ==========================================  =======================================

7 Review of the revision after release 1.0
==========================================

The revision after release 1.0 (fitted wire estimate, clock model from tree
position, incremental routed ECO) was read against the requirements and
run 017's records by one reviewer, by reading only. The table lists its
findings.

=====  ==================================================  ==========================================  =======================================
id     failing case                                        outcome                                     covered by
=====  ==================================================  ==========================================  =======================================
D1     A skew limit of 40 ps at the 95th percentile lets   The endpoint figure is read per endpoint    ``scripts/endpoint_delta.py`` at
       50 endpoints carry any skew; with run 017's skew    with the skew and data terms added; each    placement, after the tree and at global
       and the traced ``side_out[18]`` chain still 36.8    term is held to 40 ps on 97.5% of the       route against sign-off; run 019
       ps short, 51 endpoints (5.1%) miss the 80 ps        1,000 worst sign-off endpoints as a design  reached no sign-off, and its placement
       margin                                              aim, the data term with the cells that      is split against its tree only
                                                           legalization and hold repair add            (``runs/correlation.rst``, 6.7)
D2     On run 016's worst path 48.3 of the 123.8 ps of     Fixed in the flow (branch commit            run 019's placement timed with the new
       adverse skew lie above the gates' clock pins,       ``49103e3``): each gate's clock pin leads   model against its tree (50 to 21
       74.2 ps below them, and about 25 ps is the 5%       its registers by its leaf depth from their  optimistic endpoints of 2,598,
       derate on unshared path; a model from cell delay    count and spread, and every latency         ``runs/correlation.rst``, 6.7); not yet
       and leaf depth alone misses the first               carries 5% of its unshared insertion. Run   judged against a sign-off; run 020 ran
                                                           019's tree shows the gates' own arrivals    it to the routed ECO (gates' leaf depth
                                                           set by the balancing delay buffers, not by  within 6.0 ps rms on its tree, run
                                                           their distance from the clock port, so the  020's record, section 6)
                                                           tree is to balance the rest
D3     The ECO's +10 ps hold at FF is its own repair       Fixed in the flow: hold at the tree is      run 019: tree report (hold +7.0 ps with
       target read before the route; the factor of 1.46    repaired and timed with the layers' own     the layers' resistance), 203 hold
       makes short nets long, which is optimistic for      resistance (``f4bedcc``); after the ECO     buffers at global route (run 017: 313,
       hold                                                route the stage times setup at SS and       run 018: 372); run 020: hold +6.1 ps
                                                           hold at FF on the routed extraction,        after the tree, 367 hold buffers at
                                                           repairs again below the ECO's margins and   global route; the routed check of the
                                                           fails on a violation left (``3687399``)     ECO not yet reached in a run;
                                                                                                       ``tests/checks/wire_rc.tcl``
D4     On DRT-1231 the ECO's retry unroutes every net of   Fixed in the flow (``3687399``): no clock   ``tests/checks/eco_checks.tcl`` (planted
       the named cell, its clock leaf included; the        net is freed, DRT-1231 on a clock pin or    clock net, clock pin, net and pin
       bound "changed cells and neighbours" is never       outside the set fails the stage, the        outside the set, changed kept wire),
       counted                                             routed nets are listed, and a net outside   each seen failing; run 019's ECO route
                                                           the set or a changed kept wire fails it     (2,571 nets listed, none outside); run
                                                                                                       020's (2,657 listed, none outside, 48
                                                                                                       clock nets over changed cells kept)
D5     The revision's first text said the factor costs     Premise corrected: hold at FF after the     run 019's record, sections 2 to 4
       repair; run 018 shows less repair, and its cost is  tree, at global route and after the ECO,
       hold                                                and the hold-buffer count join every
                                                           comparison of estimates
=====  ==================================================  ==========================================  =======================================

