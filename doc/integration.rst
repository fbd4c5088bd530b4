.. ===========================================================================
.. integration.rst: PRD integration notes for the SoC
.. ===========================================================================

=========================
PRD integration notes
=========================

1 Overview
==========

``prd`` is a flat hard block on ASAP7 that detects the repetitions of
grant-free NB-IoT and LTE-M PUSCH occasions at 1.0 GHz. It takes the RE
stream of the replay on its west edge, returns the leading hypothesis' soft
symbols to the decoder on its east edge, and is set up over APB on its north
edge. It holds five hypothesis lanes, each with two 256 x 128 SRAMs, and
124,929 placed standard cells after routing (run 021, sign-off
``placement``). The function is given in the block specification and the
ports and registers in the interface specification.

Measured figures are those of run 021, the layout of the mended reset
handshakes (section 11). The run is ``make signoff`` on a clean checkout
of commit ``82a01e3``, which was brought to ``4a90d86`` before its ECO
stage and to ``afcf7cb`` before sign-off. No stage input differs from
``afcf7cb``. Each table names the report or script of the run that gave
it.

Run 021's sign-off (``signoff run signoff/prd.toml --record``) ended with
SIGNOFF PASS, with 27 checks passed, and the same build with the release
bars, with the run's figures recorded, with SIGNOFF PASS and 28. The open
items are listed in section 11.

The figures read from the databases come from ``scripts/integration.tcl``,
run once for each database and corner (``slow`` or ``fast``), with
``INTEGRATION_SPEF`` left empty for placement parasitics. For run 021 it
ran as follows, with ``R`` the run's build folder and ``S`` the folder of
a sign-off run of that build (``FF.spef`` for the fast corner):

.. code-block:: text

   env BUILD_DIR=$R/prd TECH_DIR=$R/tech ORFS_VARS=$R/prd/objects/vars.tcl \
       SDC_FILE=constraints/func.sdc INTEGRATION_DATABASE=6_final.odb \
       INTEGRATION_CORNER=slow INTEGRATION_SPEF=$S/parasitics/SS.spef \
       openroad -exit -no_init -threads 2 scripts/integration.tcl

2 Pins
======

Every signal pin is one shape of 0.024 by 0.084 um on the die edge, with
its long side across the edge, on M4 on the west and east edges and on M5
on the north and south edges. Within a
group the pins lie at a pitch of 0.096 um. A position is the pin's centre,
measured along the edge from the die's lower-left corner (y on the west and
east edges, x on the north and south edges).

The following table lists the pin groups of run 021's final database, as
``scripts/integration.tcl`` reads them.

======  ================  ======  ======  ======  =========  =======
edge    port              width   dir     layer   from (um)  to (um)
======  ================  ======  ======  ======  =========  =======
west    ``re_ant``        1       in      M4      95.388     95.388
west    ``re_cell``       2       in      M4      95.484     95.580
west    ``re_dmrs``       1       in      M4      95.676     95.676
west    ``re_i``          12      in      M4      95.772     96.828
west    ``re_occ_end``    1       in      M4      96.924     96.924
west    ``re_occ_start``  1       in      M4      97.020     97.020
west    ``re_q``          12      in      M4      97.116     98.172
west    ``re_rep_end``    1       in      M4      98.268     98.268
west    ``re_slot``       5       in      M4      98.364     98.748
west    ``re_sym_end``    1       in      M4      98.844     98.844
west    ``re_tag``        8       in      M4      98.940     99.612
west    ``re_valid``      1       in      M4      99.708     99.708
west    ``term_tag``      8       out     M4      99.804     100.476
west    ``term_valid``    1       out     M4      100.572    100.572
east    ``crc_pass``      1       in      M4      88.380     88.380
east    ``crc_tag``       8       in      M4      88.476     89.148
east    ``crc_valid``     1       in      M4      89.244     89.244
east    ``sym_i``         16      out     M4      89.340     90.780
east    ``sym_index``     10      out     M4      90.876     91.740
east    ``sym_last``      1       out     M4      91.836     91.836
east    ``sym_q``         16      out     M4      91.932     93.372
east    ``sym_tag``       8       out     M4      93.468     94.140
east    ``sym_valid``     1       out     M4      94.236     94.236
north   ``apb_clk``       1       in      M5      163.260    163.260
north   ``apb_paddr``     12      in      M5      163.356    164.412
north   ``apb_penable``   1       in      M5      164.508    164.508
north   ``apb_prdata``    32      out     M5      164.604    167.580
north   ``apb_pready``    1       out     M5      167.676    167.676
north   ``apb_psel``      1       in      M5      167.772    167.772
north   ``apb_pslverr``   1       out     M5      167.868    167.868
north   ``apb_pwdata``    32      in      M5      167.964    170.940
north   ``apb_pwrite``    1       in      M5      171.036    171.036
north   ``apb_rst_n``     1       in      M5      171.132    171.132
north   ``core_clk``      1       in      M5      171.228    171.228
north   ``irq``           1       out     M5      171.324    171.324
south   ``core_rst_n``    1       in      M5      171.132    171.132
south   ``scan_en``       1       in      M5      171.228    171.228
south   ``scan_in``       8       in      M5      171.324    171.996
south   ``scan_mode``     1       in      M5      172.092    172.092
south   ``scan_out``      8       out     M5      172.188    172.860
======  ================  ======  ======  ======  =========  =======

