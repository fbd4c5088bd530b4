.. ===========================================================================
.. specification.rst: PRD block specification
.. ===========================================================================

=================================================
PRD: grant-free PUSCH repetition detector
=================================================

1 Overview
==========

The PUSCH repetition detector (PRD) accumulates the repetitions of one
grant-free NB-IoT or LTE-M uplink occasion under several frequency-offset
hypotheses at once, tracks each hypothesis, and streams the soft symbols of
the strongest one to the decoder. It is one flat block, ``prd``, on ASAP7,
closed at 1.0 GHz at SS, 0.63 V, 100 C. Two instances serve a base-station
baseband SoC, each for the preconfigured-uplink and early-data occasions of
three cells. The RE replay lies to the west, SC-FDMA deprecoding and turbo
decoding to the east.

The block contains ``LANES`` hypothesis lanes (parameter, 5 to 7, default 5).
Each lane owns two 256 x 128 SRAMs, one per receive antenna. Port and register
behaviour is specified in the interface specification; this document gives
the function, number formats, pipeline, clocking and physical plan.

The normative arithmetic is that of the reference model (``model/prd_model.py``).
Where this text and the model disagree, the disagreement is a defect of one of
them and is fixed in both.

1.1 Planned size
----------------

The first estimate was about 50,000 standard cells with six lanes, 7,500 of
them per lane. Trial synthesis of the full design on this kit gave about
19,400 cells per lane, so ``LANES`` is 5, the lowest value of its range,
with ten SRAMs. The planned size is corrected to the measured figures below.
No function is removed and no logic is added to reach a size. Narrower
products and shared multipliers in the lane are left to a later area
recovery, because the widths are fixed by this specification and the model.

The following table gives the trial synthesis that set the size: the frozen
RTL (commit ``b32d792``) synthesized by ``make synth`` in run 012.

==========================  ===========  ==========
unit                        instances    cells
==========================  ===========  ==========
``prd_lane``                5            97,324
``prd_ingress``             1            7,493
``prd_egress``              1            4,914
``prd_track``               1            4,667
``prd_regs``                1            1,340
``prd_cdc``                 1            557
``prd_reset_sync``          2            18
total                                    116,313
==========================  ===========  ==========

One lane (lane 1) breaks down as follows, counted like the table above
(buffers and tie cells left out). The DMRS correlator alone is above the
whole lane's first estimate, because of its phase product, its CORDIC and
its two squarers on block-floated sums.

==============================  ==========
lane submodule                  cells
==============================  ==========
``prd_dmrs_corr``               11,486
``prd_derotate``                4,567
``prd_accum``                   2,307
``prd_nco``                     843
``prd_lane`` own logic, gate    150
total                           19,353
==============================  ==========

The sign-off command counts about 124,000 cells in the same netlist, and
the routed block holds about 132,000 instances once the clock tree, timing
repair and the routed ECO have added theirs (run 012).

1.2 Notation
------------

All numbers are two's-complement integers. ``a >>> s`` is an arithmetic shift
right, which rounds towards minus infinity. Phases are 16-bit words in which
65,536 is one full turn.

The following helper functions are used throughout.

============================  =================================================
function                      definition
============================  =================================================
``rnd(v, s)``                 ``v`` for ``s = 0``, else ``(v + 2**(s-1)) >>> s``
``sat(v, w)``                 ``v`` clamped to ``[-2**(w-1), 2**(w-1) - 1]``
``satsym(v, w)``              ``v`` clamped to ``[-(2**(w-1) - 1), 2**(w-1) - 1]``
``bfloat(v[], w)``            smallest ``e >= 0`` such that every ``v[j] >>> e``
                              fits ``w`` signed bits; returns every ``v[j] >>> e``
``COS(k)``, ``SIN(k)``        ``floor(2047 * cos(2*pi*k/1024) + 0.5)`` and the
                              same with ``sin``, for a 10-bit index ``k``
============================  =================================================

``COS`` and ``SIN`` are read with the top ten bits of a phase word
(``k = phase >> 6``). Both follow from one quarter-wave table of 257 entries
(``SIN(k)`` for ``k = 0..256``), because no table value lies on a rounding tie.

1.3 RTL freeze
--------------

The RTL is frozen at commit ``b32d792``. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, and its commit
message names that reason.

2 Function
==========

2.1 Resource grid and stream
----------------------------

