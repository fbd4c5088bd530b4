.. ===========================================================================
.. 001_first_synthesis.rst: first full synthesis and the lane count
.. ===========================================================================

================================
Run 001: first full synthesis
================================

1 Purpose
=========

The first synthesis of the complete RTL counts the cells per unit and sets
``LANES``, which may be 5 to 7, to the value whose block count lies nearest
the planned 50,000 cells.

2 Runs
======

Run A synthesized the RTL of commit ``16e8368`` and run B that of
``7a1354c``, which differs only in the input stage's strip multiply. Both had six lanes and used
ORFS with the settings of ``flow/config.mk`` (hierarchical, slow corner,
``ASAP7_USE_VT`` LVT RVT SLVT). Run A is the flow's setting
(``SYNTH_ARGS = -noabc``, no adder map). Run B maps for area
(ABC with ``ABC_AREA = 1`` and the platform's adder map). The counts come
from ``flow/cell_count.tcl`` and the Yosys statistics, buffers included.

The table gives the cells per unit.

==========================  ===========  ===========
unit                        run A        run B
==========================  ===========  ===========
``prd_dmrs_corr`` (a lane)  14,174       12,132
``prd_derotate`` (a lane)   5,317        4,387
``prd_accum`` (a lane)      2,548        2,305
``prd_nco`` (a lane)        1,314        1,314
one lane                    22,174       19,491
``prd_ingress``             9,093        8,293
``prd_egress``              7,299        6,451
``prd_track``               5,927        6,432
``prd_regs``                1,282        1,382
``prd_cdc``                 557          561
block, six lanes            157,222      140,090
==========================  ===========  ===========

3 Lane count
============

From run A the block count is about 24,700 cells plus one lane count per
lane.

=======  ================
LANES    estimated cells
=======  ================
5        135,600
6        157,222 (run)
7        179,400
=======  ================

Five lanes lie nearest 50,000, so ``LANES`` is 5 and the block has ten
SRAMs. The count stays well above the plan: the lane alone is about three
times the 7,500 cells that the plan estimated, mostly in the DMRS correlator
(phase product, normalizers, CORDIC, squarer) and the derotator. The area
mapping of run B saved 11% and was not taken, because it maps for area at
the cost of delay, while the stages are already too long. The lane and the
output stage are being restructured for area and timing; the count is
recorded again after that.

4 Not checked
=============

Neither run was placed. The 5-lane count is derived, not synthesized.
