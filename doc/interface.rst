.. ===========================================================================
.. interface.rst: PRD ports, timing and registers
.. ===========================================================================

==============================
PRD interface specification
==============================

1 Conventions
=============

A port value is *presented in cycle n* when it is stable before the rising
``core_clk`` edge that ends cycle n. An output *appears in cycle n* when the
output register holds it during cycle n. Every output of the stream side is
registered, and every data output is zero while its valid is low. Numbers are
two's complement. Section numbers of the block specification are given as
"spec 2.3".

2 Ports
=======

The ports are grouped by interface and die edge. Every port of an interface
carries its prefix.

==================  ===  =====  ==================  ========================================
port                dir  width  clock               meaning
==================  ===  =====  ==================  ========================================
``core_clk``        in   1                          datapath clock, 1.0 GHz
``core_rst_n``      in   1      async assert        core reset, active low
``apb_clk``         in   1                          register clock, 200 MHz
``apb_rst_n``       in   1      async assert        APB reset, active low
``re_valid``        in   1      ``core_clk``        an antenna-RE is presented
``re_i``            in   12     ``core_clk``        in-phase sample
``re_q``            in   12     ``core_clk``        quadrature sample
``re_ant``          in   1      ``core_clk``        antenna of the RE
``re_dmrs``         in   1      ``core_clk``        RE of a DMRS symbol
``re_sym_end``      in   1      ``core_clk``        last RE of a symbol
``re_rep_end``      in   1      ``core_clk``        last RE of a repetition
``re_occ_start``    in   1      ``core_clk``        first RE of an occasion
``re_occ_end``      in   1      ``core_clk``        last RE of an occasion
``re_cell``         in   2      ``core_clk``        cell setup, read with ``re_occ_start``
``re_tag``          in   8      ``core_clk``        occasion tag, read with ``re_occ_start``
``re_slot``         in   5      ``core_clk``        starting slot, read with ``re_occ_start``
``term_valid``      out  1      ``core_clk``        drop the rest of an occasion
``term_tag``        out  8      ``core_clk``        tag of that occasion
``sym_valid``       out  1      ``core_clk``        a soft symbol is presented
``sym_i``           out  16     ``core_clk``        in-phase soft value
``sym_q``           out  16     ``core_clk``        quadrature soft value
``sym_index``       out  10     ``core_clk``        data RE index in the attempt, 0 to 863
``sym_tag``         out  8      ``core_clk``        occasion tag
``sym_last``        out  1      ``core_clk``        last soft symbol of the attempt
``crc_valid``       in   1      ``core_clk``        a decode result is presented
``crc_pass``        in   1      ``core_clk``        the CRC passed
``crc_tag``         in   8      ``core_clk``        tag of the decoded occasion
``apb_psel``        in   1      ``apb_clk``         APB select
``apb_penable``     in   1      ``apb_clk``         APB access phase
``apb_pwrite``      in   1      ``apb_clk``         APB write
``apb_paddr``       in   12     ``apb_clk``         byte address, bits 1:0 ignored
``apb_pwdata``      in   32     ``apb_clk``         write data
``apb_prdata``      out  32     ``apb_clk``         read data
``apb_pready``      out  1      ``apb_clk``         transfer complete
``apb_pslverr``     out  1      ``apb_clk``         unmapped address
``irq``             out  1      ``apb_clk``         interrupt, active high, level
``scan_en``         in   1      shift mode          scan shift enable
``scan_mode``       in   1      static              test mode, bypasses reset synchronizers
``scan_in``         in   8      shift mode          scan chain inputs
``scan_out``        out  8      shift mode          scan chain outputs, toggle in function
==================  ===  =====  ==================  ========================================

3 RE stream
===========

3.1 Normal operation
--------------------

The replay presents one antenna-RE per cycle with ``re_valid`` high, in the
order of spec 2.1. ``re_occ_start`` marks the first RE of an occasion and
``re_cell``, ``re_tag`` and ``re_slot`` are read with it. ``re_valid`` may
drop between subcarriers but never between the two antennas of one
subcarrier. There is no back-pressure.

