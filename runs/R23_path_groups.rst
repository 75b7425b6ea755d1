R23: the ECO reads each endpoint's worst path group
===================================================

R22 left 50 endpoints at the rasterizer beat registers failing setup by up
to 24.4 ps after its ECO, all from ``u_block_counters.block_busy`` through
the classifier, where its own figures had predicted at least 80 ps of
slack. R23 was to run the mended ECO and the final stage again on R19's
route (R15's tree, the route stage of commit 2e27759), as R20 to R22 did.
It stopped twice on faults of the new code and was then ended before its
router, so that R24 (``runs/R24_bank_select.rst``), which runs the same ECO
on a route with the new slot queues, could have the cores. Figures are at
SS in func mode unless a line says otherwise.

R22 reproduced by make
----------------------

``make top-final NUM_CORES=6`` at commit bba6a8a (the ECO of 7b80a41) in
the build folder gave the same ECO record as R22's scratch run, row for
row but for the router's minutes (28.5 and 29.0), and the same
``6_final.v`` and ``6_final.def`` (equal SHA-256). The GDS files differ in
their header date alone. The slice's ECO and final stages ran again on the
hash of ``eco.tcl`` and left the slice and its views as they were.

The cause
---------

Each beat register's ``D`` pin ends two paths: the clock group's path from
``block_busy`` (34 cells) and the ``rst_n`` path under the reset path delay
exception. The ECO's ``pin_slack`` took the first path that
``find_timing_paths -to`` returned, which was the path delay group's. Timed
with the flow's SDC at ``u_rast_input.beat_data[41]$_DFFE_PP_/D``
(``build/probe13/busy.tcl``):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - path delay group (``rst_n``)
     - clock group (``block_busy[7]``)
   * - kept route with the ECO's sizes, extracted before the ECO
     - +123.6 ps
     - +36.7 ps
   * - the same on placement estimates
     - +143.7 ps
     - +1.1 ps
   * - R22's result, extracted
     - +67.3 ps
     - -24.4 ps

The ECO put an ``HB2xp67`` before that pin for a hold miss of -2.4 ps at FF,
predicting 83.6 ps of setup left, and the 51 ps of the cell at SS took the
clock group's path to -24.4 ps. Of R22's 110 delay cells, 67 went before
beat registers. The hold paths of those registers come from the lane
inputs of the beat and meet the ``block_busy`` path only at the last gate.

The fix (commit dd58656)
------------------------

- ``pin_slack`` takes the worst slack over every path group, and the
  endpoint lists keep each endpoint once at its worst.
- A delay cell goes before the endpoint's pin only if that pin's setup
  leaves room. Otherwise it goes before a data input of the endpoint's worst
  hold path, nearest the endpoint first, whose net has at most four loads
  and whose setup through the pin leaves room (``hold_candidates`` and
  ``try_delay_cells`` in ``eco.tcl``). The record's ``added`` rows name the
  pin each cell drives.

R23 at commit dd58656 stopped in its first hold delay cells: a cell that
cost too much setup was to give way to the smaller one chosen before it,
and the ECO passed a list where ``replace_cell`` wants a cell name (fixed
in 173dbd5). At 173dbd5 it placed three delay cells, the third before
``_55260_/B`` on the hold path of ``u_rast_input.beat_data[168]`` (setup
22.5 ps through that pin, hold -3.0 to +7.5 ps predicted), and stopped at
the next ``insert_buffer`` on ``EST-0104 inconsistent parasitics state``.
A session on the routed slice (``build/probe13/est_test.tcl``) gave the
same error after a ``replace_cell`` that put a smaller cell back, followed
by a timing query and an ``insert_buffer``; with ``estimate_parasitics
-placement`` right after the put-back, every later insert, removal and
query passed. Commit 64fb08f makes the estimates again after a put-back
and after a removal. R23 was then started a third time and ended in its
setup sizing, before any result.

Slice cases (``scripts/eco_case.sh`` on a copy of the routed slice, 3
threads):

- ``tests/cases/eco_hold_few.sdc`` passed at dd58656: result ``changed``
  and no hold endpoint failing at FF when measured in a session of its own
  (worst +2.2 ps). All its delay cells went before endpoint pins.
- ``tests/cases/eco_hold_path.sdc`` (new) holds the reset path to
  ``u_test.s3_group_result_word[14]`` to 20 ps of setup by a path delay of
  its own. At dd58656 the ECO put that endpoint's HB cell before
  ``_38536_/A`` on its hold path (721 ps of setup through that pin), the
  result was ``changed`` and no hold endpoint failed at FF after. The new
  ``hold_path`` line of the case failed on ``eco_hold_few``'s record, where
  that endpoint's cell drives its own pin.
