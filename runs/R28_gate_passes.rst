R28: the tree step judges its gates and clusters again, and the top from that step
==================================================================================

R28 is ``RUN=R28 make signoff NUM_CORES=12`` in the build folder at commit
c6b0d00. The slice's stages and views were current (R11's layout, signed
off again in this run); the top was built again from its tree stage, whose
gate script (``flow/scripts/cts_gates_top.tcl``) had changed, on R26's
placement.

Causes read on R26
------------------

Two probe sessions read the arrival of every clock gate's registers at SS
against the mean of all the clock's registers (sign-off's reference): one
on R26's database after the tree stage with placement estimates, one on
R26's final database with its extracted parasitics. The port gates that
stood furthest from the mean were never moved by the tree step:

.. list-table::
   :header-rows: 1

   * - gates
     - leaf of the gates' tree
     - registers' mean after the tree stage
     - once routed
   * - beat gate ``u_cell_clone24`` (1 register), ``u_cell_clone23`` (3)
     - ``clknet_leaf_10``
     - -39.6 ps, -37.4 ps
     - -49.2 ps, -47.4 ps
   * - skid gate ``u_cell`` (7), six beat clones (10 or 11 each)
     - ``clknet_leaf_9``
     - -31.6 to -34.7 ps
     - -40.1 to -43.2 ps

The tree step judged every gate once, before any moved, against a window of
10 ps around its target (15 ps before the mean). Moving 81 port gates and
71 others off the gates' tree took load off these two leaves, and the gates
left on them then stood 17 to 25 ps before the window. The step also timed
each cluster as it was hung and never again: six port clusters hung one
after another on one first-level buffer of the register tree,
``clknet_1_1_0_clkroot_clk_registers_net``, which carried eight clusters in
all, stood later at the end of the tree stage than when each was timed, by
38, 34, 25, 14, 11 and 4 ps in the order they were hung (``clkearly_2``,
``3``, ``9``, ``11``, ``12``, ``13``). Two clusters of other gates hung on
the net of a port cluster (``clkearly_14``) after that cluster had been
timed.

The early beat registers are also the capture registers of the top's worst
setup paths on R26 and in R27's ECO (``beat_data[485]``, ``beat_data[484]``,
``beat_block_row``): each ps of early capture is a ps of setup lost.

Fix
---

Commits af10f8f, b03d978 and c6b0d00 (``flow/scripts/cts_gates_top.tcl``):

- After every cluster hangs, the clusters and the gates are judged again, in
  up to three passes. A cluster off its target (a port cluster more than
  10 ps from it either side, another more than 15 ps late) is hung again
  from the delay measured below its buffer, its delay buffers removed
  first; a cluster that hanging again brings no nearer is settled. A gate
  off its target that is in no cluster joins a new one.
- No cluster hangs on another cluster's net.
- A port cluster more than 10 ps ahead gets a delay buffer, and any
  cluster's delay buffer stays only where it brings the cluster nearer.

The script was tried five times on a copy of R26's database after the tree
stage, in a harness that loads the flow's procedures and runs the script.
The first try stopped on a name that one of R26's clusters held (the
script now skips names in use); the second was stopped after its first
clusters. The third, with the other gates' limit lifted so that only the
nine port gates left on the two leaves moved, showed a ``BUFx4`` taking a
port cluster from 12.6 ps ahead of its target to 17.4 ps after it (the
buffer is now kept only where it brings the cluster nearer); the next pass
hung that cluster again at 5.0 ps from its target. The fourth stopped at
the script's last line, where the tally's loop had reused the counter's
name; the stage would have stopped there too (fixed in c6b0d00). The fifth
ran clean: a cluster hung again in two passes came back to the same tap
and offset (-26.3 ps against -15), and is now settled after the first. Two
earlier starts of this ``make signoff`` were stopped in the top's tree
stage when the harness showed those faults.

Tree step and global route
--------------------------

The first pass moved 81 port gates and 71 others into 27 clusters, as in
R26. The second hung 13 clusters again and moved 7 port gates and 8 others
into 7 new clusters; the third hung 9 again and moved 2 port gates into one
more: 35 clusters in all, 27 buffers removed, register mean 486.0 ps at SS
at the end (R26: 488.1). A probe session on the database after the tree
stage, with placement estimates, read the port gates' register means from
-28.0 to +5.0 ps from the mean of all the clock's registers at SS (R26:
-39.6 to +8.4 ps); the earliest are the skid and beat clones of
``clkearly_10``. The clusters of other gates ended from -13.4 to +23.2 ps
(``clkearly_17``, within its limit when the passes last judged it).

The tree stage took 7,177 s on 12 threads, against 59 minutes in R26: the
passes' tap searches, each of which estimates and times the whole design
again, take most of the hour more. Its setup repair ended at +5.6 ps (from
-119.5 ps at ``u_slice3/in_data[33]``) and its hold repair at -37.0 ps at
scan inputs of the slot queues, with 342 hold buffers (R26: +6.0 and
-44.2 ps).

