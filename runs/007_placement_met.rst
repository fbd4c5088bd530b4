.. ===========================================================================
.. 007_placement_met.rst: placement after the lane pipelining
.. ===========================================================================

==============================================
Run 007: placement closes setup at SS
==============================================

1 Cause and fix
===============

Run 006 left 2,033 failing endpoints, all in the lanes, with the DMRS
correlator 617 ps short. The correlator and the derotator were pipelined
into the tracking loop's spare cycles: partial-product rows with the add in
the next cycle for the phase product and the derotation, one CORDIC
iteration a cycle, normalizers over two cycles, one adder per antenna for
the symbol sums. The lane's tracking register moved from cycle 15 to 19, so
steps and lane enables now load in cycle 24, the limit. The tracking unit
keeps local copies of its setup fields, whose long wire from the input
stage had cost 111 ps. The flow-only constraints no longer bound resets and
scan controls to outputs and bound the scan controls to 5 ns.

2 Run
=====

Commit ``33bd367`` with the SDC fixes ran ``make place`` on eight threads:
synthesis, floorplan, timing-driven global placement, repair at the 70 ps
placement margin and detailed placement.

.. code-block:: text

   global placement   worst slack max 87.3    tns max 0.0
   placement          worst slack max 65.8    tns max 0.0
                      worst slack min -5.7
   Design area 30896 um^2 55% utilization.

Timed again in a separate session (SS, estimated wires), ``core_clk`` setup
slack is +65.8 ps and ``apb_clk`` +464.5 ps. The worst ``core_clk`` path ends
in a lane's metric sum. Hold misses by up to 6 ps at SRAM address pins,
before any clock tree; the plan hangs the SRAM clocks ahead of the lane
registers to cover this.

The table compares the two runs.

==========================  ==============  ==============
figure                      run 006         run 007
==========================  ==============  ==============
cells after synthesis       121,411         116,158
cells per lane              20,498          19,386
die (um)                    342.9 x 171.5   341.8 x 170.9
starting utilization        52.92%          52.97%
setup WNS, SS (ps)          -617            +65.8
setup TNS, SS (ns)          -347.5          0
failing endpoints           2,033           0
utilization after place     55%             55%
==========================  ==============  ==============

3 Not checked
=============

No clock tree, routing or extraction yet, so the slack rests on estimated
wires and ideal clocks. Hold was not repaired. No congestion figure was
taken. Scan chains are not stitched; SI pins are tied to their own flops'
outputs. The SRAM has a typical view only, so paths through it are
estimates.