An occasion is a sequence of repetitions. Every repetition has 1,008 RE per
antenna, in one of two allocations selected by the cell setup.

====================  ===========  ===========  ====================  ===========
allocation            subcarriers  symbols      DMRS symbols          data RE
                      (``NSC``)    (``NSYM``)   (index mod 7 = 3)
====================  ===========  ===========  ====================  ===========
LTE-M, 6 PRB          72           14           2                     864
NB-IoT, 6 x 12-tone   12           84           12                    864
====================  ===========  ===========  ====================  ===========

The stream carries one antenna-RE per cycle, antenna 0 then antenna 1 for each
subcarrier, subcarriers in order within a symbol and symbols in order. The
antenna 1 RE always follows its antenna 0 RE in the next cycle. ``re_valid``
may drop only between subcarriers. The RE index within a repetition is
``j = sym * NSC + sc`` (0 to 1,007). The symbol index ``t`` counts symbols
from the start of the occasion, across repetitions. The slot of symbol ``t``
is ``ns = (slot0 + t / 7) mod 20``, where ``slot0`` is ``re_slot`` at the
occasion start.

The ingress holds every RE to the grid. An RE whose markers or antenna differ
from the expected grid position, or that breaks a pair, ends the occasion as
malformed. The interface specification lists the exact rules.

2.2 DMRS generation and strip
-----------------------------

For every DMRS symbol the input stage generates the reference sequence
``r(n)``, ``n = 0..NSC-1``, of 3GPP TS 36.211 section 5.5.1 (base sequences
and hopping) and section 5.5.2.1.1 (cyclic shift), from the cell setup of the
occasion and the slot ``ns`` of that symbol.

=====================  =======================================================
quantity               rule
=====================  =======================================================
``c(i)``               Gold sequence of TS 36.211 section 7.2, ``Nc = 1600``
``f_gh(ns)``           ``sum(c(8*ns + i) * 2**i, i = 0..7) mod 30`` with
                       ``c_init = floor(N_ID / 30)`` if ``GRP_HOP``, else 0
``f_ss``               ``(N_ID + DELTA_SS) mod 30``
``u``                  ``(f_gh(ns) + f_ss) mod 30``
``v``                  ``c(ns)`` with ``c_init = floor(N_ID/30) * 32 + f_ss``
                       if ``SEQ_HOP`` and not ``GRP_HOP`` and LTE-M, else 0
``n_pn(ns)``           ``sum(c(56*ns + i) * 2**i, i = 0..7)`` with the same
                       ``c_init`` as ``v``, if ``CS_HOP``, else 0
``n_cs``               ``(CS_BASE + n_pn(ns)) mod 12``
=====================  =======================================================

The phase word ``theta(n)`` of ``r(n)`` is then:

* NB-IoT: ``theta = 8192 * phi_u(n) + W12[(n_cs * n) mod 12]``, with
  ``phi_u(n)`` from TS 36.211 Table 5.5.1.2-1.
* LTE-M: ``theta = W12[(n_cs * n) mod 12] - Z[p]``, where ``m = n mod 71``,
  ``p = (q * m * (m + 1)) mod 142``,
  ``q = floor(qbar + 1/2) + v * (-1)**floor(2 * qbar)`` and
  ``qbar = 71 * (u + 1) / 31`` (the Zadoff-Chu sequence of length 71).

Both are taken modulo 65,536, with ``W12[j] = floor(j * 65536 / 12 + 1/2)``
and ``Z[p] = floor(p * 65536 / 142 + 1/2)``. The sequence value is
``r = (COS(theta >> 6), SIN(theta >> 6))``.

A DMRS RE ``x`` (12-bit I and Q) is stripped as
``z = (rnd(xI*rI + xQ*rQ, 11), rnd(xQ*rI - xI*rQ, 11))``, which is ``x``
times the conjugate of ``r``. A data RE passes as ``z = x``. ``z`` has 13 bits
per component. The stripped stream is common to all lanes.

2.3 Hypothesis lanes
--------------------

Lane ``k`` derotates every RE with its own NCO, accumulates the repetitions
coherently in its two SRAMs, and forms per DMRS symbol the sums that the
tracking unit and the output stage use.

**NCO.** The lane phase of symbol ``t`` is ``phi(0) = 0`` and
``phi(t) = phi(t-1) + step(t)`` modulo 65,536, where ``step(t)`` is the lane's
step in effect for symbol ``t`` (section 2.4). At the occasion start the step
of lane ``k`` is ``(2k - (LANES-1)) * HALF_SPACING`` modulo 65,536, so lane
``k`` starts at ``2k - (LANES-1)`` half-spacings.

