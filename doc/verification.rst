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