While an occasion is open, the RE at grid position (symbol ``sym``,
subcarrier ``sc``, antenna ``ant``) must carry these markers.

================  ==========================================================
marker            required value
================  ==========================================================
``re_ant``        ``ant``
``re_dmrs``       1 exactly when ``sym mod 7 = 3``
``re_sym_end``    1 exactly when ``sc = NSC - 1`` and ``ant = 1``
``re_rep_end``    1 exactly when also ``sym = NSYM - 1``
``re_occ_end``    may be 1 only where ``re_rep_end`` is 1; the occasion then ends
``re_occ_start``  0
================  ==========================================================

The first RE of an occasion must carry the markers of position (0, 0, 0)
with ``re_occ_start`` high. RE presented while no occasion is open, and
without ``re_occ_start``, are ignored.

3.2 Latency
-----------

A data RE pair whose antenna 0 RE is presented in cycle n appears on ``sym_``
in cycle n + 16 when its repetition is a decode attempt. The latency is the
same for every RE and every configuration.

3.3 Occasion start
------------------

An RE presented in cycle n with ``re_occ_start`` high, while no occasion is
open, is handled in this order:

1. If an RE was accepted in cycle m and n - m < 33, the occasion is rejected
   as early (cause 3). At least 32 cycles must lie between the last accepted
   RE and the next start.
2. If the core holds no setup (section 6.3), or ``re_cell`` is 3, or
   ``re_slot`` is above 19, the occasion is rejected as unconfigured
   (cause 4).
3. If the RE does not carry the markers of position (0, 0, 0), the occasion
   is rejected as malformed (cause 2).
4. Otherwise the occasion opens, the RE is accepted and ``OCC_COUNT`` counts
   it.

A rejected occasion counts in ``END_COUNT`` and ``DROP_COUNT``, updates
``LAST`` with ``REPS`` 0, and its remaining RE are ignored. An RE with ``re_occ_start`` high inside an open
occasion ends that occasion as malformed and is itself ignored.

3.4 Faults inside an occasion
-----------------------------

An RE that breaks a marker rule, an antenna 1 RE that is missing in the cycle
after its antenna 0 RE, or an antenna 1 RE with no antenna 0 RE before it,
ends the occasion as malformed (cause 2) in the cycle in which it is
presented, and counts in ``END_COUNT`` and ``DROP_COUNT``. That RE and all
later RE of the occasion are not accepted. An
antenna 0 RE already accepted is not output. An attempt that was streaming
ends without ``sym_last``.

4 Decode results and terminate
==============================

A CRC result is presented on ``crc_valid``, ``crc_pass`` and ``crc_tag`` in
one cycle; results may follow in consecutive cycles. For a pass presented in
cycle n:

* ``term_valid`` appears in cycle n + 3 with ``term_tag`` equal to
  ``crc_tag``, for every pass, whatever its tag.
* The drop order is applied once, to the RE presented in cycle n + 3. If an
  occasion is open in that cycle, its tag equals ``crc_tag`` and the RE
  presented in that cycle does not carry ``re_occ_start``, the occasion ends as
  terminated (cause 1). From cycle n + 3 no new subcarrier of it is accepted;
  an antenna 1 RE whose antenna 0 RE was accepted in cycle n + 2 is still
  accepted, and its pair is output. If that RE ends a repetition, the
  repetition counts in ``REPS`` and its attempt ends with ``sym_last``; if
  it also carries ``re_occ_end``, the occasion ends complete (cause 0). An
  antenna 1 RE that breaks a marker rule in cycle n + 3 is not accepted, and
  its pair is not output. The order also ends the occasion when no RE is
  presented in cycle n + 3, and takes precedence over a grid fault of the RE
  in that cycle.
* If no occasion is open in cycle n + 3, or its tag differs, or a start is
  presented in that cycle, the order is discarded. The order is matched by
  tag alone, so the replay must not give an occasion a tag whose CRC result
  may still arrive for an earlier occasion.

A pass counts in ``PASS_COUNT`` and a fail in ``FAIL_COUNT``; a fail has no
other effect. A terminated occasion counts in ``END_COUNT`` but not in
``DROP_COUNT``. Results presented while the core is in reset are ignored.