**Derotation.** With ``c = COS(phi(t) >> 6)`` and ``s = SIN(phi(t) >> 6)``,
``y = (sat(rnd(zI*c + zQ*s, 11), 13), sat(rnd(zQ*c - zI*s, 11), 13))``, which
is ``z`` times ``exp(-j*phi)``.

**Scaling.** Repetitions are counted from 1 and the count ``r`` saturates at
2,048. The scale exponent is ``k(r) = 0`` for ``r <= 8`` and
``k(r) = ceil(log2(r)) - 3`` above (1 from repetition 9, 2 from 17, up to 8
from 1,025). Repetition ``r`` changes the scale when ``k(r) > k(r-1)``.

**Accumulation.** For each RE and antenna the stored value becomes

* ``acc = sat(rnd(y, k(r)), 16)`` on the first repetition (no read),
* ``acc = sat(old + rnd(y, k(r)), 16)`` on a repetition with no scale change,
* ``acc = sat(rnd(old, 1) + rnd(y, k(r)), 16)`` on a repetition that changes
  the scale.

``old`` is the stored value of the same RE and antenna from the previous
repetition of the occasion.

**DMRS sums.** After every DMRS symbol, per antenna ``a``, the lane forms
``H[a] = sum(acc)`` (23 bits, the channel estimate) and
``C[a] = sum(y)`` (20 bits, this repetition alone), both over the symbol's
``NSC`` RE.

**Phase detector.** From the second DMRS symbol of the occasion on, with
``Cp[]`` the ``C`` of the lane's previous DMRS symbol (seven symbols earlier
in both allocations):
``Chat[] = bfloat(CpI[0], CpQ[0], CpI[1], CpQ[1]; 12)``,
``P = sum over a of C[a] * conj(Chat[a])`` (34 bits),
``Phat = bfloat(PI, PQ; 16)``, and ``dtheta = angle(Phat)`` by the CORDIC of
section 2.5. There is no phase update at the first DMRS symbol of an
occasion.

**Channel estimate.** The lane holds the ``H[]`` of its latest DMRS symbol.
On the first RE of a repetition that changes the scale, the held value becomes
``rnd(H, 1)``, so it follows the data. The estimate sent to the output stage
is ``hhat[] = bfloat(HI[0], HQ[0], HI[1], HQ[1]; 12)``. Before the first
DMRS symbol of the occasion the lane has no estimate.

**Metric.** Over a repetition, per antenna, ``D[a] = sum of H[a]`` over the
repetition's DMRS symbols (24 bits). The lane metric is
``M = sum over a of (satsym(DI[a] >>> 8, 16)**2 + satsym(DQ[a] >>> 8, 16)**2)``,
an unsigned 32-bit number.

2.4 Tracking and ranking
------------------------

After each DMRS symbol ``t_d`` other than the first of the occasion, every
enabled lane's step is updated:
``step = (step + (dtheta >>> LOOP_SHIFT)) mod 65536``. The new step is in
effect from symbol ``t_d + 2``, so ``phi(t_d + 1)`` still uses the old step.

After the last DMRS symbol of each repetition (symbol ``NSYM - 4`` of the
repetition) the lanes are ranked:

1. ``Mmax`` is the largest metric of the enabled lanes.
2. With ``RETIRE_EN`` set, an enabled lane is retired when
   ``M < (Mmax >> RETIRE_SHIFT)``, unless it is the current leader. A lane so
   spared is judged again after the next repetition.
3. The sort key of lane ``k`` is ``{en, en ? M : 0, 7 - k}`` (1 + 32 + 3 bits),
   where ``en`` is the lane's enable after this ranking's retirements. Unused
   inputs (``k >= LANES``) have ``en = 0``. An odd-even merge network sorts the
   eight keys in descending order. The first key names the next leader, and
   the order of lane numbers is the rank order reported in status.

Retirement takes effect at the same time as the step update. A retired lane's
clock gates close and its SRAMs are disabled until the next occasion start.
The next leader takes over from the first RE of the next repetition, so each
decode attempt comes from one lane. At the occasion start every lane is
enabled and the leader is lane ``LANES / 2`` (rounded down).

2.5 CORDIC
----------

