R12: late clock gates on branches of their own; the slice clock net at global route
===================================================================================

R12 takes the R11 top (same RTL, synthesis, floorplan and placement, commit
ce4b56f onwards; the stamps of those stages were kept) through a new tree
step and global route. The slice is R11's, unchanged.

Cause read on R11
-----------------

A probe of R11's tree step (``4_1_cts.odb``) measured the mean register
arrival below each clock gate. The register mean was 485.7 ps at SS and
326.8 ps at FF. The gates at the spine's north end came late: 110 gates over
15 ps after the mean at SS, among them 34 clones of the rasterizer beat gate,
32 of the skid gate and 17 of the reorder allocation gate, 28 to 41 ps after
the mean at FF. They hang on leaf buffers of a branch buffer
(``clkbuf_1_1_0_clkroot_clk_gates_net``) that drove 39 loads over 189 um
(half perimeter); one such leaf took 145.3 ps at FF. The port reference
register (``at_mean_arrival``) stood at 301.9 ps at FF, so a skid register
clocked at 394.5 ps needed about 110 ps of data delay behind a port whose
minimum input delay is 0 ps, and hold repair gave every rasterizer data bit
about six ``BUFx2``.

Change (commit bb5dc82)
-----------------------

``flow/scripts/cts_gates_top.tcl``, run by the top's timing repair after the
tree before any repair (``cts_pre_top.tcl``): every gate whose registers'
mean arrival at SS is over 15 ps after its target is taken off its net. The
target is the register mean, or 25 ps ahead of it (``PORT_GATE_LEAD_PS``) for
a gate with a register that captures a data input port (found by a forward
search from the input ports through logic). The late gates are split in
clusters of at most 20 within 30 um; each cluster gets a ``BUFx16f`` at its
centre, hung on the tree tap that brings its registers nearest to the target,
with ``BUFx4`` delay buffers ahead where the tap leaves it over 15 ps early.
Leaf buffers left without a load are removed.

Tree step
---------

The step's own lines::

    Registers that capture a data input port: 1344
    Late port gates: 85
    Late other gates: 44
    Late gate clusters: 24, leaf buffers removed: 8, register mean 477.7 ps slow, 315.8 ps fast

The port clusters came -37 to +10 ps from the mean at SS (target -25 ps), the
other clusters -5 to +9 ps (target 0). The taps near the north end are few:
one cluster of five skid gates found none nearer than 35 ps after its target.

.. list-table::
   :header-rows: 1

   * - figure after the tree step
     - R11
     - R12
   * - hold repair starts at (FF, 10 ps margin)
     - -106.4 ps, -80,359 ps TNS, 2,356 endpoints
     - -75.4 ps, -30,478 ps TNS, 2,478 endpoints
   * - hold cells
     - 4,601
     - 3,635 (2,823 at y >= 180 um)
   * - setup after repair
     - -126.7 ps before repair, 1,569 endpoints
     - -23.8 ps after repair, 590 endpoints
   * - register mean at SS / FF
     - 485.7 / 326.8 ps
     - 477.8 / 315.8 ps

A probe after repair read a skid register (``skid_data_q[279]``) clocked at
346.0 ps at FF, 50.6 ps after the port reference (295.4 ps): it still gets
six hold buffers. Its gate clone sits in the cluster that found no early
enough tap. The shader return's port registers hang on the free tree's leaf
buffers at 344.8 ps at FF and miss hold by 25 ps at the tree step; the step
does not move free registers.

Global route
------------

The overflow left the north band: the report of the fifth extra pass shows
237 places, none at y >= 180 um (R11: 3,434 of 3,529 in its first pass), and
the route reached no overflow after 30 extra passes (R10: 3), with the
remaining congestion in the spine's centre (x 84 to 140 um, y 110 to 150 um).

Timing then broke at global route. Setup repair started at -745.8 ps (3,053
endpoints) and stood at -1,005 ps after its 300 iterations; hold repair
started at -249.4 ps at ``u_slice0/in_valid[0]`` (2,444 endpoints). The run
was stopped there. A probe of the same global route
(``build/probe8/grt.tcl``, on the tree step's database) read the cause:

.. list-table::
   :header-rows: 1

   * - clock arrival at SS (max, ps)
     - ``u_slice0/clk``
     - ``u_slice1/clk``
     - ``u_slice2/clk``
     - ``u_slice3/clk``
   * - placement estimate
     - 228.5
     - 221.1
     - 228.6
     - 221.2
   * - global route
     - 603.9
     - 601.1
     - 297.1
     - 291.9

The slices' clock root (``clkroot_clk_slices``, at the centroid of the four
slice clock pins, x 112.3 um, y 84.0 um) drives one net to the four
``clkadv`` buffers. Its route to the two north slices crosses the congested
spine centre and was detoured: about 700 um of guides against about 230 um
of tree, 116.9 fF on the root against 54.0 fF estimated, and 379.5 ps at FF
from the root to ``clkadv_u_slice0`` against 70.4 ps. The north slices'
registers then come about 375 ps late at SS, which is the setup and hold
collapse above.

