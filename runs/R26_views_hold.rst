R26: slice views with measured hold, port gates near their lead, built by make
==============================================================================

R26 is the first top since R22 that ``make`` built in the build folder
(``build/``), here from the top's synthesis on: ``make top-route
NUM_CORES=10`` and then ``RUN=R26 make signoff NUM_CORES=10``, which ran the
ECO, the final stage, both sign-offs, the project's own checks, flat
timing, the boundary comparison and the hand-off. The slice is R11's
layout; its ECO and final stages ran again on the new hash of
``flow/scripts/eco.tcl`` and left it as it was (ECO record: ``result
unchanged``). The top was built at commits a0f08d1 to 6b1c866 (views and
tree step) and run through ``make signoff`` at 9ccd8be (ECO placement of
delay cells at block pins) on 12 threads; the route stage ran on 10.

Causes read on R24 and R25
--------------------------

Three misses of R25 were read to their cause before this run.

Hold into the slices, flat against the top's sign-off
  Flat hold at FF failed by -7.6 ps at 29 endpoints (the slot queues'
  ``stored_q`` through the bank mux into the slices' queue registers),
  while the top's sign-off, reading the slices' Liberty views, saw those
  paths pass by 21 to 27 ps more. In a session on the slice's final
  database at FF, ``write_timing_model`` gave ``in_data[233]`` a falling
  hold constraint of 136.2 ps at the view's 55 ps input slew, and the same
  session's own timing gave 148.8 ps for the worst path from that pin (the
  required time less the pin's arrival, without the hold uncertainty). At
  a 10 ps input slew the session gave 158.9 ps; flat timing of R25 gives
  160.4 ps for the same path (the top drives that pin with 12.1 ps of slew
  at FF). So the model is 12 to 14 ps short at the same slew, and the sharp
  edges that the top delivers add about 10 ps through the hold buffers
  behind the pins. The clock pin's slew (0 in the view session, 8 ps flat)
  is worth 6 ps at most.

  Fix (``flow/scripts/view_hold.tcl``): each view keeps, for every input and
  edge, the larger of the model's hold constraint and the one measured in
  the view session at a sharp edge (10 ps at FF, 14 ps at TT, 18 ps at SS).
  All 782 pin edges of the slice were raised at each corner. With the new
  views on R25's database the boundary comparison gives the 20 worst slice
  pins within 0.2 to 5.8 ps of flat timing (flat the worse; median over
  1,564 pins -1.5 ps), where R25's views gave 21 to 27 ps; the top then
  sees 16 slice pins fail hold at FF and 108 within 10 ps. The top's
  hand-off views get the same correction (1,258 pin edges at FF on R25).

Port register skew
  In R24's tree step eight late-gate clusters hung on the net of another
  cluster's delay buffer, a ``BUFx4``, which then drove nine loads: the
  beat registers behind it came 31 to 33 ps after the port register mean at
  the end of the tree step, and 40 ps after once routed. The rasterizer skid
  gate was not moved at all, since only late gates were, and its registers
  came 51 ps before the port register mean at the end of the tree step and
  48.2 ps before once routed (the open item). Fix
  (``flow/scripts/cts_gates_top.tcl``): no cluster hangs on a delay
  buffer's net, a port gate is moved when its registers stand more than
  10 ps from its target on either side, and the port gates' lead is 15 ps
  (25 before): in R24 the clusters moved by -13 to +20 ps between the tree
  step and the routed database. At the end of R26's tree step, read in a probe session with
  placement estimates, the skid registers lie from 33.1 ps before to
  27.6 ps after the port register mean, and no port register is more than
  40 ps early or 35 ps late (R24 at the same step: 50 and 60).

Flat setup at the rasterizer ports
  The top's SDC counts its port budgets from the register nearest the mean
  clock arrival. Flat timing read the same SDC on the flat netlist, where
  that mean took in the slices' registers (about 78 ps later than the
  top's), and counted the rasterizer budgets from
  ``u_slice0/u_states.g_entry[3].data[19]`` at 531.7 ps: two ``rast_data``
  paths failed by -4.0 ps that the top's sign-off passes. Fix
  (``scripts/flat_design.tcl``): the slices' registers are left out of that
  mean while the SDC is read. On R25, flat setup at SS then passes
  (+1.6 ps), counted from a top register of the result lanes, as in the
  top's sign-off.

Slew at one slice pin
  R25 left ``u_slice2/in_data[33]`` at 65.7 ps at FF against 55 ps, its
  drivers already the strongest of their families. The ECO now puts a
  ``BUFx4`` at each load pin that the strongest driver leaves over a limit,
  on nets of at most four loads, where the setup through the pin stays at
  20 ps or more under the change in estimates. On R25's final database a
  probe session of the ECO with its hold and setup repairs left out put one
  before that pin and predicted 40.5 ps of setup through it (80.2 before).
  No project case exercises it on the slice.

Tree step and route
-------------------

The tree step moved 81 port gates and 71 others into 27 clusters (R24: 87
and 71 into 24) and took 59 minutes; its setup repair ended at +6.0 ps and
its hold repair at -44.2 ps, as in R24 (+11.0 and -52.2 ps). Global route
had no overflow (34.6% of the resources used); its repairs ended at
+10.1 ps of setup (188 endpoints before) and +10.0 ps of hold (415
endpoints before). Detailed route took about 38 minutes on 10 threads and
ended with no violation. The routed top missed setup at SS by
38.1 ps at 249 endpoints (R24: 38.8 ps at 213), with 24 pins over their
slew limit at SS and 18 at FF, and passed hold at every corner (+18.2 ps at
SS, +1.4 ps at FF).

ECO
---

The ECO sized 9 drivers for slew and 150 cells for setup, put 18 delay
cells before endpoints within 3 ps of failing (10 of them before slice
pins) and two repeaters (``u_reorder_buffer.survive_q[81][2]`` at 350.9 ps
at SS, ``u_slice0/late_data[49]`` at 68.8 ps at FF), and left nine loads of
``net9256`` (47 loads) over the library's 320 ps at FF. A first ECO session
had placed the delay cells for slice pins at the slices' lower left
corners (predicted hold +99 ps); it was stopped and the placement mended
(commit 9ccd8be) before this one. The detailed router then stopped on a pin
without an access point (DRT-1231 on the scan enable pin of
``u_slot_queues.g_queue[3].g_lane[3].stored_q[120]``), the ECO destroyed
the wires of that pin's net (``net10843``) and routed again, and the router
ended with 1,117 violations (shorts on M2 and M3) after 17.4 minutes. Its
setup check then found the worst slack at SS worse (-38.1 to -53.9 ps, the
total better, -3,389 to -1,349 ps), so the ECO left 5_route.odb as routed:
``result not_applied_setup_worse``. R26's final stage and sign-off are
therefore those of the route without the ECO. A probe session of the
same ECO on a copy of the route, stopped after its placement, found no new,
moved or resized cell within 2 um of that register, so the pin lost its
access on a net that the ECO had not touched. Why the router did not
converge after that net's wires were destroyed was not read; in R25 the
same ECO routed 81 nets with no violation. The ECO's driver sizing also resized a
register (``u_reorder_buffer.survive_q[81][2]``, ``SDFHx1`` to ``SDFHx2``),
whose clock leaf net is then routed again: the setup sizing keeps the
registers' masters, the driver sizing does not.

Sign-off
--------

The slice, signed off again in the same run, gives::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

    SIGNOFF FAIL depth_arbiter (not signed off): 26 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

- slack: ``setup/func/SS`` -38.1 ps, ``u_slice2/in_ready[0]`` to
  ``u_rast_input.beat_data[21]``, 248 of 20,827 endpoints;
  ``output_setup/func/SS`` -16.0 ps, ``rst_n`` to ``rast_ready``. Hold
  passes at every corner (+1.4 ps at FF).
- record: the setup slack against R25's recorded +4.0 ps.
- electrical: 24 pins over their slew limit at SS, 16 at TT and 18 at FF
  (the ECO was not applied).
- clocks: port register skew 49.2 ps at SS against 45.45 ps, 4 of 1,478
  port registers over (R25: 48.2 ps, 27 over), at
  ``u_rast_input.beat_data[485]`` (423.6 ps against a mean of 472.8 ps).
  A probe session on the final database with sign-off's SS parasitics
  shows two early groups: the cluster that got two delay buffers in the
  tree step (``clkearly_14``, hung at -35.4 ps against its -15 ps target,
  its registers now down to 432.4 ps) and the rasterizer skid gate, which
  again was not moved (its registers at 429.5 ps): at the moment the tree
  step judged it, it stood within 10 ps of its target, and the clusters
  hung after it moved the register mean. Each cluster is judged once
  against the mean of that moment.

Routing, DRC, LVS, IR (pass), power (238.0 mW for the block), levels and the
rest pass. Own checks on R26: scan shift through 20 chains (3,141 cycles),
the four-state reset run, the threshold crossing on the final netlists,
SLVT share (top 13.1%, block 14.8% of 152,254 cells), outline and
channels, and the spine band (no overflow) pass.

Flat timing across both levels (``scripts/flat_sta.sh``):

.. list-table::
   :header-rows: 1

   * - figure
     - R25 (with its ECO)
     - R26 (no ECO)
   * - top's sign-off, hold at FF
     - +4.1 ps
     - +1.4 ps
   * - flat hold at FF
     - -7.6 ps (29 endpoints)
     - -1.3 ps (4 endpoints)
   * - flat hold at SS
     - +5.4 ps
     - +18.0 ps
   * - flat setup at SS
     - -4.0 ps (2 rasterizer port paths); +1.6 ps with the reference of
       this run's flat script
     - -42.1 ps (262 endpoints), the route's miss
   * - flat insertion
     - 562.8 ps
     - 549.0 ps, slice clock pins 236.9 to 238.0 ps, 311.0 ps inside
   * - SRAM clock advance at FF, SRAM input hold
     - 60.8 ps, 16.8 ps
     - 64.7 ps, 19.8 ps

With the new views the difference between the top's sign-off and flat
timing at the slice pins falls from 11.7 ps (R25: +4.1 against -7.6) to
2.7 ps. The four flat hold misses end at
``u_slice0/u_input.u_queue.g_slot[0].data[5]`` and its neighbours, behind
``u_slice0/in_data[5]``, one of the slice pins that the ECO had given a
delay cell before it was left out.

Cells of the top by class (``scripts/cell_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - R25
     - R26
   * - synthesized logic
     - 34,546
     - 34,546
   * - clock tree
     - 1,177
     - 1,175
   * - repair buffers
     - 5,029
     - 5,013
   * - hold cells (from the ECO)
     - 4,360 (2)
     - 4,598 (0)
   * - tie cells
     - 294
     - 294
   * - taps
     - 3,207
     - 3,207

The raised hold constraints of the slice views cost 238 hold cells.

The boundary comparison (``scripts/boundary_compare.sh``, run by ``make
signoff``) on R26, at the 20 worst pins in the top's view each way, flat
minus the top's view:

.. list-table::
   :header-rows: 1

   * - check
     - R25
     - R26
   * - hold at FF, into the slices
     - -26.7 to -21.1 ps
     - -3.3 to 0.0 ps (largest difference 3.3 ps)
   * - hold at FF, out of the slices
     - -10.7 to -8.9 ps
     - -10.8 to -8.8 ps
   * - setup at SS, into the slices
     - +5.1 to +17.2 ps
     - -6.4 to +18.3 ps
   * - setup at SS, out of the slices
     - -5.3 to +21.2 ps
     - largest difference 8.9 ps (``u_slice2/in_ready[0]``: -38.1 ps in
       the top's view, -42.1 ps flat)

The views' clock-to-output arcs were not corrected (out of the slices flat
hold stays about 10 ps worse; the worst of those pins has +31.3 ps flat),
and setup into the slices stays up to 18 ps better flat than in the views.

``make signoff`` ended with 20 own steps passed and 2 failed
(``top_signoff``, ``flat_timing``); the hand-off passed its own checks
(``build/handoff``, manifest run R26). The whole ``make signoff`` took 1 hour
43 minutes on 12 threads from the routed top.

Next
----

- ECO routing: when the router stops on a pin without an access point on a
  net that the ECO did not touch (here a scan enable net), destroying that
  net's wires did not converge; try the route again without that remedy, or
  with only the stuck pin's wire segment removed, on R26's route, whose kept
  database and parasitics are in the build folder.
- Tree step: judge the port clusters and the skid gate again after all
  clusters are hung, against the final register mean, and against the port
  registers' own mean (which sign-off uses), before the repairs.
- Then the release run from an empty build folder.