The angle of ``(X0, Y0) = Phat`` is found in eight vectoring iterations on
18-bit signed ``X`` and ``Y``. If ``X0 < 0``, ``(X, Y) = (-X0, -Y0)`` and
``A = 32768``; otherwise ``(X, Y) = (X0, Y0)`` and ``A = 0``. For ``i = 0..7``,
if ``Y >= 0``:
``(X, Y, A) = (X + (Y >>> i), Y - (X >>> i), A + T[i])``, otherwise
``(X, Y, A) = (X - (Y >>> i), Y + (X >>> i), A - T[i])``, with
``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81``. ``dtheta`` is ``A`` modulo
65,536 read as a signed 16-bit number.

2.6 Output stage
----------------

A repetition ``r`` is a decode attempt when ``FIRST != 0``, ``r >= FIRST`` and
either ``PERIOD = 0`` and ``r = FIRST``, or ``PERIOD > 0`` and
``(r - FIRST) mod PERIOD = 0``. Repetitions past 2,048 count as 2,048.

On an attempt the output stage streams the leader's accumulated data RE of
that repetition in grid order, one per subcarrier. With ``hhat[]`` the
leader's estimate in effect for the RE and ``acc[a]`` its accumulated values:

``oI = sum over a of (hhatI[a]*accI[a] + hhatQ[a]*accQ[a])``,
``oQ = sum over a of (hhatI[a]*accQ[a] - hhatQ[a]*accI[a])``,
``sym_i = sat(rnd(oI, 12), 16)`` and ``sym_q = sat(rnd(oQ, 12), 16)``.

The estimate in effect for a data RE is the one held after the latest DMRS
symbol that precedes the RE in the occasion, halved as in section 2.3 where a
repetition changes the scale. Where the occasion has had no DMRS symbol yet,
the RE is output with ``sym_i = sym_q = 0``. ``sym_index`` counts the data RE
of the attempt from 0 to 863 and ``sym_last`` marks index 863. DMRS RE are not
output.

2.7 Occasions, termination and faults
-------------------------------------

``re_occ_start`` opens an occasion with the cell, tag and starting slot on its
ports. At that RE every lane restarts at its start step with phase 0, every
estimate, previous sum and metric is cleared, and the leader is reset. The
block accepts a new occasion 32 cycles after the last RE that it accepted from
the previous one. An occasion start that comes sooner is rejected whole.

A CRC pass on ``crc_`` pulses ``term_valid`` with its tag and is counted. When
its tag equals the tag of the occasion that the ingress is accepting, the rest
of that occasion is dropped. ``re_occ_start`` wins when the two meet. A CRC
fail only counts. A dropped or malformed occasion ends its attempt without
``sym_last``.

An occasion ends in one of five ways, reported in status as its cause.

=====  ===============  ==================================================
cause  name             condition
=====  ===============  ==================================================
0      complete         the RE with ``re_occ_end`` was accepted
1      terminated       a matching CRC pass dropped the rest
2      malformed        an RE broke the grid, a pair or a marker rule
3      early            the start came less than 32 cycles after the
                        previous accepted RE (occasion rejected)
4      unconfigured     the core held no committed setup, or the cell or
                        slot was out of range (occasion rejected)
=====  ===============  ==================================================

3 Pipeline and latency
======================

The latency from the west port to the east port is fixed. Cycle 1 is the
cycle in which the port register holds the RE. The antenna 1 RE leaves the
output port register 15 cycles later than it enters the port, and the
antenna 0 RE of the same subcarrier 16 cycles later, which is the limit.

======  ====================================================================
cycle   stage
======  ====================================================================
1       port register, near the west edge
2-3     DMRS strip and SRAM address generation (data RE pass the same stages)
4       lane entry register, one hop from the broadcast register; SRAM read
        issued on the first RE of a word
5-7     derotation
8       accumulation with the old word
9       antenna pair register (antenna 0 waits one cycle for antenna 1)
10      lane output register, with the lane's estimate aligned to it
11      output-stage entry register, leader select by one-hot
12-14   antenna combining with one complex multiplier per antenna pair
15      output port register, near the east edge
======  ====================================================================

The tracking loop puts new steps and lane enables into effect within 24
cycles of the last DMRS RE at the port, which is the length of one 12-tone
symbol. The lane stages of the loop are listed below.

======  ====================================================================
cycle   stage
======  ====================================================================
1-8     as above, up to the accumulation of the last DMRS RE, whose phase
        product is held as two rows of partial sums in cycle 8