The decoder must close an attempt on ``sym_last``. An attempt that ends by a
drop, a terminate or a fault has no ``sym_last``; the decoder must discard an
unfinished attempt when ``sym_valid`` arrives with another ``sym_tag`` or
with ``sym_index`` 0.

5 Output stream
===============

On each decode attempt (spec 2.6) the block presents the 864 data RE of the
repetition in grid order with ``sym_index`` 0 to 863, one every two cycles
while the input runs at full rate. ``sym_tag`` is the occasion's tag and
``sym_last`` marks index 863. Soft values scale with the received amplitude
and with the leader's normalized channel estimate; values before the
occasion's first DMRS symbol are zero.

6 Registers
===========

6.1 Bus
-------

The slave follows APB3 with 32-bit data. Every access completes with no wait
state, except a write of 1 to ``CTRL.COMMIT`` while a transfer is in flight,
which waits with ``apb_pready`` low until the transfer has finished. While
``apb_rst_n`` is asserted ``apb_pready`` is low and no access completes. An
access to an address that is not in the map completes with ``apb_pslverr``
high; a read returns 0 and a write changes nothing. Writes to read-only
registers are ignored without error. ``apb_prdata`` is zero outside the
access phase of a read.

6.2 Map
-------

Addresses are byte offsets. RW registers are staging registers: they take
effect in the core only through ``CTRL.COMMIT``.

=======  ==============  ======  ============  ===================================
offset   name            access  reset         fields
=======  ==============  ======  ============  ===================================
0x000    ``ID``          RO      0x504244nn    ``nn`` is ``LANES``
0x004    ``CTRL``        WO      0             [0] ``COMMIT``, reads as 0
0x008    ``STATE``       RO      see 6.3       [0] ``CORE_RESET``, [1] ``BUSY``,
                                               [2] ``COMMITTED``,
                                               [3] ``CORE_CONFIGURED``
0x010    ``CELL0``       RW      0             [8:0] ``N_ID``, [9] ``ALLOC``,
                                               [10] ``GRP_HOP``, [11] ``SEQ_HOP``,
                                               [12] ``CS_HOP``, [17:13] ``DELTA_SS``,
                                               [21:18] ``CS_BASE``
0x014    ``CELL1``       RW      0             as ``CELL0``
0x018    ``CELL2``       RW      0             as ``CELL0``
0x020    ``OFFSET``      RW      0             [15:0] ``HALF_SPACING``
0x024    ``LOOP``        RW      0x243         [3:0] ``LOOP_SHIFT``,
                                               [8:4] ``RETIRE_SHIFT``,
                                               [9] ``RETIRE_EN``
0x028    ``ATTEMPT``     RW      0x801         [10:0] ``FIRST``, [21:11] ``PERIOD``
0x040    ``COUNT0``      RO      0             [15:0] ``OCC_COUNT``,
                                               [31:16] ``END_COUNT``
0x044    ``COUNT1``      RO      0             [15:0] ``PASS_COUNT``,
                                               [31:16] ``FAIL_COUNT``
0x048    ``COUNT2``      RO      0             [15:0] ``DROP_COUNT``
0x04C    ``LAST``        RO      0             [7:0] ``TAG``, [9:8] ``CELL``,
                                               [21:10] ``REPS``, [24:22] ``CAUSE``
0x050    ``LANE``        RO      0             [2:0] ``LEADER``, [15:8] ``LANE_EN``
0x054    ``RANK``        RO      0             [23:0] lane numbers in rank order,
                                               3 bits each, first in [2:0]
0x060    ``IRQ_STATUS``  W1C     0             [0] ``END``, [1] ``PASS``, [2] ``DROP``
0x064    ``IRQ_ENABLE``  RW      0             as ``IRQ_STATUS``
=======  ==============  ======  ============  ===================================

