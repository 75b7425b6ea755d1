R33: make signoff of commit cabb084, run to its end
===================================================

R33 is ``RUN=R33 make signoff NUM_CORES=12`` at commit cabb084, in the
build folder of R32. The slice and the top's stages up to the tree were
current (their inputs had not changed since R32, which built them from an
empty folder at commit 293e2e4), so the top was built from its route stage,
with the clock channel rule of commit 653e380, and every sign-off, own
check, flat timing run and the hand-off ran again.

Slice
-----

``SIGNOFF PASS depth_slice`` with the recorded figures, and the slice's own
checks passed. The figures are R30's.

Top stages
----------

On 12 threads the top took 2 h 6 min from the start of its route stage to
the end of its final stage. The global route stage took 4,721 s. Its clock
channel rule moved 11 branch buffers and one dummy load out of the
channels under 10 um:

.. code-block:: text

   Clock channels: clkbuf_1_1_0_clkroot_clk_gates_net moved from (117.56, 143.10) to (117.56, 151.62)
   Clock channels: clkload0 moved from (117.56, 142.83) to (117.56, 151.62)
   Clock channels: 5 channels under 10.0 um, 11 branch buffers and 1 dummy loads moved

The scan enable tree got 209 buffers (``Scan enable nets after repair:
212, largest fanout 55``). The stage ended, on global route parasitics,
at -48.1 ps of setup and -2.4 ps of hold. The detailed route reached 0
violations at its 8th pass in 38 minutes (25,212, 5,362, 4,543, 269, 23,
5, 5, 0), so ``drt_mend_top.tcl`` found no marker. The ECO stopped on its
limit and left the route as it was:

.. code-block:: text

   ECO: 223 hold endpoints, 6 drivers over the slew or capacitance limit at the slow corner, 338 setup endpoints at the slow corner
   ECO: more than 50 failing hold endpoints or drivers: not an ECO's size; 5_route.odb is the route step's database, unchanged

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL depth_arbiter (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The failed ``ir`` item is the pending row of IR drop, under which nothing
failed (``nothing fails under the pending row depth_arbiter:ir:drop/*:
remove the row``); the failed ``clocks`` item is port register skew at SS,
which no row listed. Every other failing item stood under a row of
``signoff/pending``. The top's sign-off took 55 minutes. Routing, DRC, LVS,
crossings, equivalence, gate simulation, bench, coverage, mutants, power,
macros and the rest passed.

.. list-table::
   :header-rows: 1

   * - item
     - R33
   * - setup, func, SS
     - -88.3 ps, 335 of 20,818 endpoints, -3.956 ns in all; worst
       ``u_slot_queues.g_queue[2].second_bank_q[2]`` to
       ``u_slice2/in_data[193]``. TT +109.2 ps, FF +157.2 ps
   * - hold, func
     - FF -13.4 ps, 223 of 20,811 endpoints, -0.890 ns in all; worst
       ``u_config_decode.depth_state[22]`` to
       ``u_slot_queues.g_queue[0].g_lane[3].stored_q[26]``. SS +13.3 ps,
       TT +9.1 ps
   * - setup, shift
     - -4,817.2 ps at SS, -4,436.9 ps at TT, -4,221.0 ps at FF, each at 33
       of 30,078 endpoints: ``scan_en`` to the scan enables of the sensor
       domain's registers (worst ``u_sensor_control.captured_temp_q[8]``),
       in the path group of the 909 ps bound from clk to sensor_clk, which
       starts from the port's 4 ns input delay
   * - hold, shift
     - -6.6 ps at SS (3 endpoints), -14.3 ps at TT (3), -23.7 ps at FF
       (226, -0.956 ns in all), ``scan_en`` to the slot queues' scan
       enables (worst ``u_slot_queues.g_queue[3].g_lane[2].stored_q[39]``)
   * - slew
     - 41 pins over at SS and FF, 38 at TT, in both modes. 40 at SS are
       OA22x2 inputs on ``net10805``, which the placement buffer
       ``place10810`` (BUFx5_ASAP7_75t_SL at 94.6, 157.1 um) drives with 78
       loads: 419.3 ps at SS against 320 ps. The others: ``_37066_/B``
       (327.5 ps at SS) and slice input pins against the views' limits (at
       FF ``u_slice2/in_data[157]`` 76.7 ps against 55 ps, and three more)
   * - capacitance
     - no pin over
   * - port register skew
     - 47.3 ps at SS (at most 45.45), 34 of 1,545 registers over, worst
       ``u_rast_input.beat_block_row[110]`` at 423.8 ps against the mean of
       471.1 ps; 42.6 ps at TT and 41.8 ps at FF pass
   * - mean clock arrival at the registers
     - 471.1 ps at SS, 368.1 ps at TT, 308.4 ps at FF
   * - clock slew at TT
     - 37.7 ps (at most 60)
   * - static IR drop
     - 1.18% VDD (8.28 mV at ``u_slice0``), 1.13% VSS (7.88 mV at
       ``u_slice2``), 0.03% VDD_SENSOR
   * - power at TT (estimate, typical SRAM models)
     - 239.2 mW on the workload test
   * - crossings
     - 10 of 10 items; the crossing from ``u_sensor_control.sensor_ready_q``
       into ``u_sensor_control.u_sensor_reset_sync.stage1`` passes as a
       synchroniser in func and shift
   * - record
     - against R25's: 14 exceptions (15), 2,676 excepted endpoints (2,472),
       51,214 timed endpoints (41,968), setup slack -4,817.2 ps (+4.0),
       hold slack -23.7 ps (+3.5), and ``bench_samples_per_cycle_lent_lanes``
       (16.0), which the record does not hold
   * - cells
     - 46,162 placed, 34,768 logic cells (buffers and ties aside)

Own checks and flat timing
--------------------------

The top's own checks passed: scan shift through the 20 chains of the final
netlists, the four-state reset run and the threshold crossing on them, the
ECO's over-limit case, the SLVT share, cell classes, channels, the
floorplan check on the placed and final top and on its two bad inputs, and
spine band overflow with its bad input.

Flat timing across both levels (``scripts/flat_sta.sh``) fails as the top
does: func setup -79.0 ps at SS (359 endpoints), func hold -13.4 ps at FF
(223), shift setup -4,813.3 ps at SS and hold -23.6 ps at FF (226). Flat
insertion is 590.7 ps at 25,487 sinks (at most 595); the clk port reaches
the slice clock pins in 206.0 to 212.6 ps, and each slice's clock pin its
sinks in 320.6 to 320.8 ps, over the plan's 320 ps. The SRAM clock advance
is at least 88.6 ps at FF, and SRAM input hold at least 58.0 ps.

Pending rows after R33
----------------------

``signoff/pending`` was written again from these figures: the slack,
electrical slew and record rows give R33's items, a row for port register
skew was added, and the IR drop row was removed (commit 7809c41, which
changes no input of a layout stage). ``signoff run signoff/depth_arbiter.toml
-j 8`` at that commit, on R33's layout, took 44 minutes and gives:

.. code-block:: text

   SIGNOFF OPEN depth_arbiter (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

with the same figures as R33's sign-off. The slice's sign-off, the own
checks, flat timing and the hand-off were not run again at that commit.