9       DMRS sums complete, phase product rows added
10      phase product sum complete, exponent and shift of P to 16 bits
11      CORDIC start vector
12-18   CORDIC in one shared stage, one iteration a cycle, with iterations 6
        and 7 together in cycle 18 (the metric squares and their carry-save
        sum run in cycles 8 to 16 alongside)
19      lane tracking register
20      gather register in the tracking unit
21      loop filter, retirement compares against ``Mmax >> RETIRE_SHIFT``
22      steps and retire flags registered
23      return register in each lane
24      step register and lane clock-gate enable loaded
======  ====================================================================

The NCO forms the phase and sine of the next symbol four cycles ahead of its
first RE, so a step loaded in cycle 24 applies to a symbol whose first RE
enters the lane in cycle 29 or later. In a 12-tone allocation the symbol after
next enters in cycle 29 at the earliest, so the loop has no spare cycle. The
odd-even merge sort runs after cycle 21 over as many cycles as it needs,
because the leader changes only at the repetition boundary.

4 Memories
==========

Each lane has two ``prd_sram`` instances of the kit's ``fakeram_256x128``,
one per antenna. Word ``w`` holds RE ``4w`` to ``4w + 3`` of one antenna; RE
``j`` lies in bits ``[32*(j mod 4) +: 32]`` with I in the low and Q in the
high half. A repetition uses words 0 to 251. A word is read when its first RE
reaches the lane and written back after its fourth, so each SRAM sees at most
one read and one write in eight cycles. The first repetition of an occasion
writes without reading. A write-back that meets a read on the single port
waits in a one-word buffer and is written in the next free cycle. A retired
lane holds its SRAMs disabled.

5 Clocks, resets and crossings
==============================

``core_clk`` (1.0 GHz) clocks the datapath and the SRAMs. ``apb_clk``
(200 MHz, asynchronous) clocks the APB slave and its register copies.

Each reset is asserted asynchronously into its own ``prd_reset_sync``, which
clears two flip-flops at once and then passes their output through two plain
flip-flops, so that the reset seen by the logic rises and falls on clock
edges. Behind it every register is reset synchronously or not at all,
because the kit's scan flip-flops have no reset pin. ``scan_mode`` selects the
reset port in place of the synchronizer output.

==============  =================================================  ==========
reset           minimum assertion                                  internal
==============  =================================================  ==========
``core_rst_n``  8 rising edges of ``core_clk``, with the clock     2 edges
                running
``apb_rst_n``   8 rising edges of ``apb_clk``, with the clock      2 edges
                running
==============  =================================================  ==========

The internal reset follows the port two edges after assertion and four
edges after release. Eight edges clear every register with a reset, the
handshakes of section 5.1 and the synchronizer stages.

5.1 Setup transfer
------------------

APB writes land in staging registers. A write of 1 to ``CTRL.COMMIT`` copies
staging into the committed set, which is held on the ``apb_clk`` side, and
sends it to ``core_clk`` with a four-phase request and acknowledge handshake.
The core captures the set into a pending copy and loads its shadow copy from
it at the next occasion start, so a setup never changes inside an occasion or
by halves. A commit that arrives while a transfer is in flight waits with
``apb_pready`` low.

The core reports whether it holds a setup on a synchronized level. Whenever
it holds none (after a core reset) and the APB side has a committed set, that
set is sent again. Until it arrives the core rejects occasions as
unconfigured. Status crosses back to ``apb_clk`` with the same handshake in
the other direction; the core takes a new snapshot whenever the previous one
has been acknowledged.

A reset clears the request of the side that it resets, and the other side
must never act on a request so withdrawn. After its own reset the receiving
side of each handshake takes a request only once it has seen it low, and a
request that it finds high is acknowledged without being taken. The APB
side then sends its committed set again, if it holds one, because the core
holds no setup. A status request found high by the APB side after its reset
carries a snapshot taken before the reset and is dropped. While the APB side
sees a core reset it neither copies nor acknowledges a status request, and
after a core reset the core takes its first snapshot only once the end of
that reset, as seen on ``apb_clk``, has crossed back, so that no snapshot
moves under a copy of a withdrawn request.

5.2 Reset of one domain
-----------------------

A core reset alone clears the datapath, drops every RE and CRC event while it
lasts, clears the core's setup copies and its status counters, and leaves the
APB registers unchanged. The APB side sees the core reset in
``STATE.CORE_RESET`` and resends the committed set after it.

