R30: slice signed off with scan enable timed in shift, top with a route mend
============================================================================

R30 is ``RUN=R30 make signoff NUM_CORES=12`` in the build folder of R29,
started at commit 90c8251. The slice was built again from its tree stage,
since the scan enable fix of commits 2739eb1 and dd5d2c7 changed
``cts_post.tcl``, and the top from synthesis, since the slice's views
changed. Commit d9a7d6b, made while the top's tree stage ran and before its
route stage started, changed the top's route stage (below), so the top's
route is that of d9a7d6b.

Slice
-----

Stage times on 12 threads: tree stage 227 s, route stage 1,801 s (detailed
route 1,415 s), ECO 174 s (no change), final 123 s, views 161 s.

The two buffers at the ``scan_en`` pin and the scan enable's minimum delay
in hold repair gave the same figures as the scratch slice of R29, to the
tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - R29 (no fix)
     - R30
   * - hold in shift, SS / FF
     - -25.7 / -21.1 ps
     - +28.9 / +5.0 ps
   * - setup in func, SS
     - +16.8 ps
     - +23.8 ps
   * - hold in func, FF
     - +4.4 ps
     - +5.0 ps
   * - static IR drop, VDD / VSS
     - 0.461% / not recorded
     - 0.466% / 0.420%
   * - port register skew, SS
     - not recorded
     - 22.4 ps (mean 281.6 ps at SS, 194.6 ps at FF)
   * - scan enable ports unbuffered
     - 1
     - 0

The sign-off inside ``make signoff`` gave SIGNOFF FAIL only because the
three pending rows of the slice had nothing left under them (signoff asks
for their removal) and because the record was R29's:

