.. ===========================================================================
.. verification.rst: PRD verification plan and case format
.. ===========================================================================

=============================
PRD verification
=============================

1 Approach
==========

The reference model ``model/prd_model.py`` implements the block
specification bit for bit and cycle for cycle at the ports. Its generator
``model/gen_cases.py`` writes every case under ``tests/cases/`` as a command
file. The self-checking testbench ``tb/prd_tb.sv`` executes a case, drives the
ports and compares every stream output in every cycle. It was written from the
specification, apart from the RTL.

2 Case files
============

A case is one file ``tests/cases/NAME.hex`` of 128-bit words, one per line in
hexadecimal, read with ``$readmemh``. Bits 127 to 124 of a word give the
command.

====  ===============  ======================================================
code  command          operands
====  ===============  ======================================================
0     ``END``          none; the case ends and the bench reports
1     ``STEP``         one ``core_clk`` cycle of stream and CRC inputs, with
                       the expected stream outputs of that cycle
2     ``APB_WRITE``    [43:32] address, [31:0] data, [44] expected
                       ``apb_pslverr``
3     ``APB_READ``     [43:32] address, [31:0] expected data, [44] expected
                       ``apb_pslverr``, [95:64] mask of compared data bits
4     ``WAIT_CONFIG``  poll ``STATE`` until ``CORE_CONFIGURED`` is 1 and
                       ``BUSY`` is 0; [31:0] time-out in ``apb_clk`` cycles
5     ``IDLE``         [31:0] ``core_clk`` cycles with inputs low; every stream
                       output must stay low
6     ``APB_RESET``    [31:0] ``apb_clk`` cycles of ``apb_rst_n`` low
7     ``RESET``        [15:0] ``core_clk`` edges of ``core_rst_n`` low,
                       [31:16] ``apb_clk`` edges of ``apb_rst_n`` low, 0 for
                       a reset left alone; [47:32] delay in ``core_clk``
                       cycles; [48] overlap; [49] no directed read
8     ``RESET_WAIT``   none; waits for the end of an overlapped ``RESET``
9     ``APB_EITHER``   [107:96] address, [31:0] first and [63:32] second
                       accepted data, [95:64] mask, [108] expected
                       ``apb_pslverr``, [109] start of a group
====  ===============  ======================================================

A ``STEP`` word holds the inputs in bits 55 to 0 and the expected outputs in
bits 116 to 56.

=========  ==================  =========  ==================
bits       input               bits       expected output
=========  ==================  =========  ==================
55         ``re_valid``        116        ``sym_valid``
54:43      ``re_i``            115:100    ``sym_i``
42:31      ``re_q``            99:84      ``sym_q``
30         ``re_ant``          83:74      ``sym_index``
29         ``re_dmrs``         73:66      ``sym_tag``
28         ``re_sym_end``      65         ``sym_last``
27         ``re_rep_end``      64         ``term_valid``
26         ``re_occ_start``    63:56      ``term_tag``
25         ``re_occ_end``
24:23      ``re_cell``
22:15      ``re_tag``
14:10      ``re_slot``
9          ``crc_valid``
8          ``crc_pass``
7:0        ``crc_tag``
=========  ==================  =========  ==================

Bit 120 of a ``STEP`` enables the comparison; with it clear the outputs of
that cycle are not judged. Bit 121 holds ``core_rst_n`` low in that cycle.
Inputs change just after a rising edge and outputs are sampled just before
the next one, so the outputs of a ``STEP`` are those that appear in that
cycle.

The resets named in a ``RESET`` fall in one instant, and each is released
after its own number of rising edges of its own clock. Without bit 48 they
fall in the ``core_clk`` cycle that follows the delay, counted from the end
of the previous command, and the command ends in the last cycle of both
release windows. With bit 48 the command returns at once and the resets
fall the given number of ``core_clk`` cycles after the next rising edge of
``apb_clk``, so that the next command runs into them. This is either an
``APB_WRITE``, whose access the reset meets, or a series of ``STEP``
commands, during which only ``apb_rst_n`` may be low. ``RESET_WAIT`` then
returns in the last cycle of both windows, so the command after it starts
an access in the first cycle after the APB reset.

``APB_EITHER`` is a read whose value may be one of two where the interface
specification leaves the outcome of a race open (section 8). Within a group
the read may return the first value until it has returned the second, and
only the second from then on.

3 Runs
======

The testbench runs once for every line below, each with its own seed for
the reset phases. A run may execute several cases in turn, and every case
after the first starts again from the boot sequence of section 4.4, because
each case is generated from a model after power-on. Sign-off appends
``+period_ns`` to every run and allows twelve runs. The runs
``reset_core`` and ``reset_apb`` use an ``apb_clk`` period slightly off
5.0 ns, so that the phase between the clocks sweeps through a whole
``core_clk`` cycle during the run.

=============  ===================================================  ==============================================  ==========
run            plusargs                                             covers                                          review
=============  ===================================================  ==============================================  ==========
smoke          ``+case=smoke +seed=1``                              one LTE-M occasion, an attempt on every
                                                                    repetition
lte_track      ``+case=lte_track,lane_reuse +seed=2``               hopping, a new leader while the old one         R1, R4, R5
                                                                    streams, retirement of the old leader; lanes
                                                                    retired in one occasion that run again and
                                                                    lead the next, with stream gaps