An APB reset alone clears the staging set, the APB status copy and the
interrupt registers, and withdraws the committed set, which is not sent
again before the next commit. ``apb_pready`` is low while it lasts. The core
keeps its shadow and pending copies, a set that it captured before the
reset included, and goes on processing occasions. After both resets
together the core holds no setup until the next commit.

6 Test and clock gating
=======================

Full scan covers every register but the two asynchronously cleared stages of
each reset synchronizer and the first stage of each data synchronizer. Eight
chains are stitched by location: seven on ``core_clk`` and one on ``apb_clk``.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unread until
insertion, so the pins and the LEF do not move. After insertion each
``scan_out`` is driven by a buffer from the last flop of its chain in every
mode, so in function mode it toggles with that flop and is unknown until the
flop is first written. It has no function outside shift.

Clock gates are written in the RTL as ``prd_clock_gate`` instances, each with
its test enable on ``scan_en``. Synthesis inserts none. Every gate takes the
root clock of its own domain (``core_clk``, or ``apb_clk`` in ``prd_regs``)
and never the output of another gate, and every enable is launched by
registers on that clock. Every gated register and SRAM is thus exactly one
gate below the root.

A lane's enable is ``lane_run = lane_en || rst``, so that the lane's valid
bits also clear in reset. It reaches the lane units as a signal, not as a
clock. Each unit ANDs it into the enable of every gate of its own, and the
unit's registers without an enable of their own sit behind one gate,
``run_gate``, whose enable is ``lane_run``. A register thus keeps exactly the
enables of its clock path. ``lane_en`` and the return register of
``prd_lane`` are clocked by ``core_clk`` without a gate, so that a reset
reaches them and a retired lane is enabled again at the next occasion.
The lane's own occasion-start loads (the NCO step and restart, the clearing
of the estimates and sums) stay behind ``lane_run``, as before the change.
They load on the occasion's first RE, which reaches the lane one cycle after
``occ_pre`` has set ``lane_en``, so their gates are open by then.

The gates of one lane are listed below, where ``a`` is the antenna.

=================  ===========================  =====================================================
unit               gate                         enable
=================  ===========================  =====================================================
``prd_lane``       ``lane_gate``                ``lane_run`` (lane entry register)
``prd_nco``        ``run_gate``                 ``lane_run``
\                  ``pending_gate``             ``lane_run && hold_step``
\                  ``step_gate``                ``lane_run && ((step_load && !hold_step) || release_step)``
\                  ``symbol_gate``              ``lane_run && symbol_start``
``prd_derotate``   ``run_gate``                 ``lane_run``
``prd_accum``      ``run_gate``                 ``lane_run`` (also both SRAMs)
\                  ``slot_gate``, 4 per ``a``   ``lane_run && (read_returned || new_value)``
\                  ``word_gate``, 1 per ``a``   ``lane_run && valid && ant == a && pos == 3``
\                  ``pair_ant0_gate``           ``lane_run && acc_valid && !acc_ant``
\                  ``pair_ant1_gate``           ``lane_run && acc_valid && acc_ant``
\                  ``out_gate``                 ``lane_run && (pair_full || rst)``
``prd_dmrs_corr``  ``run_gate``                 ``lane_run``
\                  ``corr_gate``                ``lane_run && valid && dmrs``
\                  ``product_gate``             ``lane_run && s8_sum``
\                  ``h_gate``, 1 per ``a``      ``lane_run && ((s8_sum && (s8_sym_start || s8_ant == a)) || halve_now)``
\                  ``c_gate``, 1 per ``a``      ``lane_run && s8_sum && (s8_sym_start || s8_ant == a)``
\                  ``d_gate``, 1 per ``a``      ``lane_run && ((s8_sum && s8_ant == a) || s8_rep)``
\                  ``p_gate``                   ``lane_run && s9_sum``
\                  ``est_gate``                 ``lane_run && est_shift``
\                  ``chat_gate``                ``lane_run && (chat_shift || flush)``
\                  ``cordic_gate``              ``lane_run && (phase_norm || cordic_use != 0)``
\                  ``square_in_gate``           ``lane_run && (s8_metric || square_turn[2:0] != 0)``
\                  ``square_gate``              ``lane_run && square_turn[3:0] != 0``
\                  ``metric_sum_gate``          ``lane_run && square_turn[4:1] != 0``
\                  ``metric_gate``              ``lane_run && (square_turn[5] || square_turn[6])``
=================  ===========================  =====================================================

