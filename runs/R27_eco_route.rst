R27: the ECO on R26's route, routed in a session of its own, and early port registers
=======================================================================================

R27 is the top's post-route ECO on R26's routed database (the route stage
of commit 9ccd8be, built by ``make`` in the build folder), tried three
times in scratch work folders on copies of that database and of its
extracted parasitics (``eco_before.spef``, whose hash the ECO checks
against the database), on 10, 4 and 12 threads. The slice is R11's layout;
its ECO ran again on the new hash of the ECO's scripts and left it as it
was (``result unchanged``), and its views came out byte for byte the same.

Causes read on R26
------------------

Pin without an access point
  R26's ECO stopped in the detailed router's first pass on the scan enable
  pin of ``u_slot_queues.g_queue[3].g_lane[3].stored_q[120]`` (DRT-1231),
  a register that neither moved nor changed. The first try of R27 kept the
  registers out of the driver sizing (R26 had resized
  ``u_reorder_buffer.survive_q[81][2]`` from ``SDFHx1`` to ``SDFHx2``) and,
  on DRT-1231, destroyed every signal net's wires and routed again from
  the guides that the database keeps (46,580 nets with guides, read in a
  probe session). The router stopped on the same pin again, then routed
  every net and ended with 1,193 violations (shorts and end-of-line
  spacing on M2 and M3, in the north half of the spine); its passes from
  the sixth on took no time and mended nothing, as R26's had at 1,117
  after one net's wires. The route step itself had routed the same guides
  to no violation in 35 minutes. So the second ``detailed_route`` in the
  session that stopped does not converge, whatever wires are destroyed;
  the second call did not read the technology, libraries and design again
  (DRT-0149, DRT-0150 and the instance analysis, DRT-0162 to DRT-0164,
  appear in the first call's log alone), so it works on the router's own
  copy of the design from the first call. That this copy is the cause is
  inferred from these two runs, not read in the router. Why the first call
  found no access point on that pin was not read either.

  Fix (commit 65f4883, ``flow/scripts/eco_route.tcl``): on DRT-1231 the
  stuck pins' nets lose their wires, the database and the ECO's record are
  written, and the route runs in a session of its own (``ECO_RESUME``),
  which the Makefile runs up to three times; each ends at once when there
  is nothing to resume. The ECO now also refuses a route that leaves any
  router violation.

Early port registers
  Sign-off's port skew compares each register on a port path with the mean
  arrival of all the clock's registers (472.8 ps over 9,241 registers at SS
  in a probe session of R26's final database, the figure that sign-off
  prints), not with the port registers' own mean, as R26's record had
  said. The four registers over the 45.45 ps limit in R26 are
  ``u_rast_input.beat_data[485]`` (-49.2 ps), alone on the clock net of the
  beat gate's ``u_cell_clone24``, and ``beat_data[357]``, ``[361]`` and
  ``[484]`` (-47.4 ps), the three registers of ``u_cell_clone23``. Both
  clones hang on the gates' tree leaf ``clknet_leaf_10``; six more beat
  clones, whose registers' means come 40.1 to 42.0 ps early, and the skid gate
  hang on ``clknet_leaf_9``. (This record first put all of them on
  ``clknet_leaf_9``; corrected from a probe of R26's final database in
  R28's record.)

  Fix (commit 65f4883, ``flow/scripts/eco.tcl``): a port register more
  than 5 ps inside the limit early is mended at the cell that drives its
  clock net, if that net drives registers alone: first by a delay buffer
  before the driver's clock input (the first of ``BUFx2``, ``BUFx3`` and
  ``BUFx4`` that fits), else by moving that input to another clock net of
  the tree within 60 um whose buffer's output arrives later by what the
  group allows. Each is kept only if no register of the group comes more
  than 30.45 ps late, the paths that the group launches keep 5 ps of setup
  at SS and those that it captures keep the flow's 10 ps of hold, judged by
  the clock shift under placement estimates taken off the extracted
  slacks. The port skew at each corner is now a figure of the ECO's record.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - ECO
     - result
   * - first (10 threads)
     - registers kept out of the driver sizing; on DRT-1231 every signal
       net routed again in the same session; a ``BUFx4`` before
       ``u_cell_clone24``
     - DRT-1231 on the same pin, then 1,193 violations after 35 minutes;
       setup at SS -38.1 to -55.5 ps; ``not_applied_setup_worse``. Its own
       figures after the route: slew 24 to 3 pins at SS and 18 to 0 at FF,
       port skew -49.2 to -47.8 ps (4 to 3 registers over)
   * - second (4 threads)
     - the clock moves and the cell list added
     - stopped before its route, which would have met the same stop; its
       repair moved five beat clones from ``clknet_leaf_9`` to
       ``clknet_leaf_11``, ``clknet_leaf_12`` and a part of ``clknet_leaf_9``,
       put a ``BUFx2`` before ``u_cell_clone24`` (-49.2 to -26.1 ps
       predicted) and found no fit for ``u_cell_clone23``: two nets within
       60 um arrive 7.0 to 17.8 ps later, inside the window, but neither
       kept the margins once tried
   * - third, ``make signoff`` in the build folder at commit 65f4883
     - the ECO of that commit
     - stopped: the handler of DRT-1231 cut the pin's terminal from the
       name after removing its escapes and found no net (fixed in 3b4ae82,
       then run on R26's database in a probe session)
   * - fourth, ``RUN=R27 make signoff NUM_CORES=14`` at commit 3b4ae82
     - the ECO of that commit, through the Makefile's sessions
     - DRT-1231 on the same pin; the resumed session routed the database in
       8 minutes to no violation (3,341, 268, 147, 21, 0 over its passes);
       the ECO's own figures after it are below. Setup at SS came out
       0.7 ps worse (-38.1 to -38.8 ps), so the ECO left the route as it
       was: ``result not_applied_setup_worse``

The fourth try's record (``eco.rpt``), before and after the ECO, on the
ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before (R26's route)
     - after (not applied)
   * - setup at SS, worst and total
     - -38.1 ps, -3,389.3 ps (249 endpoints)
     - -38.8 ps, -423.1 ps (46 endpoints)
   * - hold at SS and FF
     - +18.2 ps, +1.4 ps
     - +18.4 ps, +2.2 ps
   * - pins over their slew limit at SS and FF
     - 24 and 18
     - 2 and 0
   * - port registers over the limit at SS, worst
     - 4, -49.2 ps
     - 20, -49.4 ps
   * - router
     - \-
     - no violation, 17.7 minutes over both sessions

The repair sized 8 drivers and 150 cells for setup (its own figure at the
end of the sizing on the extracted parasitics: +5.0 ps at SS), put 18 hold
delay cells and 5 repeaters, a ``BUFx2`` before ``u_cell_clone24`` and
moved five beat clones off ``clknet_leaf_9``; 140 nets were routed again.
It left ``u_cell_clone23`` (a ``BUFx2`` would leave the paths that its
registers capture 4.6 ps of hold, under the 10 ps margin) and the skid
gate (hold -7.9 ps) as they were, and nine loads of ``net9256`` over
320 ps at FF on the extracted parasitics before; after the route no pin at
FF was over. The moves made the port skew worse, not better: 20 port
registers over against 4 (the ECO's first try, with one ``BUFx4`` before
``u_cell_clone24`` and no move, gave 3). Each move was judged alone under
estimates, and every move took a load off ``clknet_leaf_9``, which also
clocks the skid gate, whose registers then come earlier (``u_cell_clone23``
hangs on ``clknet_leaf_10``, as corrected above). That reading rests on the figures above; the ECO's routed
database was not kept (a result that is not applied is deleted).

Two more tries on copies of R26's route, each on 7 threads beside the
other, ran commit 3b4ae82's ECO with one change each in a scratch copy of
its scripts (and kept the routed database and printed the worst paths,
which the committed ECO does not): the fifth without the port register
clock repair, the sixth with the delay buffers but no clock move. Both
stopped on the same pin, resumed in a session of their own, routed to no
violation (33 minutes of routing on 7 threads) and were applied by the
ECO's rules:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - R26's route
     - fifth: no clock repair
     - sixth: ``BUFx2`` before ``u_cell_clone24``
     - fourth (``make``): that buffer and five moves
   * - setup, worst
     - -38.1 ps
     - -32.0 ps
     - -35.8 ps
     - -38.8 ps
   * - setup, total (endpoints)
     - -3,389.3 ps (249)
     - -417.8 ps (38)
     - -661.9 ps (50)
     - -423.1 ps (46)
   * - port registers over the limit, worst
     - 4, -49.2 ps
     - 4, -49.3 ps
     - 3, -48.3 ps
     - 20, -49.4 ps
   * - pins over their slew limit at SS and FF
     - 24, 18
     - 2, 0
     - 2, 0
     - 2, 0

The setup misses that the ECO leaves are the early port registers
themselves. In the fifth try the worst endpoints at SS are
``u_rast_input.beat_data[485]`` (-32.0 ps, ``u_cell_clone24``),
``beat_data[484]`` (-28.8 ps, ``u_cell_clone23``) and the
``beat_block_row`` registers of the other beat clones on
``clknet_leaf_9`` (-14.6 to -19.6 ps), all captured 40 to 49 ps before
the clock's mean; and the path delay from ``rst_n`` to the ``rast_ready``
output (-6.7 ps). In the sixth, ``beat_data[485]`` is no longer among the 12
worst endpoints of the clock group, but ``beat_data[484]`` fell to -35.8 ps and ``beat_block_row[9]``
from -19.6 to -29.7 ps: the delay buffer put ``clknet_leaf_10``, which
also clocks ``u_cell_clone23``, through the router again (the ECO's record
names that net; this record first said ``clknet_leaf_9``, and so does a
comment in ``flow/scripts/eco.tcl``). The
estimates under which the ECO judged its clock repair saw each group
alone. So the clock repair is now off unless ``ECO_PORT_CLOCKS`` is set,
and the moves are gone (commit of this record); the early groups are
listed in the ECO's record as left.

The sizing's own figure at its end (+5.0 ps on the extracted parasitics)
did not hold once routed (-32.0 ps without any clock repair): the paths
left are captured at those early registers, whose clocks the sizing does
not change, and 40 to 49 ps of early capture is more than sizing the data
path recovers. The cause is upstream, in the tree step: the beat gate's
clones on ``clknet_leaf_9`` of the gates' tree come about 40 to 49 ps
before the clock's mean once routed, where the tree step aimed the port
gates at 15 ps before it.

Sign-off
--------

The slice, signed off in the fourth try's ``make signoff`` at commit
3b4ae82::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top was not signed off in R27: its ECO was not applied in the
``make`` run, whose final stage would have been R26's again, and the
fifth and sixth tries, which were applied, ran scripts that are not
committed as they stood. ``make signoff`` was stopped after the top's ECO
stage (44 minutes on 14 threads, the resumed route included). The ECO
case ``eco_hold_few`` passed at commit 65f4883 (27.5 minutes of routing
on 3 threads, no violation).

Next
----

- Tree step: bring the beat gate's clones to their target as routed. They
  hang on one leaf of the gates' tree and come 40 to 49 ps before the
  clock's mean once routed, so that both the port skew and the top's
  worst setup paths end there; the tree step's estimates put the port
  gates near 15 ps before the mean. Judge that leaf against the routed
  figures of R26, and move or delay the beat gate's clones at the tree
  step, where the router routes the whole tree once.
- Then ``make`` from the tree step on: the ECO then runs the committed
  scripts (without the clock repair); the fifth try gives -32.0 ps at SS
  for R26's tree.
