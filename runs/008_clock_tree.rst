.. ===========================================================================
.. 008_clock_tree.rst: scan chains and clock tree
.. ===========================================================================

==============================================
Run 008: clock tree with chains by clock leaf
==============================================

1 Cause and fix
===============

The first tree (008a) was built on chains stitched by location alone
(``flow/scan_chains.tcl``: seven ``core_clk`` stripes of 1,664 or 1,665
flops, one ``apb_clk`` chain of 386, each running up one half of its stripe
and down the other). Hold repair then inserted 18,991 buffers, most of them
on shift paths. Neighbours in a chain sat on different leaf nets, often
behind different clock gates, and with about 1.2 ns of insertion the 5%
early and late derates on the unshared part of two clock paths cost each
link some tens of ps. The SRAM clock pins, tapped straight onto a lane tree
net, saw 105 to 218 ps of slew against the SRAM's 60 ps, and led the lane
flops by only 8 to 49 ps.

For 008b the chains are reordered after the tree
(``flow/scan_reorder.tcl``). Every chain keeps its flops and its clock, but
takes them leaf net by leaf net, so that neighbours share their clock path
almost to the pin; a chain now crosses 156 to 201 leaf boundaries instead of
one at almost every link. Each SRAM clock pin gets its own BUFx6f, driven
from the lane tree net whose arrival is 85 ps ahead of the lane flops' median
(60 ps lead plus 25 ps for the buffer).

2 Run
=====

Both runs read ``4_1_scan.odb`` from run 007's placement and ran
``flow/cts.tcl`` (08a on eight threads, 008b on four): tree on
``core_clk`` and ``apb_clk`` with the project's buffer list and no dummy
loads, SRAM taps, SDC read again with ``::clock_tree_built``, setup repair at
the 40 ps stage margin, hold repair at 10 ps at both corners.

.. code-block:: text

   008b  chain 0: 1664 flops on 156 leaf nets
         chain 1: 1665 flops on 201 leaf nets
         chain 7: 386 flops on 46 leaf nets
         [INFO RSZ-0046] Found 2124 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 6201 hold buffers.
         worst slack max 7.3    tns max 0.0
         worst slack min 1.5
         Design area 32058 um^2 57% utilization.

The table compares the two trees (SS for setup and SRAM clock figures, FF
for hold).

================================  ==============  ==============
figure                            008a            008b
================================  ==============  ==============
hold endpoints before repair      5,901           2,124
hold buffers inserted             18,991          6,201
setup WNS (ps)                    -15.3           +7.3
hold WNS (ps)                     +1.5            +1.5
SRAM clock slew (ps)              105 to 218      44.2 to 44.6
SRAM lead over lane flops (ps)    7.7 to 48.5     47.8 to 87.8
utilization                       59%             57%
================================  ==============  ==============

3 Findings and not checked
==========================

The insertion delay is large: lane flops see their edge 1.2 to 1.3 ns after
the ``core_clk`` port. The tree builder balances the ungated registers
against the three levels of clock gating in the lanes with chains of 12 to
15 BUFx24 delay buffers, one chain for each branch, so two registers on
different branches share almost no clock path. The derates then make every
path between branches pay some tens of ps, which is most of the remaining
hold repair. Fewer levels of gating, or a balanced trunk shared by the
branches, would shorten it; neither is tried here.

The SRAM lead spreads from 48 to 88 ps, since a tap can only take the arrival
of an existing tree net. These figures rest on estimated wires; the routed
and extracted figures come from the sign-off run.