These clocks are the same, cycle for cycle, as those of a lane gate placed
ahead of the unit gates. The gate cell latches ``ENA | SE`` while ``CLK`` is
low. A gate clocked by a gated clock has its latch transparent whenever the
root clock is low, because its own clock is then low too. The cascade thus
gives ``clk & latch(en1 | se) & latch(en2 | se)``, which equals
``clk & latch((en1 & en2) | se)``, the clock of one gate with the ANDed
enable. With ``scan_en`` high both forms pass every edge.

7 Floorplan
===========

The die is a 2:1 rectangle, west-east twice north-south, of 341.8 by
170.9 um (58,420 um2) with a core margin of 2.16 um. It was sized at RTL
freeze for 53% starting utilization of the frozen RTL's synthesized cells
and macros over the core, and is fixed in the flow from then on; the
floorplan stage reports the starting utilization against it. The
SRAMs stand in one row along the south edge, one slice per lane from lane 0
in the west. In each slice the antenna 0 SRAM is placed MY, with pins facing
east, and the antenna 1 SRAM R0, with pins facing west, across a routing
channel under a hard placement blockage. Neighbouring slices abut back to
back. The logic band along the north edge holds the input stage at the west
end, each lane's datapath above its slice, tracking, ranking and registers in
the middle under the APB pins, and the output stage at the east end.

Signals route on M2 to M7. M8 and M9 carry power only.

7.1 Clock tree
--------------

The tree of ``core_clk`` uses buffers, clock inverters and clock gates
only. Each SRAM is clocked ahead of its lane's registers, so that its
inputs meet their hold time without buffers. The tree must meet the
targets below at SS after the tree stage.

==========================================  ================================
figure                                      target
==========================================  ================================
insertion delay, registers and SRAMs        at most 500 ps
SRAM clock lead over its lane's registers   40 to 90 ps
SRAM clock-pin slew                         at most 60 ps
delay buffers that balance branches         at most three in series
==========================================  ================================

Delay buffers may stand where they balance a gated branch against a free
one, because the trials of run 016 showed that removing them costs skew,
setup and hold buffers.

8 Units and internal interfaces
===============================

The top ``prd`` instantiates the units below, one module per file. Internal
buses use the packed types of ``rtl/prd_pkg.sv``. Cycle numbers follow
section 3, where cycle 1 is the port register of the RE concerned.

==================  ========================================================
module              function
==================  ========================================================
``prd_ingress``     port registers, grid check, occasion control, shadow
                    setup, repetition count and scale, SRAM word address,
                    DMRS strip, broadcast and sideband registers, terminate
                    outputs, occasion counters
``prd_dmrs_gen``    per-slot hopping values and the DMRS sequence, ahead of
                    the stream
``prd_lane``        one hypothesis: ``prd_nco``, ``prd_derotate``,
                    ``prd_accum`` (with its two ``prd_sram``) and
                    ``prd_dmrs_corr``, each gated by the lane enable
``prd_track``       start steps, loop filter, retirement, current leader;
                    instantiates ``prd_rank``
``prd_rank``        eight-input odd-even merge sort, pipelined
``prd_egress``      CRC port registers, sideband delay, leader select,
                    antenna combining, output port registers, CRC counters
``prd_regs``        APB slave, staging and committed sets, status copy,
                    interrupt
``prd_cdc``         setup and status handshakes, pending copy, synchronized
                    levels
``prd_sram``        ``fakeram_256x128`` wrapper
``prd_clock_gate``  ``ICGx1_ASAP7_75t_R`` wrapper, test enable on ``scan_en``
``prd_sync``        two-flop synchronizer
``prd_reset_sync``  reset synchronizer of section 5
==================  ========================================================

8.1 Broadcast and sideband
--------------------------

``prd_ingress`` drives ``bcast_t`` and ``side_t`` from its stage 3 register.
Each field describes the RE in that register. ``re_i`` and ``re_q`` are the
stripped value ``z``. ``word`` and ``pos`` are ``j / 4`` and ``j mod 4``.
``sym_start`` marks the antenna 0 RE of subcarrier 0, and ``sym_end`` the
antenna 1 RE of the last subcarrier. ``dmrs_first`` marks every RE of the
first DMRS symbol of the occasion and ``dmrs_last`` every RE of the last DMRS
symbol of a repetition. ``rep_start`` marks the first RE of a repetition,
``rep_first`` every RE of repetition 1, ``scale_k`` is ``k(r)`` and
``scale_change`` marks every RE of a repetition that changes the scale.
``occ_start`` marks the first RE of an occasion.