nbiot_track    ``+case=nbiot_track,estimate_gap +seed=3``           step convergence in the 12-tone allocation;     R4
               ``+apb_phase_ns=0.4142``                             an idle cycle after every DMRS symbol of an
                                                                    attempt, with each lane leading in turn
scale          ``+case=scale +seed=4``                              scale changes at repetitions 9 and 17,          R2, M6
                                                                    retirement before them
cells          ``+case=cells +seed=5``                              occasions of the three cells 32 cycles apart,   R3, S1
                                                                    different starting slots
crc            ``+case=crc +seed=6``                                terminate, a pass around the next start, a      R7, S2
                                                                    pass after the last RE
faults         ``+case=faults +seed=7``                             malformed, early and unconfigured occasions     S2, M4
workload       ``+case=workload +seed=8``                           sustained traffic, the figures of section 5,    R12
                                                                    the activity for power
reset_core     ``+case=reset_core,reset_retired +seed=9``           core reset at boot and in mid-traffic, a start  R8, S3, S4
               ``+apb_period_ns=5.0031``                            in the first cycle after it, resets 0 to 3
                                                                    cycles after the first soft symbol of an
                                                                    attempt and 0 to 40 cycles after a commit;
                                                                    a core reset while lanes are retired, then an
                                                                    occasion on the resent setup led by one of
                                                                    them; both resets in one instant in each
                                                                    cycle of a setup and of a status transfer,
                                                                    released in either order, and the core
                                                                    reset alone in each cycle of a status
                                                                    transfer (section 3.1)
reset_apb      ``+case=reset_apb +seed=10 +apb_period_ns=4.9969``   APB reset in an occasion, an access in the      S3
               ``+apb_phase_ns=3.1416``                             first cycle after it, both resets in one
                                                                    instant; a long APB reset while the counts
                                                                    move; the APB reset alone in each cycle of a
                                                                    status and of a setup transfer (section 3.1)
regs           ``+case=regs +seed=11 +apb_phase_ns=0.5772``         register map, masks, unmapped addresses,
                                                                    counters, ``IRQ_STATUS`` and ``irq``
corners        ``+case=corners +seed=12``                           tied lanes, phase products on the normalizer's  M2
                                                                    exponent edges and a CORDIC Y of zero, reads
                                                                    meeting write-backs, ``OCC_COUNT`` past 255
=============  ===================================================  ==============================================  ==========

In ``corners`` the offset spacing is 0, so every lane derotates alike, the
metrics tie and the sort names lane 0. A lane whose phase detector, metric or
SRAM contents stray then changes the output or ``RANK``.

The plusargs of the testbench are listed below. Every one has a default, so
a run needs only ``+case``.

==================  ===============  ============================================================
plusarg             default          effect
==================  ===============  ============================================================
``case``            ``smoke``        runs ``tests/cases/NAME.hex``, or several names separated
                                     by commas in turn
``case_dir``        ``tests/cases``  folder of the case files
``seed``            1                phases of reset assertion and release, length of the boot
                                     reset and of the directed core reset
``period_ns``       1.0              ``core_clk`` period
``apb_period_ns``   5.0              ``apb_clk`` period
``apb_phase_ns``    1.7320508        delay of the first ``apb_clk`` edge
==================  ===============  ============================================================

3.1 Resets
----------

Each reset below is held for the minimum length of the specification
(eight rising edges of its own clock) unless a length is given, and the
resets of one line fall in one instant. A commit completes two ``apb_clk``
edges after the edge that starts its setup phase, and its request rises at
the next edge. An APB reset acts from the third ``apb_clk`` edge after it
falls and a core reset from the third ``core_clk`` edge. Delays of 0 to 45
``core_clk`` cycles after the edge that starts the setup phase therefore
put the APB reset's action on every ``apb_clk`` edge from the one that
would raise the request until after the acknowledge has fallen, and the
core reset's action on every ``core_clk`` edge of the transfer. The core
takes a new status snapshot about every 30 cycles, so 45 consecutive delays
put either reset on every cycle of a status transfer. Delays are in
``core_clk`` cycles.

======================  ==============  ==========================  ====================================
sequence                run             resets                      placement
======================  ==============  ==========================  ====================================
boot, first part        every case      both, core 8 to 15 edges    from the start state (section 6)
                                        and released first, APB 8
                                        to 11 edges
boot, second part       every case      both, APB 8 to 11 edges     after the first part
                                        and released first
setup, both             ``reset_core``  both, core released first   0 to 45 after the setup phase of a
                                        (8 edges) or last (64)      commit that replaces a configured
                                                                    setup
status, both            ``reset_core``  both, core released first   1 to 45 after CRC results and a
                                        (8 edges) or last (64)      drain
status, core alone      ``reset_core``  core                        0 to 44 after CRC results, a drain
                                                                    and 200 idle cycles
long APB reset          ``reset_apb``   APB, 100 edges              at the first of 300 cycles with a
                                                                    CRC result every third cycle and
                                                                    a rejected start every 30
status, APB alone       ``reset_apb``   APB                         0 to 44 after the first ``apb_clk``
                                                                    edge of CRC results
setup, APB alone        ``reset_apb``   APB                         0 to 45 after the setup phase of a
                                                                    commit that changes cell 0 from
                                                                    LTE-M to NB-IoT
commit, core alone      ``reset_core``  core                        0 to 40 after a commit
end of case             every case      core, 8 to 15 edges         after the last command
======================  ==============  ==========================  ====================================