.. code-block:: text

   fail pending/port_buffers: nothing fails under the pending row depth_slice:electrical:port_buffers: remove the row
   fail pending/hold/shift/*: nothing fails under the pending row depth_slice:slack:hold/shift/*: remove the row
   fail timed_endpoints: 21690, recorded as 17640 (within 353)

With the rows removed, ``signoff run signoff/depth_slice.toml --record -j 2``
on the same layout gave ``SIGNOFF PASS depth_slice: 28 passed`` and wrote
the slice's figures to ``runs/signoff.csv`` (commit 5b5a44e). The slice's
own checks passed but one: the cell classes (``scripts/cell_classes.tcl``)
did not know the names of the two new buffers (``scan_en_port_buffer_0``
and ``_1``). The check now names them, and passes on R30's slice with
0 failures.

Top route mend
--------------

R29's top route kept one marker from its 13th pass to its 53rd. The
router's progress report of the 50th pass (``5_route_drc.rpt-50.rpt``)
names it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:net14659
       bbox = (132.9690, 217.8730) - (132.9840, 217.8740) on Layer M3

``net14659`` is the output of ``hold14664``, a ``BUFx2`` at x 132.84 to
133.11 um, directly under the via stack of an M5 VDD strap (x 132.864 to
132.984 um, its M3 landing 132.879 to 132.969 um). The output pin can only
be reached next to the landing, which no pass of the router can change. In
R30 the top's detailed route ends at its 20th pass
(``DETAILED_ROUTE_END_ITERATION``), and ``flow/scripts/drt_mend_top.tcl``
runs in a session of its own after the route stage: for each marker with a
supply net, it moves the signal's cell nearest the marker clear of it
(0.35 um to the side it mostly lies on), legalizes only the moved cells,
removes the wires of every net of a marker and of the moved cells, and
routes again, at most twice.

It was tried on R29's routed slice, with a marker set by hand at the M3
landing of a VDD via stack over an inverter (``_24308_``, net
``summary_write_data[25]``): the inverter moved from x 33.318 to 32.994 um,
the router began at 101 violations (M1 and M2 spacing, where the new wires
met the kept ones) and ended at 0 after four passes, in 25 minutes on
3 threads. Given an empty report, the session ends before it reads the
database.

Top
---

Stage times on 12 threads: synthesis 103 s, floorplan 67 s, placement
737 s (478 s in R29; the slice's sign-off and a 3-thread router trial ran
beside it), tree stage 13,157 s (5,349 s in R29).

.. list-table::
   :header-rows: 1

   * - tree stage
     - R29
     - R30
   * - gate clusters, buffers removed
     - 45, 77
     - 68, 185
   * - clusters hung again in passes 1 and 2
     - 14, 10
     - 22, 36
   * - other gates moved in passes 0 to 2
     - 18, 32, 16
     - 57, 95, 8
   * - register mean, SS / FF
     - 479.8 / 316.8 ps
     - 490.7 / 324.0 ps
   * - setup repair
     - 751 s, to -12.2 ps
     - 1,917 s, to -14.2 ps (1,124 endpoints at its end)
   * - hold repair
     - 2,186 endpoints, 3,991 buffers, to -49.2 ps
     - 2,263 endpoints, 4,161 buffers, to -20.0 ps
   * - legalization after repair
     - not recorded
     - 6% HPWL, cells moved up to 28.5 um

Both tree stages found about 2,200 endpoints missing hold, and both
repairs ended on RSZ-0064 (unable to repair all hold checks within the
margin). R29's log reports 219 inserted buffers, but its database holds
3,991 from this repair (``hold11914`` to ``hold15910``): the repair's
buffer count fell back five times in its table, and the message counts
only the buffers after the last fall. R29 then put in 1,603 more at global
route. The SRAM ``u_reorder_b`` is clocked 165.6 ps ahead of the register mean at SS (99.9 ps in R29, the
plan allows 140 ps; the other two 110.7 to 113.5 ps), and the
slices' clock pins come at 206.9 to 213.7 ps at SS and 154.3 to 160.5 ps
at FF. The setup repair's worst endpoint moved from ``u_slice2/in_data[209]``
to the enable of ``u_slot_queues.g_queue[3].g_lane[3].u_bank_gate``'s
first clone.

Global route took 27.5 minutes with its repairs and had no overflow. Setup
repair took the worst setup from +4.5 ps to +10.1 ps in 353 s (229
endpoints below the margin at its start, worst ``u_rast_input.beat_block_row[34]``),
and hold repair found 636 endpoints and put in 113 buffers and 3 delay
cells, to +10.0 ps (R29: 1,603 buffers). Detailed route started with its
passes limited to 20. Its first pass ended at 26,210 violations after
15 minutes (R29: 25,384 after 11 minutes, with CI running beside R30's),
and the run was stopped in the second pass, after 35 minutes of detailed
route, so the top has no routed database, no sign-off and no run of
``drt_mend_top.tcl`` on a real marker.

Hold at the top's tree stage
----------------------------

We read both tree-stage databases (``4_cts.odb``) with the flow's SDC and
the scan enable setting of ``grt_pre_top.tcl`` on placement estimates, at
FF with the 10 ps margin, once with each run's own hold buffers removed
(by their exact names) and once with them in place. None of the endpoints
is a slice or SRAM pin.

.. list-table::
   :header-rows: 1

   * - endpoints below 10 ps at FF
     - R29
     - R30
   * - hold buffers removed: count, worst, shortfall to +10 ps
     - 2,179, -85.5 ps, 67.3 ns
     - 2,265, -86.0 ps, 70.6 ns
   * - of them ``u_rast_input`` D from ``rast_data``
     - 996, 49.4 ns
     - 1,018, 56.3 ns
   * - of them scan inputs of ``u_slot_queues``, ``u_reorder_buffer``, ``u_rast_input``, ``u_result_output``
     - 732
     - 778
   * - hold buffers in place: count, worst
     - 634, -49.2 ps
     - 358, -20.6 ps

The rasterizer port paths dominate. Their input delay counts from the
register mean at FF, and the skid registers that capture them hang behind
gate clusters after that mean: in R30 all seven skid clusters hang on the
gates' tree root net ``clknet_0_clkroot_clk_gates_net``, each behind two or
three delay buffers, and capture 34 to 51 ps after the mean. The tree step
aims the port clusters 15 ps ahead of the mean at SS; R30's were 6 to 23 ps
ahead when hung in its last pass, and 3 to 32 ps after the mean at its end,
once 36 other clusters had been hung again (R29's moved 0 to 8 ps). The
root net drives 17 loads in R30 (15 of them cluster delay buffers) against
4 in R29. We infer that the later hangs loaded the root net and that the
last pass is not checked again; this has not been tried. The remaining scan
paths launch from clusters 20 to 35 ps ahead of the mean into clusters 40
to 60 ps after it at FF (R29's worst, ``skid_data_q[402]`` to
``skid_data_q[297]/SI``: launch 281.1 ps, capture 380.4 ps through
``clkbuf_1_1_0_clkroot_clk_gates_net``, 151 fF and 86.6 ps of wire), since
the tree step places clusters against the register mean at SS alone, and
the clusters on ``clknet_1_1_0_clkroot_clk_gates_net`` and
``clknet_1_0_0_clkroot_clk_gates_net`` come 11 to 17 ps later at FF than at
SS. R28's tree stage was not kept, so its 313 buffers at global route are
not compared.