A separate one-bit ``occ_pre`` is high in the cycle before the broadcast
register holds an RE with ``occ_start``. Lanes use it to open their clock
gate in time.

In ``side_t``, ``data_index`` is the data RE index of the RE's subcarrier in
the repetition, ``attempt`` marks every RE of a decode attempt, ``last``
marks the antenna 1 RE with ``re_rep_end``, and ``tag`` is the occasion tag.
``prd_egress`` delays the sideband by seven registers, so that it meets the
lane output register of the same RE.

The ingress also exports the shadow setup fields that other units read
during an occasion: ``HALF_SPACING``, ``LOOP_SHIFT``, ``RETIRE_SHIFT`` and
``RETIRE_EN``. They change only with an accepted occasion start, in the
cycle in which that RE enters the port register.

8.2 Lane
--------

``prd_lane`` has parameters ``LANE`` (its index) and ``LANES``. Its clock
gates can open only while its enable register is set or reset is asserted
(section 6). The enable register is on the free-running clock; it is set by
``occ_pre`` and cleared by ``retire``.

The lane output register (``lane_out_t``, cycle 10) holds, when the antenna
1 RE of a subcarrier is in it, the accumulated values of both antennas of
that subcarrier. ``est_valid`` and ``h*`` are the estimate in effect for the
data RE pair in the register in the same cycle (section 2.6). They change
only between pairs. The estimate of a DMRS symbol is registered in cycle 11
after its last RE, one cycle before the first data pair behind it reaches the
lane output register. On a repetition that changes the scale, ``H`` is halved
as the repetition's first RE enters stage 8, and the new estimate is
registered in cycle 10 of that RE, in time for the lane output register to
take it with the RE's pair.

``lane_track_t`` is registered in cycle 19 after the last DMRS RE of a
symbol: ``dtheta_valid`` with ``dtheta`` for every DMRS symbol but the first
of the occasion, and ``metric_valid`` with ``metric`` for the last DMRS
symbol of a repetition. ``dtheta`` and ``metric`` then hold until the next
DMRS symbol. A lane loads a ``step`` with ``step_load`` from
``track_lane_t`` through its return register in cycle 23 into its step
register in cycle 24, and clears its enable the same way on ``retire``.

A step formed after DMRS symbol ``t_d`` is used from symbol ``t_d + 2`` on
(section 2.4), also when the stream pauses. The lane notes the last RE of
every DMRS symbol but the first of the occasion. A step that arrives after
that RE and before the first RE of symbol ``t_d + 1`` has entered the lane
waits in a pending register and moves to the step register with that RE.
An occasion start clears the pending step.

8.3 Tracking unit
-----------------

``prd_track`` gathers ``lane_track_t`` in cycle 20, forms steps and retire
flags in cycle 21 and registers ``track_lane_t`` in cycle 22. On the
broadcast's ``occ_start`` it sends each lane its start step with
``step_load``, resets its leader to ``LANES / 2`` and sets every enable.
Its current leader follows the next leader at each broadcast ``rep_start``.
It sends ``next_leader`` (3 bits) to ``prd_egress``, valid from the end of
the sort until the next ranking, and the status fields ``leader``,
``lane_en`` and ``rank``.

8.4 Output stage and terminate
------------------------------

``prd_egress`` registers the ``crc_`` ports in cycle n + 1 and drives
``drop_valid`` and ``drop_tag`` from a register in cycle n + 2 for every pass.
``prd_ingress`` registers them into ``term_valid`` and ``term_tag``, which
appear in cycle n + 3, and applies the order to the RE presented in that
cycle. The output stage switches its leader at the sideband's
``rep_start`` (to ``next_leader``) and ``occ_start`` (to ``LANES / 2``).

8.5 Setup and status crossings
------------------------------

``prd_regs`` holds the staging and committed sets (``setup_t``) on
``apb_clk``. ``prd_cdc`` moves the committed set to the core's pending copy
and the ``status_t`` snapshot back, each by a four-phase handshake whose
data is held stable from request to acknowledge. ``prd_ingress`` loads its
shadow copy from the pending copy at an accepted occasion start.