Global route had no overflow (34.5% of the resources used). Before its
repairs setup stood at -27.0 ps (222 endpoints within the 10 ps margin;
R26: -34.1 ps, 188) and hold had 675 endpoints within the margin (R26:
415), the worst the skid registers' scan inputs at -38.3 ps; the repairs
ended at +10.3 ps of setup and +10.0 ps of hold, with 313 hold buffers.

Route and ECO
-------------

Global route took 38 minutes with its repairs and detailed route 38 more,
to no violation, on 12 threads.
The ECO stage read the routed top on its own extraction and changed
nothing: 90 hold endpoints at FF, 19 drivers over their slew or
capacitance limit at SS and 254 setup endpoints at SS are more than its
limit of 50 (``not_applied_over_limit``), so the final stage took the route
as it was. The ECO's record (``eco.rpt``), before and after alike:

.. list-table::
   :header-rows: 1

   * - figure (ECO's extraction)
     - R26's route
     - R28's route
   * - setup at SS, worst and endpoints
     - -38.1 ps, 249
     - -51.1 ps, 254
   * - hold at FF, worst and endpoints
     - +1.4 ps, 0
     - -15.7 ps, 90
   * - pins over their slew limit at SS and FF
     - 24 and 18
     - 34 and 19
   * - port registers over the limit at SS, worst
     - 4, -49.2 ps
     - 0, -39.8 ps
   * - port registers over the limit at FF, worst
     - \-
     - 0, -29.4 ps

(R26's column is its sign-off and R27's ECO record.) The port registers
came within the window; setup and hold did not.

Paths read on R28's route
-------------------------

Two probe sessions, one corner each, timed the routed top on the ECO's
extraction and printed the worst paths with their clock paths (figures
with the late or early derate of the SDC):

- Setup at SS, -52.3 ps: ``shd_valid`` to ``u_shader_return.port_valid_q``.
  The input delay of 500 ps counts from the port reference register that
  sign-off's helper picks nearest the clock's mean,
  ``u_result_output.g_slice[3].g_entry[11].stored_q[10]``, clocked through
  the gates' tree at 532.0 ps; the capture register is a free register of
  the register tree, clocked at 463.2 ps.
- Setup at SS, -41.9 and -36.6 ps: the beat release, launched at
  ``u_rast_input.beat_block_row[34]`` at 546.8 ps, behind ``clkearly_0``,
  which hangs on ``clknet_leaf_9`` of the gates' tree (that leaf's stage is
  111.2 ps once routed), into ``beat_block_row[127]`` and ``beat_data[189]``,
  clocked at 441.8 and 428.7 ps behind ``clkearly_27`` and ``clkearly_14``
  on the register tree.
- Hold at FF, -15.7 ps: ``u_rast_input.beat_data[297]``, behind
  ``clkearly_12`` on the register tree at 281.5 ps, into
  ``u_reorder_buffer.beat_copy_q[2][41]``, behind ``clkearly_25`` (other
  gates) on ``clknet_leaf_14`` of the gates' tree at 381.7 ps. The skid
  registers behind ``clkearly_6``, also on ``clknet_leaf_14``, capture
  ``rast_data`` at 369.4 ps against the port reference register
  ``skid_data_q[322]`` behind ``clkearly_10`` at 302.2 ps (-10.1 ps at
  ``skid_data_q[360]``).

So the misses stand between clusters hung on the gates' tree and clusters
hung on the register tree. 20 of R28's 35 clusters hang on leaves of the
gates' tree (``clknet_leaf_4``, ``_9``, ``_14`` and parts of others) and 5
on its first-level buffer ``clknet_1_1_0_clkroot_clk_gates_net``, against
2 of R26's 27 on such leaves. A third probe session read the port clusters'
register arrivals on the route, against the mean of the clock's registers
(497.0 ps at SS; 486.0 ps at the end of the tree stage), and compared them
with the tree stage's:

.. list-table::
   :header-rows: 1

   * - port clusters, by tap
     - clusters
     - change from the tree stage to the route, against the mean
     - on the route
   * - register tree (``clknet_0`` and ``clknet_1_1_0`` of the register tree)
     - ``clkearly_2``, ``4``, ``5``, ``12``, ``14``, ``27``
     - -16.1 to -20.7 ps
     - -39.6 to -15.8 ps
   * - first-level buffer of the gates' tree
     - ``clkearly_3``, ``9``, ``10``, ``11``, ``13``
     - +3.5 to +7.1 ps
     - -24.6 to +4.6 ps
   * - leaves of the gates' tree (``clknet_leaf_9`` and ``_14``)
     - ``clkearly_0``, ``6``, ``7``, ``8``, ``34``
     - +19.2 to +25.2 ps
     - -0.2 to +20.6 ps
   * - ``clknet_leaf_4`` of the gates' tree
     - ``clkearly_1``
     - +1.6 ps
     - -7.1 to -2.7 ps