Bits of a bus are in index order from its lowest to its highest position.

``core_clk`` lies on the north edge between ``apb_rst_n`` and ``irq``, from
commit ``e00cd1d``; the port's driver then reaches the tree's root over a
short wire instead of 85 um over the SRAM row.
The supply pins are described in section 7.

3 Port timing
=============

3.1 Budgets
-----------

The constraints give every port an external delay, counted from the mean
clock arrival at the block's own port registers, and time every input
against a ``BUFx2_ASAP7_75t_R`` driver and every output against a 4 fF load.
The minimum external delay is 0 for every port.

The following table gives the maximum external delays of the functional
and scan shift constraints.

====================  ===================================  ========  ========  ========
interface             ports                                clock     input     output
====================  ===================================  ========  ========  ========
RE stream             ``re_*``                             core_clk  400 ps
terminate             ``term_*``                           core_clk            400 ps
soft symbols          ``sym_*``                            core_clk            450 ps
CRC return            ``crc_*``                            core_clk  450 ps
APB                   ``apb_p*``                           apb_clk   2.0 ns    2.0 ns
interrupt             ``irq``                              apb_clk             2.0 ns
scan, function mode   ``scan_in[6:0]``, ``scan_out[6:0]``  core_clk  400 ps    400 ps
scan, function mode   ``scan_in[7]``, ``scan_out[7]``      apb_clk   400 ps    400 ps
scan shift            every port                           both      4.0 ns    4.0 ns
====================  ===================================  ========  ========  ========

