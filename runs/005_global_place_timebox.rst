.. ===========================================================================
.. 005_global_place_timebox.rst: floorplan check and global placement
.. ===========================================================================

================================================
Run 005: global placement of the full netlist
================================================

The floorplan stages ran on the 158,014-cell netlist in 11 minutes and
``scripts/check_floorplan.tcl`` passed every item on ``2_floorplan.odb``.

.. code-block:: text

   PASS  utilization            53.04% against 53% +/- 1
   PASS  macro_orient           antenna 0 MY, antenna 1 R0
   PASS  channel_keepout        hard blockage in every channel
   PASS  pin_edges              every port on its edge
   PASS  supply_layers          M8 and M9: supply straps on M8 M9, signal nets 0
   PASS  scan_flops             12967 scan, 4 asynchronous (2 reset synchronizers), 6 synchronizer first stages, 0 other plain

Timing-driven global placement (four threads, density 0.62, reset input
delays added as in run 004) was stopped by hand after 25 minutes at
iteration 280, overflow 0.633. Each timing-driven round ran a virtual repair
over all 160,000 instances, and the rounds at overflow 0.79 and 0.63 each
took about 8 minutes.

.. code-block:: text

   [INFO GPL-0101]    Iter: 280, overflow: 0.633, keep resizer changes at: 1, HPWL: 851194049
   [INFO RSZ-0038] Inserted 1775 buffers in 244 nets.

No placement figure exists yet for this netlist. At this size the CI target
``ci-place`` (synthesis 9 minutes, floorplan 11, global placement over 25)
does not fit the 20 minutes that CI aims at. Two changes are open: fewer
timing-driven rounds (``-timing_driven_net_reweight_overflow``), and above
all a netlist near the planned 50,000 cells (runs 001 and 003).

==================  ===============  ==============
figure              floorplan        global place
==================  ===============  ==============
cells               158,014          not finished
core (um)           377.46 x 186.57
utilization         53.04%
check_floorplan     pass
==================  ===============  ==============
