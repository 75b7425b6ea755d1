Design review
=============

The plan's review worked concrete cases through the plan and reported the
faults below, DR1 to DR12, each with its failing case. Cases SR1 to SR4
came from a second reading of the plan. Every fix is held in the plan and in the
interface specification. A case is closed when the run in its last column
passes, and the results of those runs are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR1
     - Slot 0 holds 0.2 at a quad and is cleared to 1.0. A quad covering only
       sample 0 at 0.5 passes under LESS and its bit mask writes macro 0
       alone. Once the flag drops, macros 1 to 3 return 0.2, and a later quad
       on samples 1 to 3 at 0.5 fails where it should pass. Stencil bits
       outside the write mask and the block summary go wrong the same way.
     - high
     - The first write to a flagged quad fills its half in all four macros
       with the clear value wherever the quad sets nothing, and the flag
       drops with it. A flagged block's summary starts from the clear depth.
     - bench run test=clear, case DR1
   * - DR2
     - A quad that may discard is in flight in a block, so the next opaque
       quad of that block is made late. Neither its allocation nor its
       return writes macros B and C, and its late test uses the depths of
       the entry's previous owner.
     - high
     - The interpolated depths are written at allocation for every late
       quad whose ``writes_depth`` flag is clear. Every shade result gets
       exactly one return.
     - bench run test=late, case DR2
   * - DR3
     - A block holds 0.5. Draw 1 (ALWAYS, write, may discard) sends L1 at 0.9
       late. Draw 2 (LESS, shader depth greater) sends bounded Q2 at 0.6,
       which is culled against the max of 0.5. L1 then writes 0.9, against
       which Q2 would have passed.
     - high
     - A bounded quad whose block has a late quad in flight is classified
       late and gets no cull test.
     - bench run test=bounded, case DR3 (L1's return held until after Q2's
       first pass)
   * - DR4
     - A quad, a clear and a quad on one word of one slot arrive in
       consecutive cycles. The older quad writes in S3 after the flags are
       set, or is forwarded into the younger one, or drops its flag, so the
       younger quad sees the old tile. The summary forward carries the old
       min and max across the clear.
     - high
     - The clear is a barrier that holds in S0 until S1 to S3 are empty and
       invalidates the write echo register.
     - bench run test=clear, case DR4 (every spacing from 0 to 4 cycles,
       then a bounded quad in the block)
   * - DR5
     - Beats alternate slots 0, 0, 1, 1 and 2, 2, 3, 3. Steering one quad per
       slice per cycle and holding the beat until every lane has gone takes
       two cycles a beat, so 8 samples per cycle. At ``SAMPLES_PER_CYCLE`` of
       8 a slice still gets one quad per cycle.
     - medium
     - One queue per slot in the spine takes every quad of a beat in one
       cycle and releases the beat at once. Each queue feeds its slice
       ``SAMPLES_PER_CYCLE/4`` quads per cycle. The sustained workload is the
       bursty four-tile walk.
     - bench run test=workload, case DR5 (``bench_samples_per_cycle`` at
       least 16.0), and bench run test=one_slot, case DR5
       (``bench_samples_per_cycle_one_slot`` 8.0 at ``SAMPLES_PER_CYCLE`` of
       8)
   * - DR6
     - 100 tags are out for shading and ``rst_n`` alone is pulsed. A new late
       quad gets tag 0, and the shader core then returns the old tag 0 into
       its entry.
     - high
     - The interface requires the shader core to discard every quad that it
       holds for the block when ``rst_n`` is asserted. A return to an entry that is
       not waiting is dropped.
     - bench run test=reset, case DR6 (``rst_n`` alone at its minimum length
       with 100 tags out, stray returns to free entries)
   * - DR7
     - The sensor's droop output settles 2 ns after its clock, so a
       synchronizer fed straight from the pin needs a crossing bound of at
       least 2 ns against 0.909 ns. With ``sensor_rst_n`` low and droop high,
       ``throttle_droop`` stays 1.
     - high
     - Droop is sampled into a ``sensor_clk`` register that
       ``sensor_rst_n`` resets, and is then synchronized into ``clk`` like the
       over-temperature flag.
     - the sign-off crossings check and timing on the placed top, and bench
       run test=sensor, case DR7 (droop high through a sensor reset)
   * - DR8
     - ``rast_ready`` is 1 from its register when ``rst_n`` falls mid-cycle.
       At the next edge the rasterizer completes a handshake while the beat
       register takes its reset, and the beat is lost.
     - medium
     - ``rast_ready``, ``shd_ready`` and ``disp_valid`` are gated by the reset
       synchronizer output, which asserts asynchronously. That path is bounded
       in the constraints.
     - bench run test=reset, case DR8 (``rst_n`` dropped at random points in
       a cycle, with a port monitor that fails on any handshake at an edge
       where the internal reset is asserted), and the timed reset path on
       the placed top (runs/R4, +19.8 ps)
   * - DR9
     - ``sensor_rst_n`` is held low at boot. A settings word starts a
       transfer that is never acknowledged, and a second settings word holds
       ``rast_ready`` low until the sensor reset ends. A single capture after
       the reset could also catch a settings write in progress.
     - medium
     - A synchronized flag says that the sensor domain is in reset. While it
       is set, settings words overwrite the held settings without waiting.
       After it clears, the held settings go over in a normal transfer, and
       nothing is captured without a request.
     - bench run test=sensor, case DR9 (``sensor_rst_n`` low during
       traffic with two settings words, and a release in each ``clk`` cycle
       around a settings write)
   * - DR10
     - The locked cell ceilings (44,000 for the slice, 32,000 for the top)
       are twice the estimates, so the size check passes a design far larger
       than planned.
     - high (no change)
     - The cells key bounds the synthesized netlist and is set at twice each
       level's estimate, because synthesis settings alone move the count by
       half. The size target is the placed count against the estimates
       (22,000 per slice, 16,000 for the top, 104,000 in all), which
       ``SAMPLES_PER_CYCLE`` is set to meet.
     - the size report at first synthesis and at placement, against the
       estimates (runs/R1 and runs/R3: the top is 2.5 times its estimate,
       and the plan takes the measured sizes)
   * - DR11
     - Clock buffers are about 0.6 times as slow at FF as at SS, so an SRAM
       clock advance of 60 ps at SS is about 36 ps at FF, against 50 ps of
       SRAM hold and 8 ps of uncertainty. About 3,300 SRAM inputs would need
       hold buffers.
     - medium
     - The advance is sized at FF (at least 50 ps there, about 80 ps at SS),
       and the hold buffers that remain are counted in the estimates.
     - flat hold at FF with extracted parasitics on every SRAM input, and the
       SRAM-to-flop clock offset report at SS and FF
   * - DR12
     - The sensor with its keep-out takes 20 x 24 um. Beside it the three
       reorder macros with their pin channels need 41 to 45 um, more than a
       40 um spine has, and the corridor left for about 700 nets past the
       sensor is 79% full before the cells' own routing.
     - medium
     - The reorder macros sit north of the sensor band, the spine is 58 um
       wide (48 um in the first floorplan, which overflowed, runs/R7 and
       R8), and the plan gives the track budget of the band (32% of the
       available tracks at ``SAMPLES_PER_CYCLE`` of 4 and 50% at 8, the
       value now set).
     - the CI floorplan check that no macro or cell lies in the keep-out,
       and global route overflow in the band
   * - SR1
     - With a toggle handshake, one settings word leaves request and
       acknowledge both at 1. A sensor reset then clears the acknowledge and
       the captured settings. The toggle sent after the reset brings the
       request back to the parity that the reset left, so nothing is
       captured and the sensor stays disabled.
     - high
     - A four-phase handshake. The request is held at 0 while either domain
       is in reset, and a transfer starts after either reset once the
       synchronized acknowledge is 0.
     - bench run test=sensor, case SR1 (one settings word, then
       ``sensor_rst_n`` alone, then a temperature above the threshold)
   * - SR2
     - Each slice has one dispatch lane and one ``disp_ready``. When the
       shader core stops taking shade results because its storage is full,
       the late results queued behind them on the same lane cannot leave,
       and those are what the shader core needs to free its storage.
     - high
     - The interface states that ``disp_ready`` must never wait for a late
       result, and that the shader core needs room for all 128 late quads
       that can be out for shading.
     - bench run test=backpressure, case SR2 (128 late quads out, with
       ``disp_ready`` low only as the contract allows)
   * - SR3
     - A late quad whose shader writes depth gets no depths written at
       allocation. Its return comes back with ``depth_written`` clear, and
       its late test uses the depths that macros B and C still hold from
       the entry's previous owner.
     - high
     - Macros B and C take one write a cycle, so writing them both at
       allocation and at return would halve the late rate. The interface
       now requires a quad with ``writes_depth`` set to return
       ``depth_written`` 1 with four depths, the interpolated depth where
       the shader wrote none, and the reorder buffer asserts it in
       simulation.
     - bench run test=late, case SR3 (depth-writing shader that writes no
       depth, entries left dirty by earlier traffic), and the contract
       violation script that must fail on the assertion
   * - SR4
     - At ``SAMPLES_PER_CYCLE`` of 8 a slice makes two results per cycle but
       has one dispatch lane, so it stays at 4 samples per cycle.
     - medium
     - At 8 each slice has two result outputs. Results carry their slot and
       may leave on any lane whose own slice has nothing waiting, if the lane
       is empty or its result is taken in that cycle, so a lane can be lent
       in every cycle.
     - bench run test=one_slot at ``SAMPLES_PER_CYCLE`` of 8, case SR4 (8
       samples per cycle), and test=lane_lending (pairs of two slots, 16
       samples per cycle; 12 before commit fd96f59, when a lent lane was
       lent again only every other cycle)

