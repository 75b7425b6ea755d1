R10: slice reset budget, SRAM clock buffers and the top's leaf nets
===================================================================

R10 reads the R9 misses of both levels. Both levels ran from commit 1b11452,
the slice from synthesis (its SDC changed) and the top from synthesis (new
slice views and one RTL change).

Causes read on R9
-----------------

Slice setup. All 49 missing endpoints (-30.0 ps) started at ``rst_n``, whose
input budget was the data inputs' 350 ps. The reset tree that placement built
reaches every register and clock gate enable of the slice in five buffer
levels. On the routed R9 top the reset reached the slice pins 202 ps after
the top's register mean (the reset control's ``core_rst_n``, an inverter and
a buffer). A separate -8.8 ps path inside the slice
(``u_issue.clear_depth_value`` into ``s1_group_zmin``) came from repairing
to only 10 ps at the tree step.

Slice IR drop. Of 60,791 supply pins on each rail, 23 on VSS and 38 on VDD
were over 3.5 mV, all around the five SRAM clock buffers (BUFx16f, 37 uW
each). Each stood at the end of a row stub against its macro, where the core
grid's M5 strap beside the macro runs over the row halo and has no via down
to the rails, so the nearest via stack was 4.6 um of M1 and M2 rail away.

Top port skew. The top's register arrivals were compared at the tree step
(placement estimate) and on the routed top (sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - registers
     - tree step
     - routed
   * - free registers (2,139)
     - 42 ps before the mean
     - 42 ps before the mean
   * - gates on leaf 17 of the gates' tree (20 gates)
     - up to 49 ps after the mean
     - up to 79 ps after the mean, 25 to 39 ps later than estimated
   * - other gated groups
     - within 45 ps
     - -12 to +10 ps from their estimate

Leaf 17 drove 20 clock gates along 95 um of the spine (half perimeter
113 um), although the tree builder was asked for clusters within 30 um. 31
of the 138 leaf nets spanned over 35 um. The free registers, given a 60 ps
lead in R9 because they had come out late in R8, kept that lead after
routing.

Four-state reset run. A trace of the failing netlist run showed X pessimism
in queue 2's ``in_valid`` cone, not an unknown in silicon
(``doc/verification.rst``). The same run on R8's finals fails alike.

Changes
-------

- Slice SDC and sign-off configuration: ``rst_n`` has an input budget of
  250 ps (``doc/plan.rst``); the other inputs keep 350 ps.
- Slice: ``SETUP_SLACK_MARGIN`` 25 ps (10 before).
- ``cts_post.tcl``: each SRAM clock buffer is a BUFx6f placed at the nearest
  VDD via from M2 up to M5 in the pin's rows, clear of the macro and its
  1 um halo.
- Top: leaf nets of the tree over 40 um are split into parts of at most
  30 um, each with a copy of the leaf buffer driven from the same net
  (``top_cts_split.tcl``); ``FREE_TREE_LEAD_PS`` 0.
- RTL: the slot queues' order entries take their index at reset.

A trial of the top's tree step on R9's placed top with the old slice views
(``build/top_try``) split 24 leaf nets with 66 copies. Of the 9,161
registers on ``clk``, those more than 45 ps from the mean fell from 622 (68
late, 554 early) to none, the spread from -61.0 to +48.3 ps to -31.9 to
+31.0 ps, and repair after the tree ended at -24.1 ps setup and -34.4 ps
hold (R9: -1.4 and -84.3). These are placement estimates.

Slice
-----

Sign-off passes with every check (``SIGNOFF PASS depth_slice``, 27 checks,
written to ``runs/signoff.csv`` by a ``--record`` run).

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R10
   * - setup at SS
     - -30.0 ps (49 endpoints)
     - +7.6 ps
   * - hold at FF
     - +6.1 ps
     - +5.0 ps
   * - static IR drop
     - 1.01% (7.05 mV)
     - 0.49% (3.44 mV)
   * - mean register clock arrival (views, SS / TT / FF)
     - 247.9 / 195.8 / 166.5 ps
     - 261.7 / 209.3 / 179.5 ps
   * - cell area
     - 3,975.3 um2
     - 3,981.5 um2
   * - power at TT
     - 47.9 mW
     - 47.9 mW

The weaker SRAM clock buffer and its move to the via stack put all five
SRAMs on the tree's trunk, 99 to 137 ps ahead of the register mean at SS
and 75 to 99 ps at FF (asked: 80 ps at SS, at least 50 at FF). The trunk is
the earliest tap, so the advance is larger than asked. The free registers
got two delay buffers to meet the gated ones, and the register mean rose by
14 ps, over the plan's 250 ps inside the slice.

Scan shift passes through the four chains of the routed slice (1,077
cycles), and the outline check passes (utilization 63.9%).

Top
---

The tree step split 30 leaf nets with 69 buffer copies, and repair after the
tree ended at +8.9 ps setup and -36.6 ps hold on the placement estimate.
Global routing ended with no overflow after three extra passes, and repair
there reported +10.1 ps setup and +10.0 ps hold, so the hold step added no
delay cell. Detailed routing took 32 minutes to no violation (R9: 69).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R9
     - R10
   * - setup at SS
     - -199.6 ps (263 endpoints)
     - -33.6 ps (88 endpoints, 1.20 ns in all)
   * - hold at FF
     - -5.8 ps (2 endpoints)
     - -6.1 ps (5 endpoints)
   * - port register skew
     - 66.1 ps, fails
     - 36.6 ps, passes (45.45)
   * - clock slew at TT
     - 80.2 ps at 11 pins, fails
     - 47.3 ps, passes (60)
   * - data slew at SS
     - 4 pins over, worst 341.8 ps
     - 8 pins over, worst 377.4 ps
   * - mean register clock arrival at SS
     - 466.7 ps (tree step)
     - 485.1 ps
   * - cell area
     - 7,521.6 um2
     - 7,546.5 um2
   * - placed cells
     - 50,712
     - 50,525

The setup misses run from the rasterizer beat registers to the enables of
the beat and skid gates' clones (46 endpoints), the slot queue order
registers (14) and slice 3's pins from the queues' read pointers (8). In
the worst path ``u_rast_input.beat_data[256]`` is clocked at 558 ps and
the clock pin of ``u_beat_gate.u_cell_clone23`` at 421 ps, since a clock
gate is clocked one gate delay ahead of its registers; the enable then
takes 16 cells and two wire buffers. Eleven of the order register
endpoints are order entries, which now carry the reset added in this run. Sign-off's record
for the top was written by a ``--record`` run without DRC, mutants and
gate-level simulation, ahead of ``make signoff``.

Sign-off and own checks
-----------------------

``make signoff`` ran in one pass on these builds (the layout steps were up
to date): 13 of its 14 steps pass. ``depth_slice`` gives SIGNOFF PASS (28
checks, the record among them); ``depth_arbiter`` gives SIGNOFF OPEN with 26
checks passing, DRC (20 minutes), LVS, clocks, gate-level simulation,
mutants, levels and the record among them, and slack, electrical, power and
IR open. Scan shift passes through every chain of both final netlists (top:
20 chains, 3,115 cycles); the four-state reset run passes on the RTL and on
both final netlists; SLVT share 12.1% of 164,321 cells (slice 14.4%, top
7.0%); outline, channels and the spine band (no overflow) pass.

Flat timing across both levels (``scripts/flat_sta.sh``, sign-off's SPEF of
each level) fails:

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R10
   * - setup at SS in func
     - -189.2 ps (664 endpoints)
     - -89.5 ps (780 endpoints, -13.4 ns in all)
   * - hold
     - -6.7 ps at FF (9 endpoints)
     - -3.9 ps at SS (4), -3.6 ps at FF (5)
   * - clock insertion
     - 561.8 ps
     - 560.9 ps at 25,407 sinks (at most 595)
   * - clk port to the slice clock pins
     - 187.4 to 211.0 ps
     - 204.4 to 216.3 ps
   * - inside each slice, late derate
     - 299.5 to 300.1 ps
     - 310.4 to 310.7 ps (plan: 250)
   * - SRAM clock advance at FF
     - at least 52.5 ps
     - at least 76.6 ps
   * - SRAM input hold
     - at least 18.6 ps
     - at least 35.7 ps

The worst flat path runs from ``u_slot_queues.g_queue[3].order_read_q[0]``
through the spine to ``u_slice3/u_input.u_queue.g_slot[1].data[160]``. Its
last top cell, an AO21x1 driving 20 fF, reaches 317 ps of slew at the slice
pin (just inside the 320 ps limit, so repair left it), and the slice's first
hold buffer then takes 106 ps. The top's sign-off, which reads the slice's
Liberty view at that pin, gives -21.5 ps at the worst slice 3 pin, so the
view misses part of the slew's cost inside the slice. The next run should
keep the top's drivers of slice inputs well inside the slew limit.

Not done in this run: a timing ECO on the routed top, and the top's power
and IR, which stop on the locked limit's ``macro_mw`` for a macro inside the
slices.