Global route with resistance in view
------------------------------------

Two probes of global route on the same tree step, each judged before any
repair (``estimate_parasitics -global_routing``):

- clock nets held to M6 and M7 (``set_routing_layers -clock M6-M7``): stopped
  after its 19th extra pass, unjudged, once the second probe had answered;
- ``global_route -resistance_aware`` (ORFS ``ENABLE_RESISTANCE_AWARE``): the
  slices' clock pins at 177.6, 174.5, 177.4 and 174.5 ps at SS, about 50 ps
  ahead of the placement estimate; setup -115.3 ps with -53,434 ps TNS
  (against -1,234 ps on the stock route) and hold -80.5 ps.

The second is in the flow from this run on (``flow/depth_arbiter/config.mk``).
Its worst paths name the next causes:

- Setup -115.3 ps from ``disp_ready[0]`` to ``u_result_output.g_slice[0].fill_q[15]``,
  and -103.9 ps from the beat registers to their own data selects
  (``beat_block_row[25]`` to ``beat_data[84]``), 17 cells through the
  classifier's beat release to a select that drives 676 flops. The launching
  register hangs behind the beat gate itself, which the step left where it
  was because ``delay_gates`` had already put a delay buffer ahead of it, on
  a leaf buffer (``clkbuf_leaf_10_clkroot_clk_gates_net``) that the route made
  187.4 ps at SS; the capturing register hangs behind a clone moved to
  ``clkearly_13``. Launch at 578.4 ps, capture at 404.5 ps: 173.9 ps of skew
  on a path of 794 ps of logic.
- Hold -80.5 ps on the scan path from ``beat_copy_q[0][15]`` to
  ``beat_copy_q[1][15]`` in the reorder buffer: neighbours on a chain whose
  gates sit on different clusters. Hold repair after the tree had already
  stopped at -27.5 ps on such a path.

A third read of the same resistance-aware route (``build/probe8/shd.tcl``)
found why the port budgets moved as well. The input and output delays count
from the port reference register that the SDC resolved after the tree,
``u_slot_queues.g_queue[0].g_lane[0].stored_q[73]``. It hangs on a leaf
buffer of the gates' tree (``clkbuf_leaf_5_clkroot_clk_gates_net``) that took
188.7 ps at SS on the route, so the reference came at 575.4 ps against a
register mean near 478 ps, and every port budget moved about 90 ps later.
Both slow leaves (``leaf_5`` and ``leaf_10``) hang on the same branch buffer,
``clkbuf_1_1_0_clkroot_clk_gates_net``, which drives 32 leaves and 132.6 fF
along the north half of the spine: the tree builder left one level between
the gates' root and its leaves over about 110 um.

So the route still lengthens clock nets that cross the spine's centre, and
the step's clusters add skew between registers that a path joins. Next: give
the gates' tree repeaters along the spine, so that no branch net spans half
of it (the leaf split of ``top_cts_split.tcl`` stops at leaf nets), route the
clock nets ahead of the signal nets or on their own layers, move gates with
a delay buffer too, and cluster the late gates by their registers' paths
rather than by place alone. A tree step from the same placement with the
tree builder's ``-distance_between_buffers 40`` (scratch, stopped after the
tree) built the same 31 buffers for the gates' tree, one level deep, so that
option does not reach it; the repeaters must come from the flow's own step.

Route with resistance in view (R12b)
-------------------------------------

``make top-route`` with this setting, from the same tree step, 12 threads:

- Global route: 30 extra passes again, about 25 minutes.
- Repair at global route: 96 buffers for 62 slew violations; setup repair
  started at -426.2 ps (1,471 endpoints, the worst at ``u_slice2/in_data[192]``)
  and ended after 39 minutes at -222.7 ps with 421 failing endpoints
  (``shd_data[24]`` to ``u_shader_return.port_data_q[24]``, the budget moved
  by the late reference register above).
- Hold repair started at -80.5 ps (2,279 endpoints) and stood at -57.7 ps
  after 170 of its 2,000 iterations and 13 minutes. The run was stopped
  there, since the misses above have causes in the tree step that routing
  cannot mend. Detailed routing was not reached.