The checks that follow each sequence are listed below. Both resets clear
the committed set and every setup copy of the core, so after them the core
holds no setup, whatever the transfer was doing. After an APB reset alone
the status copy is either still cleared or holds a snapshot taken after
the reset, and the first snapshot sets no interrupt.

======================  ==============================================================================
sequence                checks
======================  ==============================================================================
boot, first part        ``ID`` in the first cycle after the APB window; ``STATE`` read until 0x0,
                        with ``CORE_RESET``, ``COMMITTED`` and ``CORE_CONFIGURED`` clear in every
                        read; starts on cells 0, 1 and 2, 40 cycles apart, with every stream output
                        low; ``COUNT0`` 0x0003_0000, ``DROP_COUNT`` 3 and ``LAST`` cause 4 with cell 2
setup, both             ``ID`` in the first cycle after the APB window; ``STATE`` 0x0 after 200 idle
                        cycles; the three starts of the boot, rejected as unconfigured
status, both            ``COUNT1`` 0 in the first access after both windows; ``IRQ_STATUS`` 0 with
                        ``IRQ_ENABLE`` 7 and ``COUNT1`` 0 after 200 idle cycles
status, core alone      four reads of ``COUNT1`` after a drain, each the counts before the reset or
                        0 and never the counts before after 0; ``COUNT1`` 0 and ``IRQ_STATUS`` after
                        200 idle cycles
long APB reset          eight reads of ``COUNT1`` from the first cycle after the window, each 0 or
                        the final counts and never 0 after the final counts; ``IRQ_STATUS`` 0 after
                        1,000 idle cycles with ``IRQ_ENABLE`` 7; every status register
status, APB alone       four reads of ``COUNT1`` as above; ``IRQ_STATUS`` 0 with ``IRQ_ENABLE`` 7 and
                        the final ``COUNT1`` after 200 idle cycles
setup, APB alone        ``ID`` in the first cycle after the window; ``STATE`` 0x8; an NB-IoT start
                        and 24 RE on cell 0, which break only the LTE-M grid of the old set; then
                        ``COUNT0`` 0x0001_0001 if the core kept the old set or 0x0000_0001 if it
                        captured the new one, with no stream output under either
======================  ==============================================================================

For the last sequence the generator runs a second core model that holds
the new set, and it fails when the two models part on the stream. A core
reset after the read brings both to one state again.

Only the first part of the boot runs from a random start state, on the
netlists (section 6). Every other reset starts from the state that its run
has reached.

