.. ===========================================================================
.. README.rst: table of implementation runs
.. ===========================================================================

====
Runs
====

Each run that decided something has its own record. Setup figures are at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, in ps. The SRAM
has a single typical view, so every figure that involves it is an estimate.

The table lists the runs on the full netlist.

===  ===============================  ================  ========  ========  =========  ========  ===  ====================  ===================
run  record                           stage reached     WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC  area (um2)            utilization
===  ===============================  ================  ========  ========  =========  ========  ===  ====================  ===================
001  001_first_synthesis.rst          synthesis         n/a       n/a       n/a        n/a       n/a  see record            n/a
002  002_synth_memory_limit.rst       synthesis (stop)  n/a       n/a       n/a        n/a       n/a  n/a                   n/a
003  003_synth_cell_count.rst         synthesis         n/a       n/a       n/a        n/a       n/a  20,500 + 16,854 SRAM  n/a
004  004_place_reset_input_delay.rst  floorplan         n/a       n/a       n/a        n/a       n/a  20,500 + 16,854 SRAM  53.04%
005  005_global_place_timebox.rst     global place      n/a       n/a       n/a        0.633     n/a  20,500 + 16,854 SRAM  53.04%
006  006_first_placement.rst          detailed place    -617      -347.5    -5.2       n/a       n/a  30,953 with SRAM      52.92% at floorplan
007  007_placement_met.rst            detailed place    +65.8     0         -5.7       n/a       n/a  30,896 with SRAM      52.97% at floorplan
008  008_clock_tree.rst               clock tree        +7.3      0         +1.5       n/a       n/a  32,058 with SRAM      57% after the tree
009  009_first_route.rst              routed            +18.0     0         -9.9       0         0    32,104 with SRAM      57% after routing
010  010_second_pass.rst              routed, sign-off  +34.8     0         -15.9      0         0    32,104 with SRAM      57% after routing
011  011_clean_checkout.rst           routed ECO, GDS   +3.0      0         -8.4       0         0    32,387 with SRAM      58% after the ECO
012  012_eco_full_route.rst           routed ECO, GDS   +6.4      0         -7.1       0         0    32,376 with SRAM      58% after the ECO
013  013_one_level_gating.rst         routed, ECO       -22.1     n/a       -0.9       0         0    32,239 with SRAM      57% after routing
014  014_release_candidate.rst        sign-off          +10.9     0         +3.7       0         0    32,002 with SRAM      57% after the ECO
015  015_tree_rework.rst              routed, ECO       +9.0      0         -9.3       0         0    31,782 with SRAM      57% after the ECO
016  016_north_clock_port.rst         sign-off          +8.0      0         +8.5       0         0    31,840 with SRAM      57% after the ECO
017  017_release.rst                  sign-off          +21.4     0         +0.7       0         0    31,805 with SRAM      57% after the ECO
018  018_estimate_resistance.rst      global route      -0.6      -0.0006   +6.2       0         n/a  31,791 with SRAM      57% at global route
019  019_incremental_eco.rst          ECO route (stop)  +15.9     0         +0.8       0         0    31,803 with SRAM      57% after the ECO
020  020_release_1_1.rst              ECO route (fail)  +5.7      0         +1.9       0         0    31,799 with SRAM      57% at global route
021  021_reset_handshakes.rst         sign-off          +16.2     0         +8.1       0         0    31,828 with SRAM      57% after the ECO
===  ===============================  ================  ========  ========  =========  ========  ===  ====================  ===================
