Runs
====

Every run of the flow that decided something, at the slow corner (SS,
0.63 V, 100 C) in func mode with 27 ps of setup uncertainty and 5% derate.
Clocks are ideal before the clock tree, so hold is not judged yet. Figures
that rest on the fakeregfile timing are estimates, because those macros have
a typical view only. Cells are standard cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - R1
     - slice
     - 4e1d6e3
     - synthesis at ``SAMPLES_PER_CYCLE`` 2, 4 and 8
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 11,689 / 14,065 / 24,415
     - 4,505 um2 cells and macros at 8
   * - R1
     - top
     - 0104bcd
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 42,278
     - not recorded
   * - R2
     - top
     - 0104bcd
     - detailed placement
     - -142.2
     - -22,426
     - not run
     - not run
     - not run
     - not recorded
     - die 214.434 x 230.04 um
   * - R3
     - slice
     - 4e1d6e3
     - detailed placement, setup repair
     - +74.9
     - 0
     - not run
     - not run
     - not run
     - 24,342
     - die 80.19 x 106.65 um, 59.0% placed
   * - R3
     - top
     - between 0104bcd and 98b96d1
     - detailed placement, setup repair
     - +1.5
     - 0
     - not run
     - not run
     - not run
     - 39,883
     - 56.5% outside the macros
   * - R4
     - top
     - 98b96d1
     - detailed placement, setup repair
     - +5.3
     - 0
     - not run
     - not run
     - not run
     - 40,050
     - 57.4% outside the macros

   * - R5
     - slice
     - 2456afb
     - GDS, sign-off
     - +2.7
     - 0
     - +6.4 at FF
     - 0
     - 0
     - 28,678
     - 64.6% utilization
   * - R6
     - slice
     - 85871d7
     - GDS, sign-off (OPEN)
     - +6.0
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 28,001
     - 64.0% utilization

   * - R7
     - top
     - f285fb5
     - clock tree; global route overflowed, detailed route stopped
     - -70.2 (tree estimate)
     - not recorded
     - -74.0 (tree estimate)
     - 8,055 edges (3 passes)
     - 16,113 markers after 2 passes
     - 47,377
     - die 214.434 x 230.04 um

   * - R8
     - slice
     - b756c9b
     - GDS, sign-off (OPEN)
     - +0.7
     - 0
     - +4.2 at FF
     - 0
     - 0
     - not recorded
     - 3,975 um2 cells
   * - R8
     - top
     - b756c9b, GDS merge of the next commit
     - GDS; sign-off checks without DRC
     - -54.1 (tree estimate)
     - -3,480 (tree estimate)
     - -61.6 (tree estimate)
     - 0 (7 passes)
     - 0 after 7 passes
     - not recorded
     - die 224.478 x 230.04 um

   * - R9
     - slice
     - 2617fbf
     - GDS, sign-off (OPEN)
     - -30.0
     - -759.4
     - +6.1 at FF
     - 0
     - 0
     - not recorded
     - 3,990 um2 cells
   * - R9
     - top
     - aa29a68
     - GDS, sign-off (every check)
     - -199.6
     - -3,608
     - -5.8 at FF
     - 0 (7 passes)
     - 0 after 11 passes; DRC passes
     - not recorded
     - 7,522 um2 cells
   * - R10
     - slice
     - 1b11452
     - GDS, sign-off (PASS)
     - +7.6
     - 0
     - +5.0 at FF
     - 0
     - 0
     - not recorded
     - 3,982 um2 cells
   * - R10
     - top
     - 1b11452
     - GDS, sign-off (OPEN, every check)
     - -33.6
     - -1,199
     - -6.1 at FF
     - 0 (3 passes)
     - 0 after 5 passes; DRC passes
     - 50,525
     - 7,546 um2 cells
   * - R11
     - slice
     - bc0a833
     - GDS, ECO (no change), sign-off (PASS, every check)
     - +16.8
     - 0
     - +2.0 at FF
     - 0
     - 0; DRC passes
     - 26,657
     - 3,847 um2 cells
   * - R11
     - top
     - ce4b56f
     - global route, stopped in its repair
     - -1,738 (placement estimate after global route)
     - about -1,530,000
     - not judged
     - 3,529 places in the first pass, 0 after 29 passes
     - not run
     - 40,362 at synthesis
     - not recorded
   * - R12
     - top
     - bb5dc82
     - tree step; global route, stopped in its repair
     - -23.8 after the tree (placement estimate); -745.8 before repair at global route
     - -2,555 after the tree
     - -27.4 at FF after the tree; -249.4 at global route (slice clock net detoured)
     - 237 places at the fifth pass, none in the north band; 0 after 30 passes
     - not run
     - 40,362 at synthesis; 3,635 hold cells after the tree
     - not recorded
   * - R12b
     - top
     - bc1517f
     - global route with resistance in view, stopped in hold repair
     - -222.7 after 300 iterations of setup repair (global-route estimate; -115.3 before repair)
     - -44,650
     - -57.7 at FF after 170 iterations (from -80.5)
     - 0 after 30 passes
     - not run
     - 40,362 at synthesis
     - not recorded
   * - R13
     - top
     - 3f2bb35 + SDC read at global route
     - global route on R12's tree, stopped in setup repair
     - -426.2 at the start of setup repair, after repair_design; -156.5 after 290 iterations (global-route estimate)
     - -101,443 at the start
     - not reached
     - 0
     - not run
     - 40,362 at synthesis
     - not recorded
   * - R14
     - top
     - R13 + clock nets on M5 to M7
     - global route, stopped in setup repair
     - -746.6 before repair (probe); -331.0 at the start of setup repair
     - -195,195 at the start of setup repair
     - -67.5 before repair (probe, worst corner)
     - 52 after 30 passes
     - not run
     - 40,362 at synthesis; route 690,842 um against 601,423
     - not recorded
   * - R15
     - top
     - 31b7633
     - routed, ECO (left as it was), final, sign-off (SIGNOFF OPEN)
     - -87.1 (923 endpoints); flat across both levels -76.3
     - -17,880
     - -2.9 at FF (3 endpoints); flat -4.5 at SS
     - 0 after 30 passes; detailed route 0 violations
     - pass (sign-off DRC and LVS)
     - 40,354 at synthesis; 48,284 final without taps, 4,719 hold cells
     - 7,377 um2 of cells
   * - R16
     - top
     - a9c82ce
     - routed on R15's tree, ECO (left as it was), final, sign-off (SIGNOFF OPEN)
     - -83.0 (830 endpoints); flat across both levels -82.8
     - -14,160
     - -5.5 at FF (30 endpoints); flat +15.8 at SS
     - 0 after 30 passes; detailed route 0 violations
     - pass (sign-off DRC and LVS)
     - 40,354 at synthesis; 47,998 final without taps, 4,425 hold cells
     - 7,355 um2 of cells
   * - R17
     - top
     - 7eb86b5 (R16 + SRAM clock step), scratch folder
     - global route and repair on R15's tree, stopped at detailed route
     - -15.9 after 300 iterations of setup repair (global-route estimate; -60.1 before repair)
     - -62.7 endpoint TNS at the end of repair (154 endpoints)
     - +10.05 after hold repair (878 buffers)
     - 0 after 30 passes
     - not run
     - 40,354 at synthesis
     - not recorded
   * - R18
     - top
     - 2e27759's ECO on copies of R16's routed top, scratch folders
     - setup sizing on extracted parasitics, then routing only the changed nets (stopped: 958,439 router violations a third through the first pass)
     - resizer's own figure -0.02 on the extracted parasitics before routing (from -83.0)
     - not routed
     - not routed
     - not run
     - broken nets (checkConnectivity)
     - R16's
     - not recorded
   * - R19
     - top
     - 2e27759
     - routed again on R15's tree, ECO (applied), final, sign-off (SIGNOFF FAIL: routing, DRC, LVS; slack and electrical open)
     - -50.0 (93 endpoints; -79.7 and 813 before the ECO); flat across both levels -42.5
     - -1,362 (-13,059 before the ECO)
     - -4.2 at FF (3 endpoints; 37 before the ECO); flat +12.0 at SS
     - 0 after 30 passes; detailed route 0 violations, ECO route 0
     - fail: 27,651 routing rule markers, GDS corner spacing and V1 enclosure, 8 wires missing from the GDS (the ECO-routed database)
     - 40,354 at synthesis; 48,108 final without taps, 4,536 hold cells
     - not recorded
   * - R20
     - top
     - 780f627
     - ECO (three sessions, changed nets routed over the kept wires) and final on R19's route, sign-off (SIGNOFF FAIL on the stale pending rows of routing, DRC and LVS alone; slack and electrical open)
     - -57.4 (120 endpoints; -79.7 and 813 before the ECO); flat across both levels -49.6
     - -1,973.5
     - -6.3 at FF (1 endpoint, made by a setup swap); flat +11.7 at SS
     - 0; ECO route 0 (1,065 nets over the kept wires)
     - pass (routing, DRC, LVS)
     - 40,354 at synthesis
     - not recorded
   * - R21
     - top
     - 4584565
     - ECO (threshold voltage swaps keep their wires, hold read after the sizing) and final on R19's route, sign-off (SIGNOFF OPEN: slack and electrical)
     - -58.5 (131 endpoints; -79.7 and 813 before the ECO); flat across both levels -51.1
     - -1,521.4
     - -4.3 at FF (9 endpoints); flat +14.8 at SS
     - 0; ECO route 0 (514 nets over the kept wires)
     - pass (routing, DRC, LVS)
     - 40,354 at synthesis; 48,110 final without taps, 4,538 hold cells
     - not recorded
   * - R22
     - top
     - 7b80a41, scratch work folder
     - ECO (no pin swaps, registers and clock gates keep their masters) and final on a copy of R19's route, sign-off (SIGNOFF OPEN: slack and electrical)
     - -31.7 (75 endpoints; -79.7 and 813 before the ECO); flat across both levels -24.4
     - -728.2
     - -0.4 at FF (1 endpoint); flat +13.8 at SS
     - 0; ECO route 0 (393 nets over the kept wires)
     - pass (routing, DRC, LVS)
     - 40,354 at synthesis; 48,111 final without taps, 4,539 hold cells
     - not recorded
   * - R23
     - top
     - dd58656, 173dbd5, 64fb08f
     - ECO with the worst path group per endpoint and delay cells on the hold path, on R19's route; stopped twice on faults of the new code, then ended in its setup sizing (``R23_path_groups.rst``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
   * - R24
     - top
     - 1e6f384, scratch work folder
     - synthesis to final with registered bank selects in the slot queues (the top's placement, tree and route settings of R19), ECO of 64fb08f, sign-off (SIGNOFF OPEN: slack and electrical)
     - -2.3 (2 endpoints; -38.8 and 213 before the ECO); flat across both levels -4.2
     - -3.3
     - -4.3 at SS (5 endpoints), +3.3 at FF; flat -7.6 at FF (29 endpoints at the slices' queue registers)
     - 0; ECO route 0 (66 nets over the kept wires)
     - pass (routing, DRC, LVS)
     - 37,897 at synthesis; 45,408 final without taps, 4,362 hold cells (4 from the ECO)
     - not recorded
   * - R25
     - top
     - 7671e44 (ECO), scratch work folder
     - ECO reading hold, slew and capacitance at every corner and sizing to 5 ps, and final, on R24's route; sign-off (first run FAIL on levels, the slice's GDS view; second SIGNOFF OPEN: electrical and clocks)
     - +4.0 (-38.8 and 213 before the ECO); flat across both levels -4.0 (2 endpoints from ``rast_data`` ports)
     - 0
     - +5.4 at SS, +4.1 at FF; flat -7.6 at FF (29 endpoints at the slices' queue registers)
     - 0; ECO route 0 (81 nets over the kept wires)
     - pass (routing, DRC, LVS)
     - 37,897 at synthesis; 45,406 final without taps, 4,360 hold cells (2 from the ECO)
     - not recorded
   * - R26
     - top
     - 9ccd8be, build folder (``make top-route``, then ``RUN=R26 make signoff``)
     - synthesis to final with the slice views' measured hold constraints and the tree step's port gate changes; ECO not applied (its route ended with 1,117 violations, setup worse); sign-off (SIGNOFF FAIL: slack, record; open: clocks, electrical), hand-off
     - -38.1 (249 endpoints; no ECO); flat across both levels -42.1
     - -3,389
     - +18.2 at SS, +1.4 at FF; flat -1.3 at FF (4 endpoints behind ``u_slice0/in_data[5]``)
     - 0
     - pass (routing, DRC, LVS)
     - 37,889 at synthesis; 45,626 final without taps, 4,598 hold cells
     - not recorded

   * - R27
     - top
     - 65f4883 and 3b4ae82 (ECO), scratch work folders and the build folder (``RUN=R27 make signoff``, stopped after the top's ECO stage)
     - ECO on R26's route, six tries: the route after a pin without access point resumed in a session of its own (no violation); with the clock repair not applied (setup 0.7 ps worse), without it applied in a scratch copy; slice SIGNOFF PASS; top not signed off
     - -32.0 (38 endpoints) without the clock repair, -38.8 (46) with it; R26's route -38.1 (249)
     - -418 without the clock repair, -423 with it
     - +18.3 at SS, +2.5 at FF (ECO's own extraction)
     - 0; ECO route 0 in a resumed session (134 to 140 nets)
     - not run
     - R26's plus 23 to 24 ECO cells
     - not recorded
   * - R28
     - top (slice signed off again)
     - c6b0d00, the build folder (``RUN=R28 make signoff NUM_CORES=12``, the top from its tree stage)
     - sign-off: slice SIGNOFF PASS; top SIGNOFF FAIL on slack, electrical open; the tree step judged its gates and clusters again (35 clusters, 20 on leaves of the gates' tree); ECO over its limit, not applied
     - -52.3 (253 endpoints)
     - -2,749
     - -15.7 at FF (91 endpoints), -3.9 at SS
     - 0; route 0
     - see sign-off
     - not recorded
     - not recorded
   * - R29
     - both, from an empty build folder
     - 3addcb5 (RTL fd96f59), the build folder (``make slice-final slice-views``, then ``RUN=R29 make signoff NUM_CORES=12``)
     - slice sign-off: SIGNOFF FAIL on slack (shift hold at the scan enables), electrical (``scan_en`` port unbuffered) and record; top: global route, detailed route stopped at 1 violation (iteration 53, 2 h 18 min)
     - slice +16.8; top +10.0 at global route (estimate)
     - top -21,955 before global-route repair
     - slice -25.7 in shift at SS, +4.4 in func at FF; top +10.0 at global route (estimate)
     - 0
     - slice 0; top 1 (route not ended)
     - slice 26,657
     - not recorded
   * - R30
     - both (slice from its tree stage, top from synthesis)
     - 90c8251 (top route from d9a7d6b), the build folder (``RUN=R30 make signoff NUM_CORES=12``)
     - slice SIGNOFF PASS (``--record`` at 5b5a44e, pending rows removed); top: global route (no overflow, 113 hold buffers), stopped in detailed route (passes limited to 20); tree stage 13,157 s with 4,161 hold buffers
     - slice +23.8; top +10.1 at global route (estimate), -14.2 after the tree
     - slice 0
     - slice +5.0 at FF (shift +5.0 at FF, +28.9 at SS)
     - slice 0
     - slice 0
     - slice 27,005
     - slice 3,832 um2 cells
   * - R31
     - top from its route stage on R30's tree (slice signed off again)
     - 6521629, the build folder (``RUN=R31 make signoff NUM_CORES=12``)
     - slice SIGNOFF PASS; top routed (0 router violations at the 7th pass), SIGNOFF FAIL on slack, electrical (scan enable unbuffered), clocks (port skew 47.4 ps at SS), IR drop (2.28%) and record; ECO over its limit, not applied
     - -332.6 (454 endpoints)
     - -6,099
     - -11.5 at FF (241 endpoints)
     - 0
     - 0
     - 45,881
     - 7,161 um2 cells
   * - R32
     - both, from an empty build folder
     - 293e2e4 (aaceb68 and the first dummy load rule of the clock channels), ``RUN=R32 make signoff NUM_CORES=12``
     - slice SIGNOFF PASS with the recorded figures (record passes) and its own checks pass; top tree stage (11,015 s), equal to R30's (-14.19 ps setup and -20.04 ps hold on estimates, 4,161 hold buffers); stopped in the global route stage, whose clock channel rule left ``clkbuf_1_1_0_clkroot_clk_gates_net`` and its dummy load, a ``CKINVDCx9p33``, in the reorder SRAMs' channel (the rule now takes clock inverters as dummy loads, commit 653e380)
     - slice +23.8; top -14.2 after the tree (estimate)
     - slice 0
     - slice +5.0 at FF
     - not run
     - slice 0
     - slice 27,005
     - slice 3,832 um2 cells
   * - R33
     - top from its route stage on R32's tree (slice signed off again)
     - cabb084, the build folder (``RUN=R33 make signoff NUM_CORES=12``), run to its end
     - slice SIGNOFF PASS; top routed (0 router violations at the 8th pass), ECO over its limit, not applied; SIGNOFF FAIL on the empty IR drop row (1.18% VDD, 1.13% VSS pass) and port register skew (47.3 ps at SS), open on slack, slew and record; with the rows of commit 7809c41 the top's sign-off on this layout gives SIGNOFF OPEN (``R33_signoff_of_main.rst``)
     - -88.3 (335 endpoints); shift -4,817.2 at the sensor domain's scan enables
     - -3,956
     - -13.4 at FF (223 endpoints); shift -23.7 at FF (226)
     - 0
     - 0
     - 46,162
     - 7,234 um2 cells

The clean build of aaceb68 is ``make signoff`` of commit aaceb68 from a
clean checkout and an empty build folder, outside the runs above; its
layouts and reports are not kept. Of it only its list of the failing items
that ``signoff/pending`` did not cover was read. It ends with SIGNOFF FAIL
on the top: setup -108.3 ps at SS in func (489 of 20,818 endpoints,
-6.106 ns in all; worst ``u_slot_queues.g_queue[2].second_bank_q[2]`` to
``u_slice2/in_data[213]``), output setup -2.1 ps at SS (``u_slice2/scan_out[0]``
to ``scan_out[8]``, 1 of 152 endpoints), hold -2.0 ps at SS (``shd_data[32]``
to ``u_shader_return.port_data_q[32]``, 1 of 20,811 endpoints), eight more
slack items, named by number only; the record (hold slack -17.2 ps against
R25's +3.5 ps, 14 exceptions against 15, 2,676 excepted endpoints against
2,472); static IR drop 2.2559% VDD (15.8 mV) at
``clkbuf_1_1_0_clkroot_clk_gates_net`` (118.368, 143.37) um and 1.9391% VSS
(13.6 mV) at ``clkload0`` (118.314, 143.1) um. The list names no slew
item, which ``signoff/pending`` covers; since sign-off fails a pending row
with nothing under it and the list names no such failure, slew failed
there too, by figures that were not read.

From R5 on, slack is sign-off's, with extracted parasitics and propagated
clocks, and hold is the worst over the corners. Cells are all placed cells,
hold buffers included, without taps and fill.

Records: ``R1_first_synthesis.rst``, ``R2_top_first_placement.rst``,
``R4_top_final_rtl.rst``, ``R5_slice_clock_tree.rst`` (R5 and R6),
``R7_top_first_route.rst``, ``R8_spine_and_slice_grid.rst``,
``R9_clock_gates_and_repair.rst``, ``R10_leaf_split_and_slice_reset.rst``,
``R11_closure.rst`` (R11 and the ECO cases), ``R12_late_gates.rst``,
``R13_global_route.rst`` (R13 to R15), ``R16_clock_steps.rst`` (R16 and
R17), ``R18_post_route_eco.rst`` (R18 and R19), ``R20_eco_wires.rst`` (R20
to R22), ``R23_path_groups.rst``, ``R24_bank_select.rst``,
``R25_eco_corners.rst``, ``R26_views_hold.rst``, ``R27_eco_route.rst``,
``R28_gate_passes.rst``, ``R29_rtl_mends.rst``,
``R30_scan_enable_and_route_mend.rst``, ``R31_top_route.rst``,
``R33_signoff_of_main.rst``.
Pictures: ``depth_slice_place.png`` (R3), ``depth_arbiter_place.png`` (R8
after global route), ``depth_slice_route.png`` (R30),
``depth_arbiter_congestion.png`` (R7, the overflow of the first global
route), ``depth_arbiter_congestion_R11.png`` (R11, the north band) and ``depth_arbiter_route.png`` (R33, routed top), drawn by
``scripts/layout_image.py``.