Status of the covering runs: every bench case above passes in all twelve
runs (``signoff run --only bench`` on both levels, in CI), the ordering
models pass, and the CI floorplan check finds nothing in the sensor
keep-out.

- DR7: the crossings check passes on the routed slice (R11) and on the
  routed top (R10, every check run): every clock domain crossing is covered. The
  shift-mode entry for the two resets is gone, since sign-off searches no
  crossings in shift mode. The top's timing check is open (R10: setup
  -33.6 ps from the rasterizer beat registers to clock gate enables, hold
  -6.1 ps at FF), with its figures in ``signoff/pending``. The R11 top, with
  the beat release taken off those enables, stopped at global route and
  was not timed routed.
- DR11: on the routed top and slices (R10), flat timing
  (``scripts/flat_sta.sh`` with sign-off's SPEF of each level) finds no hold
  miss at the SRAM inputs (worst 35.7 ps) and an SRAM clock advance of at
  least 76.6 ps at FF. The top's reorder SRAMs lead the register mean by
  90 to 101 ps at SS and 69 to 78 ps at FF after the tree. On R16 the same
  check finds at least 47.4 ps of hold at the SRAM inputs and an advance of
  at least 67.3 ps at FF, on R19 (after the top's ECO) 50.6 ps and
  68.0 ps (``runs/R18_post_route_eco.rst``), on R21 48.5 ps and 68.3 ps,
  on R22 48.6 ps and 67.0 ps (``runs/R20_eco_wires.rst``), and on R25,
  with the registered bank selects and a new tree, 16.8 ps and 60.8 ps
  (``runs/R25_eco_corners.rst``), and on R26 (no ECO applied) 19.8 ps and
  64.7 ps (``runs/R26_views_hold.rst``).
- DR12: on the 58 um spine the top's global route ends with no overflow
  anywhere, and ``scripts/check_spine_overflow.tcl`` passes (R8 to R10,
  R16, R19, R24 and R26; R20 to R22 reuse R19's route and R25 R24's). On the
  48 um spine it failed (R7).

The review also noted that the clock insertion split of 300 ps and 250 ps
leaves only about 17 ps of the 595 ps cap once the late derate is applied.
The plan now states both figures as maxima with the derate included, and
since R11 it splits the cap as 260 ps and 320 ps, from the built slice.

Ordering model findings
-----------------------

The ordering models (``doc/ordering_models.rst``, ``make model``) found no
fault in the rules as now specified. Each item below is a rule that writing
them made us decide, with the model check or bench case that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - rule
     - covered by
   * - OM1
     - The first write to a flagged quad fills what it does not set from the
       data it read (clear value merged with forwarded writes). The slice
       drops the flag when that write issues, so a second write never sees
       the flag.
     - pipeline model (variant ``FILL_FROM_READ`` fails), bench run
       test=clear, case DR1
   * - OM2
     - Writes are forwarded to younger quads of the same word or block at
       distances 1, 2 and 3, the last from a register that holds the previous
       write, because a read and a write of one word at one edge are not
       defined by the macro views.
     - pipeline model (three forwarding variants fail), bench run
       test=clear, case DR4 at spacings 0 to 4
   * - OM3
     - A state number is in use from the classification of a late or bounded
       quad, not from the point where a bounded quad is found not culled.
     - messages model (variant ``STATE_USE_FROM_CLASSIFY`` fails), bench run
       test=late, state numbers with 128 tags out
   * - OM4
     - A quad with ``writes_depth`` set returns ``depth_written`` 1, since
       only other quads keep their interpolated depths (SR3).
     - messages model, bench run test=late, case SR3, and
       ``tests/contract_violation.sh``
   * - OM5
     - An entry waits for its return from the dispatch handshake of its shade
       result, so a stale return after a reset cannot land in it.
     - messages model (variant ``WAITING_FROM_DISPATCH`` fails), bench run
       test=reset, case DR6
   * - OM6
     - An entry is freed at retire while its late test is still in the slice.
       The top gives a tag to a new quad only once the old quad's late or
       culled result has been made, so at most 128 late quads are in flight.
     - messages model, and the assertion in ``block_counters`` that releases
       of one block come in classification order
   * - OM7
     - The shader core needs room for as many quads as there are reorder
       entries, or a shade result can block the late result it waits for
       (SR2).
     - messages model (shader room 1 deadlocks), bench run
       test=backpressure, case SR2
   * - OM8
     - A state entry writes the slice's table as it leaves S0 and a quad
       reads its state by S2. Four state numbers leave two cycles of margin,
       which early quads rely on.
     - pipeline model
   * - OM9
     - The tile clear barrier is needed as stated.
     - pipeline model (variant ``CLEAR_BARRIER`` fails), bench run
       test=clear, case DR4