``ALLOC`` is 0 for LTE-M with 6 PRB and 1 for NB-IoT with six 12-tone units.
Every field value is legal; the formulas of spec 2.2 hold for all of them.
Counters are 16 bits and wrap. ``REPS`` counts the repetitions whose last RE
was accepted and saturates at 4,095. ``LANE_EN`` and ``RANK`` hold the state after
the latest ranking or occasion start. An occasion start sets ``RANK`` to
the lanes in number order, lane 0 first (0x00FAC688). ``LEADER`` is the
lane that streams. It takes the ranking's first lane at the first RE of the
next repetition, and ``LANES / 2`` at an occasion start. Bits outside the
fields read as 0, and writes to them are ignored.

6.3 State and setup transfer
----------------------------

``STATE.CORE_RESET`` is the core reset, synchronized to ``apb_clk``.
``STATE.COMMITTED`` is set by the first commit after an APB reset.
``STATE.BUSY`` is high while a transfer is in flight or a resend is due.
``STATE.CORE_CONFIGURED`` is high when the core holds a setup, synchronized
to ``apb_clk``.

A commit copies every RW register except ``IRQ_ENABLE`` into the committed
set and sends it to the core. The core captures the set in one cycle into its
pending copy. An occasion that opens in a later cycle uses it; one that opens
earlier keeps the previous set. Software that needs a setup to apply to a
given occasion commits it at least 1 us before that occasion starts. After a
core reset the committed set is sent again without a new commit. A
transfer, a resend included, ends within 1 us of its commit or of the end of
the core reset that delays it, and ``STATE.BUSY`` is then low.

6.4 Status and interrupt
------------------------

The core sends a snapshot of ``COUNT0`` to ``RANK`` whenever the previous one
has been acknowledged, about every 30 ns. A read returns one snapshot's value
of that register; two reads can come from different snapshots. A read
returns the core's state of at most 100 ns earlier. While the core is in
reset and for 100 ns after, it may return the last snapshot copied before
that reset, and for 100 ns after an APB reset it may return 0.
``IRQ_STATUS.END``, ``PASS`` and ``DROP`` are set when a new snapshot's
``END_COUNT``, ``PASS_COUNT`` or ``DROP_COUNT`` differs from the previous
snapshot's; the first snapshot after an APB reset sets none. A bit set in
the same cycle as a write of 1 to clear it stays
set. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero, one
``apb_clk`` cycle after it becomes so.

7 Resets
========

The minimum assertion of each reset, and what a reset of one domain alone
does, are given in spec 5. From the third ``core_clk`` edge after
``core_rst_n`` is asserted until the fourth edge after its release, every
stream output is low, no RE and no CRC result is accepted, and an open
occasion is lost without status. The first RE after that may start an
occasion; it is rejected as unconfigured until ``STATE.CORE_CONFIGURED`` is
high again. Before the third edge of the assertion the stream outputs are
not defined.

From the third ``apb_clk`` edge after ``apb_rst_n`` is asserted until the
fourth edge after its release, ``apb_pready``, ``apb_pslverr``,
``apb_prdata`` and ``irq`` are low. An access may start in the first cycle
after that.

8 Concurrent requests
=====================

The table gives the outcome wherever requests can meet on one address or
resource.

=====================================  ======================================================
requests                               outcome
=====================================  ======================================================
CRC pass and occasion start            section 4: the start wins and the order is discarded
CRC pass and occasion end              a pass that comes after the occasion's last RE is
                                       discarded at the ingress; ``term_valid`` still pulses
terminate and the next occasion        the order is applied only to the occasion open in
                                       cycle n + 3, by tag
APB write and occasion start           staging writes never reach the core; a committed set
                                       applies from the first occasion that opens after its
                                       capture (section 6.3)
two commits                            the second waits with ``apb_pready`` low
status read and snapshot update        the read returns the old or the new snapshot's value
                                       of that register
``IRQ_STATUS`` clear and event         the event wins
core reset and setup transfer          the transfer completes or is repeated; the core ends
                                       with the committed set
APB reset and setup transfer           a captured set stays in the core; an uncaptured one
                                       is lost with the committed set
both resets and setup transfer         the core holds no setup until the next commit, and
                                       occasions are rejected as unconfigured (cause 4)
APB reset and status transfer          the snapshot is taken again after the reset
core reset and status transfer         the snapshot is taken again after the reset
=====================================  ======================================================
