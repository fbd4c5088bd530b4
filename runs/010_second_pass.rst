.. ===========================================================================
.. 010_second_pass.rst: full pass with port taps, slew and hold ECO
.. ===========================================================================

==============================================
Run 010: second full pass to GDS
==============================================

1 Run
=====

The run rebuilds every stage in a fresh clone with ``make`` on eight
threads, from synthesis on. The RTL is that of commit ``0f760c6``, with the
egress reset fix (design review V1). The flow scripts are those of main up
to commit ``3f5eafa``, on branch ``flow-a`` of the clone (commit
``26720dc``), which keeps that RTL. The synthesis outputs were deleted once by
an interrupted ``make`` and were synthesized again from the same RTL in a
separate checkout; the cell statistics of the two agree module by module.

The RTL change of commit ``b32d792`` (design review V5) came during the run.
It removes from the RTL 41 bits that synthesis had already removed, and a
synthesis of the new RTL keeps every flop and its name. The layout was
therefore not rebuilt, and the sign-off run judges it against the new RTL,
which the ``rtl`` check compares register by register.

Changes against run 009:

- A buffer at every scan input, so that no port meets a flop's SI directly
  (``flow/scan_chains.tcl``).
- Clock leaf nets whose sinks see more than 58 ps at SS on placement
  parasitics are split in two (``flow/clock_balance.tcl``).
- The ``core_clk`` port registers are moved to taps from earlier nets of
  their own gating domain and polarity, to within 25 ps of the mean arrival
  at the flops (design review V4).
- The ECO repairs slew and capacitance as well as setup and hold.

2 Clock tree
============

The tree builder gave the same structure as in run 008b. Three leaf nets
were split (``clknet_leaf_21`` at 83.6 ps, ``clknet_leaf_15`` at 70.5 ps and
``track/delaynet_47`` at 79.5 ps). The port registers were found 55 to
111 ps after the mean arrival of 1,244.3 ps, and after 18 taps and 7 delay
buffers they lay within 25 ps of it.

.. code-block:: text

   port registers: 117, arrivals 1299.4 to 1354.7 ps, mean at the flops 1244.3 ps
   port registers after: 1219.3 to 1261.2 ps against a mean of 1243.8 ps at the flops;
     18 taps, 7 delay buffers, 0 beyond twice the band
   worst slack max 28.4      worst slack min 2.6
   [INFO RSZ-0032] Inserted 6200 hold buffers.

The SRAM clock taps lead their lane's flops by 13.6 to 85.5 ps, with
clock-pin slew of 45.1 ps at most. Lane 1 leads by only 14 ps, because its
tap was chosen before the port taps and delay buffers moved the lane's
flops; hold at its SRAM inputs is repaired with the rest.

3 Global route
==============

Global routing had no overflow. Repair found 44 slew violations, 230
endpoints short of the 20 ps setup margin and 248 of the hold margin, and
ended at +7.6 ps setup and +10.0 ps hold, with no antenna violation.

.. code-block:: text

   Total          6601500       1339380           20.29%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 86 buffers in 44 nets.
   [INFO RSZ-0032] Inserted 257 hold buffers.
   worst slack max 7.6       worst slack min 10.0

4 Detailed route
================

``flow/detail_route.tcl`` routed on eight threads to no violation in five
iterations, in 69 minutes at a peak of 42.3 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25941.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.          (iteration 4)
   [INFO DRT-0267] cpu time = 08:43:54, elapsed time = 01:08:33, memory = 38855.25 (MB), peak = 42335.84 (MB)
   Total wire length = 780902 um.

5 Routed ECO
============

``flow/extract.tcl`` wrote the SPEF and ``flow/eco.tcl`` timed it at both
corners and repaired it. Slew and capacitance misses fell from 67 to 14, and
hold from -15.9 ps to +5.0 ps, with 374 cells added or resized.

.. code-block:: text

               extracted   repaired
   setup (ps)       34.8       34.8
   hold (ps)       -15.9        5.0
   slew, cap          67         14

``flow/eco_route.tcl`` left 702 nets to route. In its second iteration the
router stopped with DRT-1231 (a pin without an access point) on the D pins of
three flops whose nets the ECO had not touched
(``track/lane[3].increment[15]``, ``track/lane[2].step[6]`` and
``g_lane[1].lane/dmrs_corr/square_value[13]``). The stage now destroys the
wires of the nets that DRT-1231 names and routes again, which has not run
yet. The final views and the GDS of this run are therefore made from
``5_route.odb`` without the ECO, and its hold and slew misses stand in them.

6 Sign-off
==========

``signoff run signoff/prd.toml -j 12 --record`` ran from main at commit
``10f0fa3`` (the frozen RTL) on this layout, in both modes. It took about 25
minutes.

.. code-block:: text

   PASS  drc, lvs, routing, equiv, placement, macros, grid, ir, power, parasitics,
         corners, sdc, constrained, exceptions, structure, crossings, size, goals
   FAIL  slack        hold/func/FF: -0.015871 ns ... 67 of 25510 endpoints miss
                      hold/func/TT: -0.000839 ns, ingress/port_slot[1] to ingress/dmrs_slot[1]
   FAIL  clocks       port_skew/func/SS/core_clk: 0.055611 ns (at most 0.05),
                      g_lane[0].lane/accum/antenna[1].word_slot[0].slot_data[31] at 0.5522, mean 0.6078;
                      1 of 124 port registers over
                      slew/func/TT: 45.66 ps (at most 60), 0 of 12049 pins over
   FAIL  electrical   slew/func/SS: 67 pins over; worst egress/_5171_/A2 0.4504 ns
   FAIL  gatesim, rtl  only the pending rows under which nothing failed any more
   figures: setup_slack_ns=0.034765 hold_slack_ns=-0.015871 power_mw=91.512 wire_length_um=7.809e+05
   SIGNOFF FAIL prd (not signed off): 23 passed; failed: gatesim, rtl, slack, clocks, electrical

Against run 009, the register comparison with the RTL, the gate-level bench,
the scan-input buffer and the clock slew at TT now pass, and the port skew
fell from 108 ps on 118 registers to 55.6 ps on one, a register that the
flow's own port search did not find. Hold at FF and slew at SS miss because
the ECO did not land; hold at TT misses by 0.8 ps on one endpoint, since the
flow repairs hold at the fast and slow corners only. The pending rows of
``rtl``, ``gatesim``, the port buffer and the clock slew were removed, and
the others carry the figures above.

``tests/checks/run_gate.sh build/prd/6_final.v`` passed: the eight chains
hold 12,039 of the 12,049 sequential cells and shift, and no control output
is unknown in 2,966 ``core_clk`` and 589 ``apb_clk`` cycles; ``sym_i`` and
``sym_q`` are unknown on 576 soft symbols, as in run 009 (design review V2).

``scripts/targets.py`` gave 52.94% starting utilization, 31.99% SLVT cells,
an endpoint correlation of 26.7% at placement (miss), 0.2% after the tree
and 0% at global route, and layer capacitance within 10% but for M4
(+10.3%) and M7 (-12.0%). The routed port-register figures were not
computed; see ``signoff/pending``.

7 Not checked
=============

The ECO's repaired result was not routed, so its +5.0 ps hold and 14
remaining slew misses are estimates. The DRT-1231 retry in
``flow/eco_route.tcl`` has not run. ``make signoff`` was not run as one
command on a clean checkout of main: the stages ran by ``make`` in a clean
clone (the RTL of ``0f760c6``), and the sign-off command ran from main.
