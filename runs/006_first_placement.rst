.. ===========================================================================
.. 006_first_placement.rst: first placement of the five-lane design
.. ===========================================================================

=========================================
Run 006: first placement with five lanes
=========================================

1 Run
=====

Commit ``ce432f4`` (five lanes, reworked output stage, input stage and lane
correlator) ran ``make place`` on seven threads: synthesis, floorplan,
timing-driven global placement, repair and detailed placement, 46 minutes
in all. Synthesis gave 121,411 cells (20,498 per lane), 15,903 um2 of cells
and 14,045 um2 of SRAM, and a 342.9 x 171.45 um die at 52.92% starting
utilization.

2 What the flow reported
========================

The stage's own report showed a worst slack of -1,384 ps and a TNS of
-975,519 ps:

.. code-block:: text

   setup
   worst slack max -1383.7
   tns max -975518.8
   hold
   worst slack min -5.2
   Design area 30953 um^2 55% utilization.

Those worst paths were not functional. The flow's reading of
``func.sdc`` bounded the free scan controls and the resets with
``set_max_delay 1000``, which stacked on the 2,000 ps APB output budget
(``apb_rst_n`` through the scan-mode reset bypass to ``apb_prdata``,
-1,282 ps in run 005's placement) and drove ``scan_en`` through a chain of
17 buffers to 13,000 SE pins (1,318 ps to the last pin).

3 Fix and analysis
==================

The flow-only constraints now exclude outputs from the reset and test
control bounds and bound the scan controls to 5 ns, since they change only
in scan shift at 100 MHz. The same placed database, timed again with the
corrected ``func.sdc`` (estimated wires, SS), shows the functional picture.

========================  ============  =================  ==========
group                     worst (ps)    failing endpoints  TNS (ns)
========================  ============  =================  ==========
all, flow's first SDC     -1,384        5,762              -975.5
all, corrected SDC        -617          2,033              -347.5
``prd_dmrs_corr`` (5)     -617          1,696              -336.1
``prd_derotate`` (5)      -114          50                 -2.0
``prd_accum`` (5)         -99           279                -9.0
``prd_track``             -111          8                  -0.5
input and output stages   met
========================  ============  =================  ==========

In ``prd_dmrs_corr`` the worst register groups are the phase product
(-617 ps), the two-iteration CORDIC stage (-537), the tracking register
(-461), the previous-sum and estimate normalizers (-388, -344), the squarer
(-348) and the phase sum (-327). Each holds about twice the logic that one
cycle allows. The lane correlator is being pipelined further, using the
tracking loop's spare cycles.

4 Placement
===========

The picture (``doc/images/prd_layout.png``) colours cells by unit. Each lane
lies roughly above its own slice, the input stage at the west end and the
output stage at the east end. The 46 um left at each end of the SRAM row
fill with lane 0 and lane 4 logic, and a white band of halo and blockage
lies above the row.

5 Not checked
=============

No congestion or overflow figure was taken. Hold (-5.2 ps) is before any
clock tree. The figures rest on the SRAM's single typical view and are
estimates where an SRAM path is involved.