The placement estimates of the tree stage put the gates' tree's taps 20 to
46 ps nearer to the register tree's than the route does, and the passes, which trust
those estimates, chose taps on both trees for clusters whose registers
exchange data (the beat release, the reorder buffer's beat copy). Why the
trees part once routed (wire of the leaves, the register tree's upper
buffers) was not read.

Sign-off
--------

The slice signed off again in this run::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off (excerpt of its lines)::

    OPEN  electrical   7 of 13 items passed, 178 s
            fail slew/func/SS: 34 pins over; worst u_slot_queues.g_queue[0].g_lane[2].stored_q[126]$_DFF_P_/D 0.421 ns (at most 0.32), ...
            fail slew/func/FF: 19 pins over; worst u_slot_queues.g_queue[0].g_lane[2].stored_q[126]$_DFF_P_/D 0.367 ns (at most 0.32), ...
    FAIL  slack        34 of 42 items passed, 182 s
            fail output_setup/func/SS: -0.000153 ns (at least 0), rst_n to rast_ready; 1 of 152 endpoints miss, by 0.000153 ns in all
            fail setup/func/SS: -0.052331 ns (at least 0), shd_valid to u_shader_return.port_valid_q$_SDFF_PN0_/D; 253 of 20827 endpoints miss, by 2.749 ns in all
            fail hold/func/SS: -0.003911 ns (at least 0), scan_in[18] to u_slot_queues.g_queue[3].g_lane[1].stored_q[24]$_DFF_P_/SI; 1 of 20820 endpoints miss, by 0.003911 ns in all
            fail hold/func/FF: -0.015679 ns (at least 0), u_rast_input.beat_data[297]$_DFFE_PP_/QN to u_reorder_buffer.beat_copy_q[2][41]$_DFF_P_/D; 91 of 20820 endpoints miss, by 0.2783 ns in all
    PASS  routing      6 of 6 items passed, 696 s
    PASS  ir           3 of 3 items passed, 778 s
    PASS  drc          3 of 3 items passed, 1590 s
    FAIL  clocks       16 of 17 items passed, 2497 s
            fail pending/port_skew/*: nothing fails under the pending row depth_arbiter:clocks:port_skew/*: remove the row
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL depth_arbiter (not signed off): 26 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Sign-off's port skew figure is 39.8 ps (``port_skew_ns`` in its report),
within the 45.45 ps limit in every mode and corner, so the port skew row
left ``signoff/pending`` with this record. The shift mode and TT repeat
the func lines above (hold -3.9 ps at SS, -3.3 ps at TT at the same scan
input). The record group fails because ``runs/signoff.csv`` holds R25's
slacks. The top's own checks that ran beside the sign-off passed (scan
shift on the final netlists, four-state reset, threshold crossing, the ECO
case over its limit, SLVT share, cell classes, channels and the spine
band).

Flat timing across both levels (``scripts/flat_sta.sh`` in ``make
signoff``) agrees with the top's sign-off and fails on the same figures::

    FAIL: setup slack -52.3 ps in func at slow
    FAIL: hold slack -3.9 ps in func at slow
    FAIL: clk port to u_slice0/clk 262.7 ps, above 260.0 ps
    FAIL: clk port to u_slice1/clk 261.9 ps, above 260.0 ps
    ok:   clk port to u_slice2/clk 258.4 ps
    ok:   clk port to u_slice3/clk 257.5 ps
    ok:   clk insertion 574.2 ps at 25487 sinks
    FAIL: hold slack -15.7 ps in func at fast
    ok:   SRAM clock advance at least 57.7 ps (u_reorder_buffer.u_reorder_a.u_macro/wclk)
    ok:   hold at every SRAM input, worst 20.5 ps in func

Flat insertion stays within 595 ps (574.2 ps; R26 549.0), but two slices'
clock pins come 1.9 and 2.7 ps after the plan's 260 ps share.

``make signoff`` ended with 20 steps passed and 2 failed (``top_signoff``,
``flat_timing``); the hand-off and the boundary comparison passed their
own checks. Its last start took 5 hours 5 minutes on 12 threads from the
top's tree stage (05:01 to 10:06 by the machine's clock).

What this run shows
-------------------

- The passes brought the port registers within the window (39.8 ps against
  45.45; R26 49.2 ps with 4 over), as the cause read on R26 (gates judged
  once, clusters timed once) led one to expect.
- They hung clusters on both trees, which the route moves 20 to 46 ps
  apart against the estimates, and the top's setup and hold are now worse
  than R26's (setup -52.3 against -38.1 ps at SS, hold -15.7 against
  +1.4 ps at FF). The step should hang the clusters on one tree (and the
  beat release's launch and capture clusters on one branch), or time the
  taps of each tree with the offset that the route gives it.
- The tree stage took an hour more than R26's; each try of a tap estimates
  the whole design's parasitics and times it again.

Next
----

Hang the clusters on one tree (or time each tree's taps with the offset
that the route gives it), keep the passes, and build the top again from
the tree stage; then the ECO, whose limit of 50 failing endpoints R28
exceeded. The commit after this record's makes the gates' tree above its
leaves the clusters' taps (the class that followed the mean within 3.5 to
7.1 ps above), any other buffer only where the gates' tree has none. It
was run only in the harness on R26's tree database, with the other gates'
limit lifted: it ran to its end, and the nine port gates' two clusters
ended on the gates' tree's first-level buffer at 8.4 ps after and 14.3 ps
before their target (the second settled). It has not been built to a
route.
