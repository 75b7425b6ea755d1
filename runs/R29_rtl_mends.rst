R29: both levels from an empty build folder, with the RTL mends and scan enable timed in shift
==============================================================================================

R29 is the layout of commit 3addcb5 (RTL of commit fd96f59) from an empty
build folder: ``make slice-final slice-views NUM_CORES=12``, then
``RUN=R29 make signoff NUM_CORES=12`` in the same folder, which found the
slice current and built the top from synthesis. It is the first layout of
the three RTL mends (an idle lane completing a pair, lane lending, the
settings check under a sensor reset) and of the shift SDCs that time
``scan_en`` instead of holding it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - floorplan
     - placement
     - tree stage
     - route stage
   * - slice
     - 60 s
     - 63 s
     - 205 s
     - 165 s
     - 1,388 s
   * - top
     - 74 s
     - 56 s
     - 478 s
     - 5,349 s
     - not ended

The slice's ECO took 128 s, its final stage 78 s and its views 119 s. The
top's tree stage ended at -12.2 ps of setup and -49.2 ps of hold on
placement estimates (register mean 479.8 ps at SS, 316.8 ps at FF). Global
route had no overflow; its repair took setup to +10.0 ps (worst endpoint
before it ``u_result_output.g_slice[1].odd_row_q[1]``, the read pointers of
the new lane lending) and hold to +10.0 ps with 1,603 hold buffers (R28:
313). Detailed route came down to one violation by its 13th iteration and kept
it through the 53rd, where stubborn tiles held one or two workers for
minutes at a time (the 46th more than ten minutes, the 53rd more than 25).
It was stopped after 2 h 18 min to end the session, so the top has no
routed database and the router's report of the violation was never
written.

Slice sign-off
--------------

``signoff run signoff/depth_slice.toml`` in ``make signoff`` gives SIGNOFF
FAIL on slack, electrical and record, all from timing ``scan_en`` in
``shift``:

.. code-block:: text

   fail hold/shift/SS: -0.025714 ns (at least 0), scan_en to u_input.u_late.g_slot[1].data[29]$_DFF_P_/SE; 6 of 12803 endpoints miss
   fail hold/shift/FF: -0.02105 ns (at least 0), scan_en to u_input.u_queue.g_slot[0].data[33]$_DFF_P_/SE; 12 of 12803 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail timed_endpoints: 21690, recorded as 17640 (within 353)

The function SDC holds ``scan_en`` at 0, so repair at placement had left
three scan enables on the port net itself (the rest behind a
``BUFx16f``), and the flow repaired no hold on ``scan_en``. Function
timing passed (setup +16.8 ps at SS, hold +4.4 ps at FF), and so did every
other group.

Fix, tried on the slice alone
-----------------------------

Commits 2739eb1 and dd5d2c7 (``flow/scripts/cts_post.tcl``,
``grt_pre_top.tcl``): once the tree is built, buffers at the ``scan_en``
pin take every load, and both hold repairs give ``scan_en`` its minimum
input delay of 0 with no maximum. Each try was a slice built from R29's
placement in a scratch build folder on 4 threads, so its route differs
from one that ``make`` would build on 12:

.. list-table::
   :header-rows: 1

   * - slice
     - hold buffers at global route
     - shift hold SS / FF
     - func setup SS, hold FF
     - static IR drop VDD
     - sign-off
   * - R29 (no fix)
     - 148
     - -25.7 / -21.1 ps
     - +16.8, +4.4 ps
     - 0.461%
     - FAIL: slack, electrical, record
   * - one ``BUFx4`` at the pin
     - 679
     - +27.7 / +1.7 ps
     - +9.7, +1.7 ps
     - 0.531%
     - FAIL: ir (lvs and drc read views not written again, not judged)
   * - ``BUFx2`` then ``BUFx4``
     - 664
     - +28.9 / +5.0 ps
     - +23.8, +5.0 ps
     - 0.466%
     - every group passes but record

The record fails on figures that timing ``scan_en`` moves (timed endpoints
21,690 against 17,640, exceptions 3 against 4), so ``runs/signoff.csv``
needs a new record from a slice that ``make`` builds. The IR drop of every
try peaks at the same clock buffer of the write stage
(``clkbuf_1_0__f_u_write.u_w4_gate.gated_clk``). The top has not been built
with the fix.

The extra hold buffers are not understood. A third try, with the two pin
buffers and without the minimum delay, also found 747 hold endpoints at
global route (661 buffers) and was stopped before its sign-off, so the
minimum delay may not be their cause. A probe of the scan enables' hold
slacks on these databases timed none of the scan enables and gave no
answer.

Top
---

The top's floorplan check (``make top-check``, now also run by ``make
signoff`` and CI) passes on R29's placed top: the sensor at (87.43,
89.47) um with nothing within 4 um, the reorder macros in the spine with
8 um channels, the slices mirrored towards the spine, 818 ports on their
edges and chains 16 to 19 of 3,077, 3,077, 3,077 and 33 flops. The bad case
``tests/cases/top_eco_cell_near_sensor.tcl`` fails it for the reason it
names. On R29's tree-stage database the check passes as well (density
outside macros 54.0% against 60%), and the case
``tests/cases/top_clock_buffer_near_sensor.tcl``, run from that database
(``make top-check-cases TOP_CASES=... TOP_CASE_ODB=4_cts.odb``), fails it
with ``FAIL: clkbuf_regs_0_ lies within 4.0 um of the sensor``.

The shift SDC's check report on the placed top gives -47.2 ns of setup at
the scan enables, because ``scan_en`` is not buffered before the tree (the
flow buffers it after the tree); this is the report of the constraint
check at placement and is not a sign-off figure.

Not run
-------

- The top's ECO, final stage, sign-off, own checks, flat timing, hand-off
  and boundary comparison, since its detailed route did not end.
- The scan enable fix on the top, and on a slice that ``make`` builds.
- The top's floorplan check on a final database.