In run 021's sign-off every port path meets its budget at SS, TT and FF in
both modes. Every output of the stream side comes from a register.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` do not. They depend on
``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_paddr`` in the same
cycle (``apb_pready`` also on ``apb_pwdata[0]``, for the wait on a commit),
so the SoC's APB fabric and the block share the 5.0 ns period along that
path. Run 021's sign-off gives it +409.8 ps of setup slack at SS in function
mode, from ``apb_paddr[2]`` to ``apb_prdata[16]``.

3.2 Clock at the port registers
-------------------------------

Because the budgets count from the port registers' clock, the SoC must
balance its interface registers against the block's port registers, not
against the clock pin. The following table gives the rising-edge clock
arrival at the port registers of run 021, from the clock pin. The first two
columns come from ``scripts/targets.py`` (117 ``core_clk`` and 268
``apb_clk`` port registers), after the tree on placement parasitics and on
the routed database with sign-off's extraction. The last two come from
sign-off's ``clocks`` check in function mode, whose port registers also
include the ends of the ``core_clk`` scan chains (124 and 269).

========  ======  ================  ================  ============  ==================
clock     corner  after the tree    routed            sign-off      sign-off, furthest
                  (ps)              (ps)              mean (ps)     from the mean (ps)
========  ======  ================  ================  ============  ==================
core_clk  SS      395.4 to 425.2    377.8 to 404.7    362.5         24.9 (limit 50)
core_clk  TT      not measured      not measured      274.7         20.3 (limit 50)
core_clk  FF      249.7 to 268.0    237.4 to 259.0    225.4         19.8 (limit 50)
apb_clk   SS      210.1 to 225.2    202.0 to 224.0    198.1         9.6 (limit 250)
apb_clk   FF      119.5 to 129.0    117.0 to 136.0    116.2         8.7 (limit 250)
========  ======  ================  ================  ============  ==================

At SS the furthest ``core_clk`` port register is
``g_lane[0].lane/accum/antenna[1].write_word[6]``, at 337.6 ps against the
mean of 362.5 ps. Every port register lies within the limit.

The next table gives the rising-edge arrival at every clocked cell of run
021, from ``scripts/integration.tcl``, after the tree (``4_cts.odb``,
placement parasitics) and on the routed database (``6_final.odb`` with
sign-off's extraction).

========  ==================  ======  ===========================  ===========================
clock     sinks               corner  after the tree (ps)          routed (ps)
========  ==================  ======  ===========================  ===========================
core_clk  11,662 registers    SS      329.1 to 469.5, mean 409.5   312.9 to 443.4, mean 390.0
core_clk  10 SRAMs            SS      307.9 to 352.9, mean 335.8   294.6 to 335.6, mean 321.1
core_clk  11,662 registers    FF      205.0 to 291.7, mean 251.2   196.2 to 277.8, mean 241.8
core_clk  10 SRAMs            FF      185.0 to 214.3, mean 201.8   178.7 to 206.8, mean 194.7
apb_clk   393 registers       SS      210.1 to 227.1, mean 222.4   202.0 to 224.0, mean 215.5
apb_clk   393 registers       FF      119.5 to 131.8, mean 126.4   117.0 to 136.0, mean 125.8
========  ==================  ======  ===========================  ===========================

Every clock gate takes the root clock of its own domain, so a register is
never more than one gate from the clock pin. The clock tree stage's own
report quotes falling-edge arrivals, which include the 500 ps half period
of ``core_clk`` (913.7 to 962.5 ps for the stage's 131 port registers in
run 021). Every figure in this section is a rising-edge arrival.

3.3 Latency
-----------

The latencies seen at the ports are fixed. The following table gives them
with their references.

=======================================================  ======  =====================================
path                                                     cycles  reference
=======================================================  ======  =====================================
antenna 0 RE at the west port to its soft symbol         16      interface specification, section 3.2
antenna 1 RE at the west port to its soft symbol         15      block specification, section 3
CRC pass at ``crc_*`` to ``term_valid``                  3       interface specification, section 4
=======================================================  ======  =====================================

In run 021's sign-off the testbench measured 16 cycles for every soft
symbol of its workload.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clock inputs, which are asynchronous to each other. The
following table gives their constraints.

============  ===========  ==========  =====================  =================================
clock         function     scan shift  uncertainty, setup     clocks
                                       and hold
============  ===========  ==========  =====================  =================================
``core_clk``  1.0 GHz      100 MHz     30 ps, 8 ps            datapath and SRAMs
``apb_clk``   200 MHz      100 MHz     30 ps, 8 ps            APB slave and its register copies
============  ===========  ==========  =====================  =================================

Both are timed with 5% early and late derates on cells and nets. Clock-pin
slew at TT is at most 52.8 ps against a limit of 60 ps (run 021, sign-off
``clocks``). Run 021's final netlist holds 233 integrated clock gates, each
with its test enable on ``scan_en``. They are the 223 gates of the RTL and
the ten copies that the clock tree stage adds to drive the SRAM clocks.

4.2 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer
in its own domain, so the SoC need not time the release. The constraints
bound the assertion path inside the block to 1.0 ns. The following table
gives the minimum assertion and the delay of the internal reset, from the
block specification, section 5.

==============  ==========  ====================================  ====================================
reset           clock       minimum assertion                     internal reset
==============  ==========  ====================================  ====================================
``core_rst_n``  core_clk    8 rising edges, with the clock        2 edges after assertion, 4 edges
                            running                               after release
``apb_rst_n``   apb_clk     8 rising edges, with the clock        2 edges after assertion, 4 edges
                            running                               after release
==============  ==========  ====================================  ====================================

Either reset may be applied alone. A core reset
alone keeps the APB registers, and the APB side sends the committed setup
again after it. Until that setup arrives, occasions are rejected as
unconfigured. An APB reset alone leaves the core running on its own copy of
the setup. After both resets together the core holds no setup until the
next commit. The block specification, section 5.2, gives the full behaviour
and the interface specification, section 7, the windows in which the ports
are held. Where a reset meets a setup or status transfer, the interface
specification, section 8, gives the outcome. After a reset of either domain
the status snapshot is taken again. With ``scan_mode`` high the reset ports
reach the registers directly, bypassing the synchronizers.

5 Clock-domain crossings
========================

Every path between ``core_clk`` and ``apb_clk`` passes through one of the
schemes below, and the constraints bound each direction to 1.0 ns (one
``core_clk`` period, clock latency ignored) with hold cut. Data words are
held stable from request to acknowledge (block specification, sections 5.1
and 8.5).

The following table lists the crossings that sign-off's ``crossings`` check
found in run 021's final netlist, 313 in all, each with its scheme. The
one crossing more than in release 1.0 (312) is the two-flop synchronizer
``core_reset_back_sync`` of commit ``82a01e3``, which brings the core
reset level seen on ``apb_clk`` back to ``core_clk`` (block specification,
section 5.1).

======================  ==========================================  ====================================  =========
scheme                  from                                        to                                    crossings
======================  ==========================================  ====================================  =========
reset synchronizer      ``core_rst_n``, ``apb_rst_n``               ``prd_reset_sync`` of each domain     4
reset level             core reset (``core_clk``)                   ``STATE.CORE_RESET`` (``apb_clk``)    1
two-flop synchronizer   setup and status request and acknowledge,   the other domain                      6
                        core configured level, core reset level
                        seen on ``apb_clk``
held data               committed setup (``apb_clk``)               core pending copy (``core_clk``)      114
held data               status snapshot (``core_clk``)              status copy and ``IRQ_STATUS``        188
                                                                    (``apb_clk``)
======================  ==========================================  ====================================  =========

6 Scan
======

Full scan covers every register except the two asynchronously cleared
stages of each reset synchronizer and the first stage of each data
synchronizer. The tester shifts at 100 MHz on both clock ports with both
resets released. The following table gives the test ports.

===================  ===  ==============================================================
port                 dir  function
===================  ===  ==============================================================
``scan_en``          in   shift enable, selects SI on every scan flop and holds every
                          clock gate open
``scan_mode``        in   static test mode, selects the reset ports in place of the
                          reset synchronizer outputs
``scan_in[7:0]``     in   chain inputs, chain k starts at ``scan_in[k]``
``scan_out[7:0]``    out  chain outputs, driven by a buffer from the last flop of each
                          chain in every mode, so they toggle in function mode
===================  ===  ==============================================================

In function mode ``scan_en`` and ``scan_mode`` must be held low. The
following table gives the chains that ``scripts/scan_shift.sh``, the scan
part of ``tests/checks/run_gate.sh``, traced in run 021's final netlist,
where 12,044 of the 12,055 flops lie on a chain. The stitching stage's
report of the run gives the same lengths.
An inverted chain delivers the complement of the shifted data at its
``scan_out``.

=====  ============  ======  ========
chain  clock         flops   inverted
=====  ============  ======  ========
0      ``core_clk``  1,665   yes
1      ``core_clk``  1,665   yes
2      ``core_clk``  1,665   yes
3      ``core_clk``  1,666   no
4      ``core_clk``  1,665   yes
5      ``core_clk``  1,665   yes
6      ``core_clk``  1,666   no
7      ``apb_clk``   387     yes
=====  ============  ======  ========

The tester drives and strobes the ports within 4.0 ns of the 10 ns shift
cycle. In run 021 the shift mode has +679.3 ps of setup slack at SS, and
its hold is met at every corner, at +8.1 ps at FF as in function mode.
The shift simulation through every chain passed on the final netlist.

7 Power
=======

7.1 Supply pins and grid
------------------------

The block has one supply pair, ``VDD`` and ``VSS``. Each net's pin is the
set of its M9 straps, which run north to south over the core height, and
the SoC grid may connect to them anywhere along their length. M8 straps
run east to west below them. Lower levels are M7 straps (0.544 um at a
pitch of 10.8 um), M5 and M6 straps at 5.4 um, and the M1 and M2 rails.

The following table gives the upper grid of run 021's final database, from
``scripts/integration.tcl``. Centres are across the strap direction and the
span along it.

=======  =====  =====  ======  ===========  ===========  ===================  ===================
net      layer  pin    straps  width (um)   pitch (um)   centres (um)         span (um)
=======  =====  =====  ======  ===========  ===========  ===================  ===================
``VDD``  M9     yes    42      1.600        8.000        x 8.160 to 336.160   y 2.151 to 168.960
``VSS``  M9     yes    42      1.600        8.000        x 4.160 to 332.160   y 2.151 to 168.759
``VDD``  M8     no     21      1.600        8.000        y 8.160 to 168.160   x 4.232 to 339.576
``VSS``  M8     no     21      1.600        8.000        y 4.160 to 164.160   x 2.888 to 338.232
=======  =====  =====  ======  ===========  ===========  ===================  ===================

7.2 Static IR drop
------------------

Sign-off's ``ir`` check computes the static drop at the workload's power
(section 7.3) at TT, 0.70 V, with every M9 strap of a net held at the ideal
supply. The following table gives its figures for run 021 against the
specification's limit of 3% per rail.

=======  =========  =============  =====  ==========================================
rail     drop (mV)  drop (%)       limit  worst point (um)
=======  =========  =============  =====  ==========================================
``VDD``  5.06       0.72           3%     (49.41, 70.47), a clock delay buffer
``VSS``  5.20       0.74           3%     (49.41, 70.20), the same buffer
=======  =========  =============  =====  ==========================================

In the SoC the drop of the grid levels above the block's M9 straps adds to
these figures, so the SoC's budget for each rail must hold both. The SRAM
power in these figures is an estimate (section 9).

7.3 Power
---------

Sign-off's ``power`` check ran the final netlist with extracted parasitics
at TT, with the activity of the testbench's sustained workload (case
``workload``, seed 8, 17,251.7 ns, ``core_clk`` at 1.0 GHz and ``apb_clk``
at 200 MHz). Glitches are not counted. The following table gives run 021's
figures by group.

=============  ==========  ==========================================================
group          power (mW)  note
=============  ==========  ==========================================================
clock          8.1         clock network
sequential     8.1
combinational  28.2
macro          45.3        25.3 from the SRAM Liberty, and 20.0 added as the
                           specification's 2 mW for each of the ten SRAMs
total          89.7
=============  ==========  ==========================================================

The 69.7 mW that the Liberty views give split into 49.5 mW internal, 18.4 mW
switching and 1.8 mW leakage power.

8 Outline and keep-outs
=======================

The outline is a rectangle of 341.820 by 170.910 um (58,420 um2) with its
origin at the lower-left corner. The core is inset by 2.160 um on every
side (337.500 by 166.590 um). Signals use M2 to M7 and the supply grid uses
M8 and M9 over the whole core, so the SoC routes no wire over the block.

Inside the outline the SRAMs stand in one row along the south edge, from
x = 52.488 um to 289.258 um and from y = 2.160 um to 86.160 um, one slice per
lane from lane 0 in the west. The standard cells fill the rows beside that
row and the logic band above it, from y = 88.320 um to the core's top edge.
The following table lists the keep-outs of run 021's final database, from
``scripts/integration.tcl``.

=====================  ======  ==============================================================
keep-out               count   extent
=====================  ======  ==============================================================
SRAM halo              10      2.160 um around each SRAM, no cells
SRAM channel           5       13.898 um wide between the two SRAMs of each slice, from
                               y = 2.160 um to 88.320 um, hard placement blockage,
                               routing only
=====================  ======  ==============================================================

9 SRAM timing view
==================

The kit's ``fakeram_256x128`` (16.72 by 84.00 um) has a single Liberty
view, typical at 0.70 V and 25 C. The flow and sign-off use it unchanged at
SS and FF, with the SRAM's own delays derated by 10% early and late. Every
figure that rests on that view is an estimate:

* timing of paths to and from the SRAMs, such as run 021's worst setup at an
  SRAM input (+239.8 ps at SS, ``ce_in`` of lane 1, antenna 0) and its worst
  hold (+9.7 ps at FF, ``wd_in[16]`` of lane 0, antenna 0),
* the SRAM clock arrivals of section 3.2,
* the SRAM power of section 7.3, and with it the total power and the IR
  drop of section 7.2.

10 Hand-off views
=================

``make views`` writes the hand-off views from the final database into
``build/prd/views``, and ``make signoff`` writes them before the sign-off
command runs. Each view is read back by the tool that uses it, and the
target fails on any error or warning of that read. The figures of this
section are those of run 021, whose views ``make views`` wrote from its
final database.

The following table lists the views and the read that checks each one.

=============================  ==============================================  ===============================================
file                           content                                         read back
=============================  ==============================================  ===============================================
``prd.gds``                    final layout, without metal fill (10.1)         by ``flow/gds.py`` when the GDS is written
``prd.lef``                    abstract (10.2)                                 OpenROAD, with the kit's LEFs
``prd.v``                      netlist without physical-only cells and         OpenSTA, linked with the kit's SS Liberty
                               supply pins
``prd_pg.v``                   netlist with physical-only cells and supply     OpenROAD, linked against the kit's LEFs and
                               pins                                            compared with the abstract's pins
``prd.spef``                   parasitics of the kit's one extraction          OpenSTA, against ``prd.v``
                               corner (10.3)
``prd_func.sdc``               functional constraints (10.4)                   OpenSTA, against ``prd.v``
``prd_shift.sdc``              scan shift constraints (10.4)                   OpenSTA, against ``prd.v``
``prd_func_ss.lib``,           timing models of the functional mode at SS,     OpenSTA, ports compared with ``prd.v``
``prd_func_tt.lib``,           TT and FF (10.5)
``prd_func_ff.lib``
=============================  ==============================================  ===============================================

The reads are ``flow/views_check_lef.tcl`` (OpenROAD) and
``flow/views_check.tcl`` (OpenSTA), both run by ``make views-check``, which
takes another folder as ``VIEWS=``. On run 021 every read passed. With one
pin (``re_valid``) removed from a copy of the abstract, the check failed as
follows, and it also failed on an SDC that sources a file and names a
missing port, and on a model with a renamed pin.

.. code-block:: text

   FAIL  pin count                222 pins in the abstract, 223 ports in the netlist
   FAIL  ports with a pin         no pin for 1: re_valid

10.1 Metal fill
---------------

The GDS is delivered without metal fill. The kit's set-up has no fill
rules: the ASAP7 platform of the flow gives no ``FILL_CONFIG`` and sets
``USE_FILL`` to 0, and OpenROAD's ``density_fill`` stops without one.

.. code-block:: text

   [ERROR FIN-0007] The -rules argument must be specified.

Sign-off's DRC on ASAP7 runs the flow's KLayout deck, which holds no
density rule. No filled GDS was made, so none was checked by sign-off's
DRC.

10.2 Abstract
-------------

The abstract is written by OpenROAD's ``write_abstract_lef`` with
``-bloat_occupied_layers``. It is a ``BLOCK`` of 341.820 by 170.910 um
whose every occupied layer (M1 to M9 and the threshold-voltage implants) is
one obstruction over the whole outline, so the SoC routes no wire over the
block and reaches each pin from outside. It holds 223 pins, every port of
``prd_pg.v``. The following table gives the signal pins as the check of run
021 read them from the abstract. Section 2 gives their positions.

======  =====  =====  ====================================================
edge    layer  pins   ports
======  =====  =====  ====================================================
west    M4     55     ``re_*``, ``term_*``
east    M4     62     ``crc_*``, ``sym_*``
north   M5     85     ``apb_*``, ``core_clk``, ``irq``
south   M5     19     ``core_rst_n``, ``scan_*``
======  =====  =====  ====================================================

``VDD`` and ``VSS`` are pins on their M9 straps (section 7.1), which lie
inside the M9 obstruction.

10.3 Parasitics
---------------

The extraction rules of the kit hold one corner, so one SPEF serves SS, TT
and FF, and ``flow/views.tcl`` stops if the rules ever hold more. The via
resistances come from the technology set-up, which stores them in the
database, since the kit's LEF gives none. Run 021's SPEF holds 126,314
nets. Read against ``prd.v`` it annotates every driver except the 12 input
ports, which the block does not read (``apb_paddr[1:0]``,
``apb_pwdata[31:22]``).

10.4 Constraints
----------------

Each mode's SDC is read as sign-off reads it, after the tree and with the
scan controls held by case analysis, and written back by the timer as plain
SDC, which sources no file and calls no procedure. Each port budget then
counts from a named register clock pin (``-reference_pin``), the register
nearest the mean clock arrival at SS, TT and FF on the routed parasitics.
The written SDC keeps the driving cells, loads, derates and uncertainty of
the mode.

10.5 Timing models
------------------

Each model is written by OpenSTA's ``write_timing_model`` in a session of
its own with one corner loaded, the SPEF of 10.3, and the functional SDC of
10.4 without its driving cells, because the writer would add a driver's
delay to every arc of its port. The timer sets port delays, loads and
derates aside while it builds the model, and the clock uncertainty does not
enter it. ``VDD`` and ``VSS`` are written as ``pg_pin`` groups and the cell
area as the outline (58,420 um2).

The following table gives what each model holds, from the check of run
021, the same at every corner.

===================================  ======================================================
item                                 content
===================================  ======================================================
pins                                 117 inputs, 104 outputs, 2 supply pins
setup and hold arcs                  93 and 91, one scalar value for each edge of the data
clock-to-output arcs                 104, one table over the output load for each edge
input-to-output arcs                 442, from ``apb_psel``, ``apb_penable``,
                                     ``apb_pwrite`` and ``apb_paddr`` to the APB outputs
clock pins                           insertion delay as minimum and maximum clock tree path
===================================  ======================================================

The models cover the functional mode only, and they rest on the SRAM's
typical view, so they are estimates (section 9). Each clock-to-output arc
is the latest path to its output. The earliest, which hold at the SoC
needs, is not in the model (10.6).

10.6 Port timing of the models
------------------------------

``flow/views_ports.tcl`` times the routed block at each corner with the
SPEF of 10.3 and compares it with the model. Every figure counts from the
clock edge at the block's own clock pin. For an input, setup is how long
before the capturing edge the port must be stable and hold how long after
it the port must stay, and for an output the arrival after the launching
edge. Each figure is the worst of its group. The block is timed three
times. Under the model's own conditions (no derate, no uncertainty, no
driving cell) it gave the models' setup and hold exactly, and every latest
clock-to-output and input-to-output within 3.8 ps (the script fails beyond
5 ps). With the SDC's derates and uncertainty applied again, and then its
driving cells, it is timed as sign-off times it.

The following table compares the models with the routed block under
sign-off's conditions, in ps, from ``build/prd/reports/views_ports_*.txt``
of run 021.

========  =========================  =======  ========  =======  ========  =======  ========
group     figure                     SS       SS        TT       TT        FF       FF
                                     model    sign-off  model    sign-off  model    sign-off
========  =========================  =======  ========  =======  ========  =======  ========
``re``    setup before the edge      -139.3   -82.2     -134.4   -83.4     -119.2   -75.6
``re``    hold after the edge        251.3    291.3     194.1    225.4     168.6    193.2
``crc``   setup before the edge      -134.8   -83.7     -112.1   -65.7     -99.5    -55.7
``crc``   hold after the edge        232.8    269.7     193.3    223.5     171.4    196.5
``apb``   setup before the edge      379.5    404.4     268.8    297.9     204.5    236.2
``apb``   hold after the edge        82.1     142.1     65.9     107.2     59.7     90.8
``apb``   clock to output, latest    580.7    658.0     413.9    464.8     324.3    360.7
``apb``   clock to output, earliest  421.0    309.7     307.5    228.3     240.7    181.3
``apb``   input to output            525.0    560.2     376.9    401.3     292.2    310.8
``term``  clock to output, latest    614.6    663.9     456.1    491.0     372.2    399.5
``term``  clock to output, earliest  571.1    534.9     428.3    400.4     346.7    324.2
``sym``   clock to output, latest    476.5    517.4     355.2    384.3     287.3    309.6
``sym``   clock to output, earliest  457.3    433.0     343.9    324.6     278.4    262.6
``irq``   clock to output, latest    281.4    343.2     202.6    242.7     159.3    187.2
``irq``   clock to output, earliest  277.2    294.4     202.0    211.3     158.6    163.2
========  =========================  =======  ========  =======  ========  =======  ========

A negative setup means that the port may change after the clock edge at
the block's pin, because the port registers are clocked about 380 ps (SS)
after it. The difference between the two columns has two parts, which the
script's report gives separately. The derates and the uncertainty add, at
SS for example, 31 ps to the hold of ``re_*`` and 56 ps to its setup. The
``BUFx2_ASAP7_75t_R`` that the SDC places on every input, the clock pins
included, adds another 9.0 ps to that hold and 1.2 ps to that setup; with
``core_clk`` on the north edge its wire to the tree's root is short (in
run 014, with the port on the south edge, it added 83 ps to the hold and
took 67 ps off the setup). In the SoC its own
clock network drives the clock pins, so that part comes from the SoC's
timing. The derate of the block's own paths does not. The model holds
none, so the SoC must keep that margin at the block's ports. A derate set
on the model's cell in the SoC's timing was not tried.

The model's earliest clock-to-output lies later than the routed block's
earliest path under sign-off's conditions: for the APB outputs by 111.3
ps at SS and 59.4 ps at FF, for ``term_*`` and ``sym_*`` by up to 36.2 ps
at SS and 22.5 ps at FF. Hold at the SoC on these outputs must be checked
with the sign-off figures above, or flat with ``prd.v`` and ``prd.spef``.

10.7 Run time
-------------

The following table gives the run time of each step of ``make views`` on
run 021's final database, on 2 threads (``CORES_views``), with the steps run
one at a time. From the TT model on, a sign-off run with the release bars
ran beside them on 6 jobs. Each time runs from the creation of the step's
log to that of the next (for the last step, to that of the sign-off log).
The steps took 1,208 s together. Peak memory was not recorded.

===============================  ===================================  ==========
step                             writes                               time (s)
===============================  ===================================  ==========
copy of the GDS, ``views.tcl``   GDS, abstract, both netlists, SPEF   82
``flow/views_sdc.tcl``, func     ``prd_func.sdc``                     127
``flow/views_sdc.tcl``, shift    ``prd_shift.sdc``                    111
``flow/views_timing.tcl``        one model, each of SS, TT and FF     70 to 81
``views-check``                  both read-back checks                69
``flow/views_ports.tcl``         one comparison, each corner          192 to 200
===============================  ===================================  ==========

The steps of different modes or corners are independent once the SPEF and
the functional SDC are written, and can run in parallel under ``make -j``.

11 Open items
=============

Release 1.0 (run 017) carries two faults of the reset handshakes. With
both resets at their minimum length the core could capture a setup that the
APB reset had withdrawn, and an APB reset left the core's status request
standing, so that the first status copy after it held a snapshot taken
before the reset. Commit ``82a01e3`` mends both (block specification,
section 5.1), and run 021 is the layout of the mend.

Run 021's sign-off ended with SIGNOFF PASS, and no row of
``signoff/pending`` covers a sign-off check. Every port path meets its
budget. The following table gives what stays open with run 021: the flow
figure that ``scripts/targets.py`` missed (the row ``targets`` of ``signoff/pending``),
the mutant that sign-off's bench leaves alive and the thinnest margin at
sign-off. The endpoint correlation of run 021 is 0.0% at placement and at
global route, within its limit. The tree's 33 delay buffers, at most three
in series, meet the specification's tree targets (section 7.1).

==============================  =============================  ===================================================
item                            figure                         cause and state
==============================  =============================  ===================================================
endpoint correlation after      9.6% (limit 5%)                all 96 are registers of lane 1's accumulator,
the tree                                                       reached from one register of its derotator over
                                                               a net of 30 sinks. Their data paths are 49.6 ps
                                                               longer at sign-off (median), with 11.4 ps less
                                                               skew there (``scripts/endpoint_delta.py``).
                                                               Flow figure.
mutant 12                       29 of 30 mutants caught        the ``~core_reset_apb`` term of ``status_strobe``
                                (bar 85%)                      in ``rtl/prd_cdc.sv``. No port shows it, and the
                                                               probe that catches it reaches inside the RTL
                                                               (verification plan, section 7).
hold at FF                      +8.1 ps (limit 0)              ``g_lane[0].lane/accum/pair_ant1[11]`` to
                                                               ``g_lane[0].lane/accum/lane_out[76]``. The ECO's
                                                               routed check read +8.1 ps as well
                                                               (``reports/eco_routed.txt``).
==============================  =============================  ===================================================