One hazard is not checked by any case. A core reset can withdraw a status
request in the cycle after it was raised while ``apb_clk`` samples it. The
copy side would then copy the snapshot as the core reloads it after a
minimum reset, and complete the first handshake after the reset with a late
acknowledge, if the handshake did not prevent it (specification 5.1: no
copy or acknowledge while the APB side sees the core reset, and no snapshot
until the reset's end has crossed back). The core reset sweep of a status
transfer passes through these cycles, but every value that the copy side
can take there is a snapshot that the core held, and a simulation without
delays copies it whole. No port shows the hazard, so no case can fail on
it.

The rule of the copy side is checked inside the RTL instead, by
``tb/prd_cdc_probe.sv``. ``tests/checks/run_track.sh`` binds it into the
testbench together with the tracking probe of section 5.1 and executes
every run of ``design.json``. The probe samples the signals below shortly
before each rising edge of ``apb_clk``. At every edge before which the copy
side sees the core reset (``core_reset_apb`` high and the APB reset low),
each rule must hold, or the run fails.

=========================  ============================================
signal                     rule at that edge
=========================  ============================================
``cdc.status_strobe``      low before the edge
``cdc.status_ack``         low after the edge
``regs.status_copy``       unchanged by the edge
=========================  ============================================

The probe names signals inside the design, so it stays out of the sign-off
bench (section 7). The script also builds a copy of the RTL in which
``tests/cases/copy_in_reset.sed`` removes the ``~core_reset_apb`` term from
``status_strobe``, and the ``reset_core`` run must then fail on a strobe in
core reset. The other two rules were each seen to fail the ``reset_core``
run once, by hand, on a copy of the RTL whose acknowledge ignores the core
reset and on one whose status copy is cleared by the core reset.

4 Checks of the bench
=====================

4.1 Timing
----------

The bench drives every input 10% of a period after a rising edge of its
clock and samples every output 10% of a period before the next edge, on
``core_clk`` for the stream and on ``apb_clk`` for the APB master. Both
resets are asserted and released at a random point of the cycle, drawn from
``+seed``. A reset is held for at least eight rising edges of its own clock.

The internal reset follows a port two edges after assertion and four edges
after release. Outputs are therefore judged low from the third edge of an
assertion to the fourth edge after the release, and the bench judges no
output of a domain before its first reset has acted.

4.2 Case commands
-----------------

Every command of section 2 is executed as listed below.

=================  ========================================================
command            execution
=================  ========================================================
``STEP``           one ``core_clk`` cycle; with bit 120 set the eight stream
                   outputs must equal the word, with bit 121 set
                   ``core_rst_n`` is low in that cycle
``APB_WRITE``      an APB3 write with setup and access phases,
                   ``apb_pslverr`` compared
``APB_READ``       an APB3 read, ``apb_prdata`` compared under the mask and
                   ``apb_pslverr`` compared
``WAIT_CONFIG``    ``STATE`` read until ``CORE_CONFIGURED`` is 1 and ``BUSY``
                   is 0, then the next command
``IDLE``           ``core_clk`` cycles with the inputs low, every stream
                   output compared with zero
``APB_RESET``      ``apb_rst_n`` low for the given cycles, at least eight,
                   then the directed access of section 4.4
``RESET``          the resets of section 2; without bit 48, an access held
                   open through the APB reset and, unless bit 49 is set,
                   the directed access of section 4.4 after it
``RESET_WAIT``     waits for both release windows of an overlapped
                   ``RESET``
``APB_EITHER``     an APB3 read, ``apb_prdata`` compared under the mask with
                   the values that the group still accepts
``END``            the directed core reset of section 4.4, then the next
                   case of the run, or the verdict after the last
=================  ========================================================

``STEP`` and ``IDLE`` commands that follow each other form one unbroken run
of cycles, which an overlapped ``RESET`` does not break. Between other
commands the stream inputs are low. A ``STEP`` while a ``RESET`` holds
``core_rst_n`` fails the run. An APB access that sees no ``apb_pready``
within 1,000 cycles, or a ``WAIT_CONFIG`` past its time-out, fails the run.

4.3 Checks in every cycle
-------------------------

The bench checks the ports in every cycle, whatever the case expects.

==========================  ================================================
check                       rule
==========================  ================================================
data while not valid        ``sym_i``, ``sym_q``, ``sym_index``, ``sym_tag``
                            and ``sym_last`` are zero while ``sym_valid`` is
                            low, ``term_tag`` while ``term_valid`` is low
unknown outputs             no stream or APB output is X or Z after the
                            first reset of its domain
core reset                  every stream output is low within the window of
                            section 4.1
APB reset                   ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
                            and ``irq`` are low within the window of
                            section 4.1
read data                   ``apb_prdata`` is zero outside the access phase
                            of a read
slave error                 ``apb_pslverr`` is high only with
                            ``apb_pready``
latency                     every soft symbol appears exactly 16 cycles
                            after the antenna 0 RE of the same tag and data
                            index was presented
interrupt                   at every read of ``IRQ_STATUS``, ``irq`` in the
                            access cycle or the cycle after equals the OR of
                            the value read and ``IRQ_ENABLE``
==========================  ================================================

The bench follows the stream itself for the latency check. Each
``re_occ_start`` names the tag, and the data index counts the antenna 0 RE
outside DMRS symbols from the start or from the last ``re_rep_end``. A soft
symbol whose tag and index were never presented fails the run.

4.4 Directed sequences
----------------------

Some checks need timing that a case file cannot express. The bench adds
them around every case.

=====================  ======================================================
sequence               checks
=====================  ======================================================
boot                   Both resets fall together twice, and each time an
                       access is held open during the APB reset and must
                       not complete. The first time each is held for its
                       minimum length (core 8 to 15 edges, APB 8 to 11), so
                       the core is released first. ``ID`` is read in the
                       first cycle after the four release edges, ``STATE``
                       is read until 0x0 and no read may show
                       ``CORE_RESET``, ``COMMITTED`` or
                       ``CORE_CONFIGURED``. Starts on cells 0, 1 and 2, 40
                       cycles apart, must then leave every stream output
                       low and be rejected as unconfigured (section 3.1).
                       The second time the APB reset is released first,
                       ``ID`` is read in the first cycle after the four
                       release edges, and ``STATE`` must read 0x1 while the
                       core is still in reset. After the core reset is
                       released, ``STATE`` must read 0x0.
``APB_RESET``          An access held open must not complete, and ``ID``
                       is read in the first cycle after the four release
                       edges.
end of case            The core is reset alone. ``STATE.CORE_RESET`` must
                       read 1 during the reset, and a start and a CRC pass
                       presented in it must have no effect. One start is
                       presented in the last cycle that must be ignored and
                       one in the first that may be accepted. After the
                       release ``STATE`` must show the setup resent when
                       one was committed, ``COUNT0`` must read 0x0001_0000,
                       ``DROP_COUNT`` 1 and ``LAST`` cause 4 with the tag of
                       the second start, and every stream output must stay
                       low.
=====================  ======================================================

4.5 Verdict
-----------

Each failed check prints the time, the case and its line, and the expected
and actual values. The run stops after ten errors or at the ``END`` of its
last case, and its last line is ``BENCH FAIL`` with the error count, or
``BENCH PASS``. A case file that cannot be read, a word with an unknown
command or a file without ``END`` fails the run. A watchdog, set again from
the length of each case, ends a run that hangs with ``BENCH FAIL``.

5 Figures
=========

The workload run prints four figures, each measured at the ports and
compared with the specification's goal. A figure that the workload does not
allow to be measured fails the run.

=========================  ===================================================
figure                     measurement
=========================  ===================================================
``rep_cycles``             the largest spacing in cycles between the first RE
                           of one repetition and the first RE of the next
                           repetition of the same occasion
``occasion_gap_cycles``    the smallest number of idle cycles between the
                           last RE of an occasion and the next start. After
                           ``END`` the bench reads ``OCC_COUNT``, which must
                           equal the starts presented, so every start counted
                           was accepted.
``latency_cycles``         the latency of section 4.3, equal for every soft
                           symbol
``track_cycles``           in NB-IoT occasions, the cycles from the last RE
                           of a DMRS symbol to the cycle before the first RE
                           of the second symbol after it, the largest value
                           over the run. A DMRS symbol counts only when it is
                           not the first of its occasion and the soft symbol
                           of that first RE matched the case.
=========================  ===================================================

Because every soft symbol of the workload is compared with the model,
matching outputs show that the block sustained the measured spacing and
applied each step update within the spacing that the stream gave it. A step
update of zero cannot be told from a late one at the ports, so
``track_cycles`` rests on the case containing non-zero updates.

``track_cycles`` is the spacing exercised, not the length of the loop. The
loop cannot be seen at the ports, because a new step acts only from the
start of a symbol, and in a 12-tone allocation the stream cannot present
the second symbol after a DMRS symbol sooner than 25 cycles after its last
RE. Nor can the bench of sign-off look inside the design: the design check
counts every reference into ``dut``, and the mutant and gate-level runs
simulate flattened netlists, in which the names of the RTL do not exist.
The loop itself is measured by a separate build of the bench (section 5.1).

5.1 Tracking loop
-----------------

``tests/checks/run_track.sh`` builds the testbench with
``tb/prd_track_probe.sv`` bound into it, together with the status probe of
section 3.1, and executes every run of ``design.json``. The probe reads
these registers of each lane ``k`` by name.

===============================================  ================================
name                                             register
===============================================  ================================
``prd_tb.dut.g_lane[k].lane.nco.step``           step register of the NCO
``prd_tb.dut.g_lane[k].lane.nco.pending``        flag of a step held for the next
                                                 symbol
``prd_tb.dut.g_lane[k].lane.lane_en``            lane enable register
===============================================  ================================

A measurement starts at the last RE (antenna 1, ``re_sym_end``) of every
DMRS symbol but the first of its occasion, presented with ``re_valid`` while
``core_rst_n`` is high, in every lane whose enable is set at that cycle. For
each lane it ends at the first cycle in which the step register differs from
the cycle before or the pending flag rises, and, separately, at the first
cycle in which the lane enable is low. The pending flag rises instead of the
step register when the next symbol has not yet reached the lane, so both
show the loop's arrival. The result counts the rising ``core_clk`` edges
from the one that takes the RE into the port register to the one that loads
the lane's register, both included. This is the numbering of the loop table
of the block specification (section 3), where the port register is cycle 1
and the step register and lane enable load in cycle 24. An occasion start or
a core reset ends every open measurement, and a step update of zero leaves
the register unchanged, so it is not counted.

A result above 24 cycles is an error of the run. The check also fails when
a run does not pass or prints no result, or when all runs together measure
no step load or no retirement. It then builds a copy of the RTL in which
``tests/cases/track_late.sv`` adds one output stage to the tracking unit,
and the workload run must fail with a 25-cycle result.

On the frozen RTL (commit ``b32d792``) with the cases of this repository
the check gives:

.. code-block:: text

   PASS  track: steps in 24 cycles over 2198 loads, lane enables in 24 cycles over 49 retirements, limit 24
   PASS  track_late: failed as expected, lane 0 holds its new step 25 cycles after the last DMRS RE of cycle 1841, above 24

Every load and every retirement took exactly 24 cycles, the specification's
limit, with no cycle to spare.

6 Start state
=============

The sign-off bench check runs the RTL in Verilator with no
``+verilator+rand+reset`` option (see the ``.cmd`` file beside each run's
log), so every register, memory and variable starts at zero. Its
description of the gate-level check, ``signoff help function``, reads:

.. code-block:: text

   Every run passes on files.synth and on the final netlist, from three
   random starts and from all ones. These also fill memories and the bench's
   uninitialised variables, and reseed $urandom: judge no output before
   reset has acted.

Every run begins with the boot sequence of section 4.4, so on the two
netlists the first part of the boot (both resets in one instant at their
minimum length, the core released first) is the one reset that runs from a
random start state and from all ones. The starts that follow it must be
rejected as unconfigured, so a start state that the resets leave with a
setup in the core fails the run. The later resets of a run start from the
state that the run has reached, not from a random one: the second part of
the boot, the resets of ``reset_core``, ``reset_retired`` and ``reset_apb``,
the boot that precedes the second case of a run, and the directed core reset
at the end of every case. The gate-level check needs the synthesized and
final netlists, so it runs with ``make signoff`` and not in CI. Run with the
bench of commit ``fcbdadc`` on the two netlists of run 012 (frozen RTL), it
passes all twelve runs on both from every start.

7 Mutants
=========

Sign-off's mutant check runs every bench run against mutated copies of the
RTL. The results below come from ``signoff run signoff/prd.toml --only
lock,design,bench,mutants,coverage -j 4`` on two commits, before and after
the case ``estimate_gap`` was added, and on the working tree of commit
``4a90d86`` with the status probe of section 3.1, which is not part of the
sign-off bench. ``lock`` was not applicable in the first two runs, because
the worktree held no lock to compare with, and passed in the third.

==============================  ===============  ===============  ===============
figure                          ``f4bedcc``      ``889c93b``      ``4a90d86``,
                                                                  working tree
==============================  ===============  ===============  ===============
mutants caught, all modules     30 of 30         30 of 30         29 of 30
proved equivalent, replaced     3                3                3
mutants caught, control logic   16 of 20         18 of 20         18 of 20
control survivors               94, 97, 107,     94, 97           94, 97
                                109
line coverage                   99.64%           99.64%           99.65%
                                (1,114 of        (1,114 of        (1,123 of
                                1,118)           1,118)           1,127)
branch coverage                 98.50%           98.50%           98.50%
                                (393 of 399)     (393 of 399)     (394 of 400)
bench simulation, twelve runs   9.2 s            10.9 s           15.6 s
mutant check                    454 s            362 s            424 s
==============================  ===============  ===============  ===============

Mutants 107 and 109 were drawn after the move of every clock gate to the
root clock. Each makes the estimate registers of one lane load in every
cycle: ``halved`` stuck at 1 in lane 3 and ``est_shift`` stuck at 1 in
lane 4 (``rtl/prd_dmrs_corr.sv``). Outside DMRS symbols the normalizer
passes the same ``H`` that the registers hold, and no pair of a DMRS symbol
is output, so only two of the extra loads can change an output. With an
unbroken stream no data pair reaches the lane output register while either
of them is held.

* After a DMRS symbol the normalizer passes ``H`` in one cycle and ``C``
  in the next. With either mutant, a pair taken into the lane output
  register gets the value passed in the cycle before. In an unbroken stream
  the next pairs are taken one and three cycles after ``H`` was passed, and
  only a pair taken two cycles after it would get ``C``.
* On a scale change the halved ``H`` passes for one cycle with the old
  exponent, one cycle before it passes with its own. A pair taken in the
  cycle after that would need an antenna 1 RE presented together with the
  first RE of the repetition, which cannot exist. A variant of
  ``estimate_gap`` with nine repetitions, the attempt on repetition 9 and
  no idle cycle passes with either mutant.

``estimate_gap`` leads each lane in turn through an NB-IoT attempt on
repetition 2 and puts one idle cycle after every DMRS symbol of it, so the
first data pair after the symbol is taken two cycles after ``H`` was
passed. Both mutants fail the ``nbiot_track`` run at the first data RE
after the first DMRS symbol of the lane's attempt (``sym_index`` 36), and
the same case with two idle cycles or none passes with both.
``mutants/runs/107.log.cmd`` and ``109.log.cmd`` of the run on ``889c93b``
repeat these failures.

Mutant 12 removes the ``~core_reset_apb`` term, added by commit
``82a01e3``, from ``status_strobe`` in ``rtl/prd_cdc.sv``, so the status copy
side may copy a request while it sees the core reset. It is the one
survivor of all modules on the working tree. The copy can only happen in
one case. The status request and the internal core reset must both rise
between the same two ``apb_clk`` edges, and the second edge must come less
than one ``core_clk`` cycle after the reset, before the reset has withdrawn
the request. The request and the reset then reach the copy side at one
edge, and the mutant copies the snapshot of that request, which the core
took before the reset. Without the mutant the same snapshot is copied when
that edge falls a little earlier, between the request and the reset, so
the mutant gives an outcome at the ports that the design also gives for
another phase of the clocks. No case can therefore fail on it.

The status probe of section 3.1 catches the mutant, because it judges the
rule of specification 5.1 inside the RTL. ``tests/checks/run_track.sh``
applies the same change (``tests/cases/copy_in_reset.sed``) to a copy of
the RTL, and the ``reset_core`` run then fails at 21,088.877 ns (case line
16,296) with three strobes in core reset. Each strobe copied a snapshot
equal to the copy that it replaced, so no port differed. On the working
tree every run passes with 812 ``apb_clk`` edges judged in core reset.

The probe cannot be added to the sign-off bench, and the sign-off figure
above keeps mutant 12 as a survivor. With ``tb/prd_cdc_probe.sv`` added to
the bench files of ``design.json`` in a scratch copy, ``signoff run
signoff/prd.toml --only lock,design,bench`` passes every bench run on the
RTL and fails the ``reset_core`` run on the mutant, but the design check
fails on both with six places where the bench reaches inside the design
(``bench/inside``). The mutant runs simulate a flattened netlist of the
mutated RTL, in which ``prd_cdc`` is no instance, and the gate-level runs
simulate the synthesized and final netlists, so the probe could judge
neither.

The two control mutants that survive on ``889c93b`` are described below,
and no run within the bench's time budget reaches either. Both are the
mutants of the same numbers on ``f4bedcc`` and on the working tree of
``4a90d86``.

``rtl/prd_ingress.sv``, ``scale_k[0]`` inverted on the hold path of
``if (rep_inc)``. That path is taken only at the last RE of a repetition once
the count stands at 2,048, so the first output that differs belongs to
repetition 2,049 of one occasion. An occasion start sets the count to 1, no
register or port presets it, and every repetition carries 1,008 RE pairs in
at least 2,016 cycles. A killing run therefore needs at least 2,048 x 2,016
= 4,128,768 cycles of one occasion. The bench's runs simulate 20,000 to
57,000 cycles per second on the RTL, depending on the machine's load
(sign-off bench checks of commits ``c855fd3`` and ``76e31c4``), so that one
run would take 72 to 206 seconds against 40 seconds for all twelve runs.
Its case file would hold more than four million ``STEP`` words, where the
bench holds 1,048,576, and the gate-level check would repeat it eight times
on netlists. The saturation of the repetition count at 2,048 and of
``REPS`` at 4,095 is not reached by any run.

``rtl/prd_accum.sv``, ``read_issue`` stuck at 0 in ``!read_issue`` of
``write_go``, in lane 3, antenna 0. When a word's read meets the previous
word's write-back, the mutant writes the previous word to the address being
read in that same cycle. The SRAM model, like the kit's, returns the old
content on that read, and the correct write follows from the one-word
buffer in the next cycle, as without the mutant. The overwritten word is
read once in a repetition, and that read has already happened. Its own
write-back, after its fourth RE in the same repetition, restores it before
the next read of it, which comes in the next repetition. When that
write-back is lost instead, because the occasion ends, the core is reset or
the lane is retired, the SRAM is next read in the second repetition of a
later occasion, after the first has written every word without reading. The
mutant therefore changes no output for any input, with either SRAM model. A
copy of the RTL with this change in every lane and antenna passes all
twelve runs, in which 1,226 reads meet a write-back (in the cases
``corners``, ``lane_reuse`` and ``reset_retired``).

8 Comparison with the frozen RTL
================================

The RTL is frozen at commit b32d792. A later change that must leave the
block equal cycle for cycle, such as the move of every clock gate to the
root clock, is compared with the frozen RTL by a sequential equivalence run
of each module and by a lockstep run of both versions on the bench cases.
The sign-off equivalence check compares each RTL with its own netlist only,
so it cannot show this.

8.1 Clock gates at one level
----------------------------

An ASAP7 clock gate latches ``ENA | SE`` while ``CLK`` is low and drives
``CLK`` AND the latch. A gate clocked by another gate's output has its latch
transparent whenever that output is low, which includes every low phase of
the root clock. At a rising edge both latches therefore hold their enables
as they stood at the end of the low phase, and the cascade gives
``root & latch(e1 | se) & latch(e2 | se) = root & latch((e1 & e2) | se)``.
That is the clock of one gate on the root clock whose enable is the AND of
both, and with ``scan_en`` high both forms pass every edge. The equivalence
run of section 8.2 reads the cell model ``tb/models/ICGx1_ASAP7_75t_R.sv``
with its latch, so this step is part of the proof.

8.2 Equivalence run
-------------------

``scripts/equiv_frozen.sh RTL_FOLDER`` takes ``rtl/`` at b32d792 from git
and puts the prefix ``frozen_`` on every module and package
(``scripts/frozen_rtl.sh``), so that both versions elaborate together. Each
module of the list is then compared with its frozen version in yosys
(``scripts/equiv_frozen.tcl``):

1. Both versions are read with ``read_slang``, the clock gate cell with
   its latch. The SRAM is a black box shared by both versions, so every
   macro pin is compared and the read data is the same free value in both.
2. Registers correspond by name. Every other net is hidden, because nets
   such as a unit's clock input change their meaning in a correct change.
3. ``clk2fflogic`` turns every clock into logic sampled on a global step,
   so that a register loads only on a rising edge of its own gated clock.
4. ``equiv_make``, ``opt -fast``, ``equiv_simple -seq 2`` and
   ``equiv_induct -seq 2`` prove the matched bits.
5. When bits are left unproven, a bounded search (``sat
   -tempinduct-baseonly``) starts both versions from the same all-zero
   state with free inputs and looks for a step at which a matched register,
   output or macro pin differs.

Step 3 is needed because the ``equiv_*`` passes take every flop as loading
on every step, whatever its clock. Without ``clk2fflogic`` a register on
``clk`` proves equal to one on ``clk & enable`` in a two-register test, and
the script with that line removed proves ``prd_lane`` equivalent with the
lane enable taken from the NCO symbol gate (1,985 bits, commit 24bfc03 with
``tests/checks/drop_lane_enable.sed``).

Each module gets one line with one of the verdicts below, and the script
exits non-zero unless every module is proved.

==================  =========================================================
verdict             meaning
==================  =========================================================
``proved``          every matched bit is proven
``not equivalent``  the search found a divergence. The line gives the
                    solver step and a register or output that differs at
                    it (or a macro pin), and the trace is left in
                    ``divergence.vcd``.
``undecided``       bits are unproven and the search found no divergence,
                    or the run hit its time or memory limit, or gave no
                    verdict
==================  =========================================================

The run is set by the environment variables below.

===================  ======================================  ==============
variable             effect                                  default
===================  ======================================  ==============
``EQUIV_MODULES``    modules compared                        ``prd_ingress
                                                             prd_lane
                                                             prd_egress
                                                             prd_track
                                                             prd_rank
                                                             prd_dmrs_gen
                                                             prd_regs
                                                             prd_cdc prd``
``EQUIV_SECONDS``    time limit of one module                1,200
``EQUIV_MEMORY_GB``  address-space limit of one module       6
``EQUIV_STEPS``      depth of the search in solver steps     24
``EQUIV_COMMIT``     frozen commit                           ``b32d792``
===================  ======================================  ==============

The lane units (``prd_nco``, ``prd_derotate``, ``prd_accum``,
``prd_dmrs_corr``) gain an input in the change, so they are compared inside
``prd_lane``. The run has these limits:

* ``equiv_induct`` shows that the versions never part once their matched
  registers have agreed for two steps. It does not show a common start
  state. The lockstep bench starts both versions from random states and
  compares them after reset.
* A register that is renamed or retimed has no partner. The proof then
  rests on the registers around it, and it often ends undecided even when
  the ports agree.
* A root clock cycle takes at least two solver steps, so the search covers
  at most 12 cycles. A divergence that needs a longer sequence is reported
  as undecided.
* The search on the whole block (``prd``) exceeds 6 GB from its second
  step, so a fault at the top is at best undecided there. It is found in
  the module that contains it.

8.3 Lockstep bench
------------------

``tb/lockstep_tb.sv`` instantiates the bench ``prd_tb``, with its own
``prd``, and a ``frozen_prd`` on the bench's inputs. It compares all 13
output ports at every falling edge of ``core_clk`` and of ``apb_clk``,
because the bench changes inputs just after a rising edge. At the first
mismatch it prints the time, the clock and cycle, the case line and every
differing port with both values, prints ``LOCKSTEP FAIL`` and ends the run.

``scripts/lockstep.sh RTL_FOLDER`` builds both versions with Verilator and
the cell and SRAM models of ``tb/models`` and runs every bench run of
``design.json`` twice: from the all-zero state that the bench uses,
compared from time zero, and from a random state
(``+verilator+rand+reset+2`` seeded by the run's ``+seed``), in which each
port is compared once the first reset of its domain has acted. A run passes
with ``LOCKSTEP PASS`` and ``BENCH PASS``.

The bench sees only the ports. A lane that drives the ports is never
retired, and a retired lane is flushed at the next occasion start, so a
lane enable missing from a unit inside the lane does not reach the ports.
Only the equivalence run sees that fault.

8.4 Checks on faults
--------------------

Each fault below is a ``sed`` script in ``tests/checks`` that applies to the
frozen and to the changed form of ``rtl/prd_nco.sv`` or
``rtl/prd_lane.sv``. ``tests/checks/run.sh`` applies it to a copy of
``rtl/`` and runs the checks marked, each under two minutes.

========================  ====================================  ============================
fault                     change                                checks in ``run.sh``
========================  ====================================  ============================
``drop_step_enable.sed``  NCO step gate keeps only the lane     lockstep bench
                          enable (open, behind the lane gate)
``drop_lane_enable.sed``  NCO symbol registers lose the lane    equivalence run of
                          enable                                ``prd_lane``
========================  ====================================  ============================

The equivalence run on the step fault searches six steps deep and takes
over two minutes (section 8.5), so it is run by hand:

``EQUIV_MODULES=prd_lane bash scripts/equiv_frozen.sh FOLDER``

8.5 Results
-----------

The runs below used the scripts of commit 76faebc, whose checks are those
of b250ae8, with Yosys 0.69, ``read_slang`` and Verilator 5.046, one thread
for the equivalence run and two for the lockstep run. Times are wall
clock on the shared machine. Commit 24bfc03 moves every lane gate to the
root clock, and e9bd270 adds the shared arithmetic functions of
``prd_pkg``. Both were taken from git as committed.

Every module was proved on all three RTL versions. The table gives the
matched bits and the time of each module in seconds.

================  ============  ===============  =======  =======
module            matched bits  ``rtl/``         24bfc03  e9bd270
                                (b32d792)
================  ============  ===============  =======  =======
``prd_ingress``   788           3                3        11
``prd_lane``      2,012         8                8        23
``prd_egress``    591           2                2        10
``prd_track``     615           0                0        1
``prd_rank``      96            1                0        0
``prd_dmrs_gen``  242           1                2        1
``prd_regs``      431           0                0        0
``prd_cdc``       273           1                0        1
``prd``           12,764        65               74       187
================  ============  ===============  =======  =======

The lockstep bench passed 24 of 24 runs on each version. ``make
check-frozen``, which runs both scripts, took 120 s on ``rtl/``, 130 s on
24bfc03 and 276 s on e9bd270.

The faults of section 8.4 gave the results below. Each equivalence run
compared ``prd_lane``, and a step is a solver step of section 8.2.

====================  ==========  ====================================  ==================================
fault                 RTL         equivalence run                       lockstep bench
====================  ==========  ====================================  ==================================
``drop_step_enable``  ``rtl/``    not equivalent, ``nco.step`` at step  24 of 24 runs fail (``cells``
                                  6, 119 s                              from the zero state at cycle
                                                                        2,012, ``sym_i`` and ``sym_q``),
                                                                        27 s
``drop_step_enable``  e9bd270     not equivalent, ``nco.step`` at step  24 of 24 runs fail
                                  6, 155 s
``drop_lane_enable``  ``rtl/``    not equivalent, ``nco.lookup_cos``    24 of 24 runs pass
                                  at step 2, 25 s
``drop_lane_enable``  e9bd270     not equivalent, ``nco.cos_out`` at    24 of 24 runs pass
                                  step 2, 40 s
====================  ==========  ====================================  ==================================

The equivalence run of the whole block (``prd``) on e9bd270 with the lane
fault left 200 bits unproven, and its search stopped in its second step
(15.4 million clauses) at the 6 GB limit after 453 s, so it reported
undecided. The bench under sign-off, coverage and mutants were not run on
24bfc03 or e9bd270 as part of this comparison.

8.6 Reset handshakes
--------------------

Commit 82a01e3 changed the reset handshakes of ``prd_cdc`` (specification
5.1), which is a change of function, so ``make check-frozen`` no longer
passes and is not a check for it. Run on 82a01e3 with that commit's cases,
it reported ``prd_cdc`` not equivalent (``status_data`` differs at step 4
from a common zero state), ``prd`` undecided (the 6 GB limit after 979 s)
and the seven other modules proved. In lockstep 18 of 24 runs were equal,
and ``regs``, ``reset_apb`` and ``reset_core`` differed from both start
states: ``irq`` at cycle 5,201 of ``regs`` and a read at the first
difference of each reset run. The reset cases of section 3.1 judge the
changed handshakes instead. The script still serves a later change that
must leave the function unchanged, with ``EQUIV_COMMIT`` set to a commit
after 82a01e3.
