.. ===========================================================================
.. 003_synth_cell_count.rst: synthesized cells of six lanes
.. ===========================================================================

=======================================
Run 003: synthesized size of six lanes
=======================================

Synthesis is hierarchical (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``) with the slang front end, no adder map,
``SYNTH_ARGS = -noabc`` and the Vt list LVT RVT SLVT at the slow corner. It
took 9 minutes on one core. Cells are counted by ``flow/cell_count.tcl``
without buffers and ties.

.. code-block:: text

   unit             instances     cells      each  macros
   prd_cdc                  1       557       557       0
   prd_egress               1      7299      7299       0
   prd_ingress              1      9418      9418       0
   prd_lane                 6    133431     22238      12
   prd_regs                 1      1282      1282       0
   prd_reset_sync           2        18         9       0
   prd_track                1      6009      6009       0
   total                         158014                12

The count is three times the planned 50,000 and above the specification's
ceiling of 100,000. Each lane maps to 22,238 cells against 7,500 planned, and
the lanes hold 84% of the block. ``LANES = 5`` would still give about 136,000,
so the lane datapath itself must shrink before ``LANES`` can be chosen. The
netlist has 228 ``ICGx1_ASAP7_75t_R``, all written in the RTL, and no inserted
clock gate.

The cell area is 20,500 um2 (16,854 um2 of SRAM on top), which sizes the core
to 377.46 by 186.57 um at 53.04% and leaves a logic band 98 um tall.

This size was not changed. The floorplan and placement runs below use it as
it stands.
