Depth arbiter plan
==================

The depth arbiter sits between the rasterizer and shader dispatch of one
shader core. It takes up to four 2x2 quads per cycle, tests them against the
depth and stencil of four resident 32x32 tiles, and decides for each quad
whether its test can run before shading. The thermal and droop sensor sits in
the same block and drives the two throttle flags.

The block is built in ASAP7 at 1.1 GHz (909 ps) in two levels. The slice
(``depth_slice``) is hardened once and placed four times. The top
(``depth_arbiter``) holds the shared logic, the reorder buffer and the sensor.
Everything seen at the ports, every word and field, and the ordering rules are
given in the interface specification (``doc/interface.rst``). This note covers
the structure behind them, the floorplan and the clocking.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - slice
     - ``depth_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000 each
     - 4 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``
   * - top
     - ``depth_arbiter``
     - one
     - 16,000 own
     - 3 ``fakeregfile_128x64``, 1 ``thermal_droop_sensor``

That is about 104,000 placed cells and 23 SRAMs. The clocks are ``clk``
(909 ps) and ``sensor_clk`` (20 ns), asynchronous to each other. The modes are
``func`` and ``shift``. The SRAM models have a single typical corner, so every
figure below that rests on their timing or power is an estimate.

Function
--------

Tile slot s is owned by slice s. The top classifies each quad in arrival
order as one of three classes.

- Early quads are tested and written by their slice at once, and the slice
  sends the final mask as an early result.
- Late quads get a reorder tag. They pass through their slice once to be sent
  out as a shade result, and are tested when their shader return has come
  back.
- Shader-depth-bounded quads get a reorder tag and are first tested against
  the min and max summary of their 4x4 block. A quad that certainly fails is
  culled and its tag is released without shading. Any other bounded quad goes
  on as late.

The exact conditions for each class and the cull table are in the interface
specification. Two of the conditions protect the ordering. A bounded quad
whose block has a late quad in flight is classified late, because the older
quad can still move the summary. An early quad whose block has a late quad in
flight is also made late, so that it cannot overtake the older quad.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``rast_input``
     - beat register and skid buffer, ``rast_ready`` from a register
   * - ``config_decode``
     - configuration words into depth and stencil states, tile clears and
       sensor settings, state entries to the slices in order with the quads
   * - ``classifier``
     - classification, late count lookup and update, with a bypass between the
       lanes of one beat
   * - ``block_counters``
     - a block record for each of the 128 tags, which makes the busy flag of
       each of the 256 blocks (4 slots by 64 blocks), per-slot and per-state
       late counts
   * - ``slot_queues``
     - one input queue per slot, up to four writes per cycle into one queue
   * - ``reorder_buffer``
     - 128 entries in three ``fakeregfile_128x64``, allocation, return write
       and in-order retire
   * - ``shader_return``
     - shader return register, tag lookup, stray return filter
   * - ``result_output``
     - result buffers of 16 entries per slice, lane steering, dispatch
       registers
   * - ``sensor_control``
     - settings handshake, sensor domain registers, threshold compare,
       synchronizers, throttle registers
   * - ``reset_control``
     - reset synchronizers, registered reset tree, port gating

Ordering
--------

The interface specification states the outcome wherever requests can meet on
one address or resource. The design keeps those rules with five mechanisms.

- Every quad, late ones included, passes through its slot queue and its slice
  pipeline once, in arrival order. A late quad is sent for shading only from
  that pass, so its late test can never overtake an older quad of its slot.
- The block counters keep, for each late and bounded quad in flight, its block
  and whether a younger quad of the same block followed it. A block is busy
  from the classification of such a quad until its youngest one has written
  back in S3 or been culled. This takes the place of 256 counters of 8 bits,
  which mapped to about 15,900 cells against 8,300 for the records. It relies
  on the quads of one block leaving in classification order, which holds
  because late tests retire in order and only the oldest quad of a block can
  be culled, and an assertion checks it. The classifier includes the older
  lanes of the same beat through its bypass. A classification and a release
  in one cycle both take effect.
- The reorder buffer retires in allocation order, at most one entry per cycle,
  so late tests run in classification order. A culled entry is skipped when
  its turn comes.
- At the slice input the late entry goes ahead of the queue. This never
  reorders two accesses that must stay ordered, because a queued quad of the
  same block was classified while the older quad was in flight and is late
  itself. Different blocks never share an SRAM word.
- State changes and tile clears wait in the top until no late quad in flight
  can see them, as described below.

Reorder buffer
~~~~~~~~~~~~~~

An entry is 192 bits across three macros. Macro A holds the slot, position,
quad id, coverage, state number and class, written at allocation. Macros B
and C hold the four 24-bit depths. They are written at allocation with the
interpolated depths of every late quad whose ``writes_depth`` flag is clear
(discard-only quads and early quads made late), and at the return of a quad
whose shader wrote depth. Each late quad therefore writes B and C once, so
their single write port keeps up with one late quad a cycle. A quad with
``writes_depth`` set must return ``depth_written`` 1 with four depths, and
the reorder buffer asserts this in simulation.

When an allocation that stores depths and a return with depth meet in one
cycle, the return is written and the allocation waits a cycle, which is seen
at the ports only as a beat that takes one more cycle. The returned flag, the surviving
coverage and the waiting flag of every entry are registers. An entry waits
for its return from the edge after its shade result is taken on dispatch, and
a return whose entry is not waiting is dropped. ``shd_ready`` is high whenever the top is out
of reset, because every tag in flight has its storage.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - input
     - registers for the entries from the slot queue and for the late entry,
       late entry first
   * - S0 issue
     - word address and half, clear flags, hazard check against S1 to S3,
       SRAM read address
   * - S1 read
     - SRAM data after the 218 ps read, forwarding, registered
   * - S2 test
     - bounds, stencil and depth tests, stencil operations, new depth and
       stencil, block min and max merge, cull test of bounded quads
   * - S3 write
     - depth and stencil write with bit mask, summary write, result and
       write-back notice
   * - output
     - result register at the slice port

Sample lane m (0 top left, 1 top right, 2 bottom left, 3 bottom right) of
every quad lives in depth macro m. The word address is the quad index
(``16*y + x``) divided by two, so the 128 words hold the 256 quads of the
tile. The two 32-bit halves of a word hold the even and odd quad of a
horizontal pair, each as 8 bits of stencil and 24 bits of depth. The bit
write mask selects the half, the samples that are written and the stencil
write mask. The summary macro holds one word per block with its max, min and
flags.

A read address and a write address of one word can meet at the same edge.
We treat the read data as undefined in that case and never use them, because
forwarding covers every such read.

Word forwarding
~~~~~~~~~~~~~~~

A quad must see every write of every older quad of the same word, as if the
quads were tested one after the other. The macro latches a write at the edge
that ends S3 and returns it to reads latched at later edges. A younger quad
whose read was latched up to three cycles after the older quad's read
therefore needs the write forwarded.

.. list-table::
   :header-rows: 1

   * - distance
     - older quad when the younger is in S1
     - source
   * - 1
     - S2
     - older quad's S3 register, muxed in at the start of the younger's S2
   * - 2
     - S3
     - older quad's S3 register, into the younger's S1 register
   * - 3
     - written at the edge that latched the younger's read
     - write echo register (the last write, held one more cycle), into the
       younger's S1 register
   * - 4 or more
     - done
     - the macro

Each forward is merged under the older quad's bit write mask, oldest first,
so partial writes of several older quads combine correctly. The same sources
and distances apply to the summary word of a block.

Summary loop
~~~~~~~~~~~~

The merged min and max of a block must serve the next quad of the same block
one cycle later. For that reason the SRAM data are registered in S1 before
any use, and the 218 ps read stays out of the loop. The loop runs from the
S3 summary register through the distance 1 mux and two 24-bit compares back
into the S3 register. The cull test of a bounded quad in S2 uses the same
forwarded summary.

Tile clear and the first write after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear entry is a barrier. It holds in S0 until S1 to S3 are empty, then sets
the 256 quad flags and 64 block flags of the tile in one cycle, stores the
clear depth and stencil, and invalidates the write echo register. No write or
forward of an older quad can cross it.

A quad or block whose flag is set reads as the clear value. The first quad
that issues on a flagged quad takes a fill write with it, and S0 drops the
flag at that issue. The fill write covers the quad's half in all four depth
macros, with the clear value in every sample and stencil bit that the quad's
own test does not set, and it is made even when no sample passes. Its
forwarded mask is the whole half, so a younger quad of the same word that
issues before the write has landed sees the clear value merged with the older
quad's samples. The first quad on a flagged block writes the summary with the
clear depth as both min and max, merged with its own depths.

A reset sets every flag with the reset clear value, so the SRAM contents need
no initialization.

Sizing parameter
~~~~~~~~~~~~~~~~

``SAMPLES_PER_CYCLE`` (2, 4 or 8) is set inside ``depth_slice``, because a
hardened block is instantiated without parameter overrides. It was planned at
4. We set it to 8, the value whose cell count comes nearest the estimate of
22,000 placed cells per slice.

.. list-table::
   :header-rows: 1

   * - ``SAMPLES_PER_CYCLE``
     - cells at synthesis
     - placed cells
     - run
   * - 2
     - 11,689
     - not placed
     - flow synthesis of a scratch copy (runs/R1)
   * - 4
     - 14,065
     - not placed
     - flow synthesis of a scratch copy (runs/R1)
   * - 8
     - 24,415 at the first synthesis, 24,645 now
     - 24,342 (taps aside)
     - runs/R1, runs/R3

- At 2 a quad issues twice, top row then bottom row, and the second issue is
  treated as a younger quad of the same block, so that its summary merge
  follows the first. The four-tile walk then reaches only 8 samples a cycle.
- At 8 the slice takes two quads of one word per cycle (entry 1 with entry 0).
  They read the same words, write different halves in one write, and both
  merge into the block summary. The slice sends up to two results a cycle,
  and the top sends the second on a free lane.

State numbers
-------------

The top and every slice keep four depth and stencil states, numbered as the
interface specification describes. Each quad carries its 2-bit state number,
and a late entry carries it back to the slice. The top keeps a count of late
quads in flight for each number and holds a new state while the count of its
number is not zero.

In the slice a state entry writes its table entry as it issues in S0. An early
quad still in S1 to S3 cannot be using that entry. Its number comes back only
after four state entries, each of which takes an issue slot behind the quad,
and by then the quad has left S3.

A tile clear of slot s waits in the top until the slot's late count is zero,
then passes to slice s in order with its quads.

Latency
-------

An early result leaves within the limit of the interface specification
(11 cycles) when nothing else is queued for its slot. As built, ``disp_valid``
is high 8 cycles after the edge at which the beat was taken, for a quad
processed in the beat's first cycle. Classification, the late count lookup
and the queue write are logic in the cycle after that edge, and the stages
below are registers.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - register loaded
   * - 0
     - top
     - beat register (rasterizer handshake)
   * - 1
     - top
     - slot queue entry, never bypassed
   * - 2
     - slice
     - input buffer at the slice port
   * - 3 to 6
     - slice
     - S0 to S3
   * - 7
     - slice
     - output register
   * - 8
     - top
     - dispatch lane register, ``disp_valid`` high (the result buffer is
       bypassed when empty)

The result leaves at the next edge where ``disp_ready`` is high, edge 9 at the
earliest. Each cycle that the beat spends before the quad's lane is processed
(a configuration word ahead of it, a second late or bounded quad, or a quad of
the beat up to the next configuration word that cannot be written to its full
slot queue) adds one cycle, so a quad behind three configuration words reaches
the limit.

Throughput
----------

The sustained workload is a rasterizer that walks the four tiles together in
bursts (beats with slots 0, 0, 1, 1 then 2, 2, 3, 3), of early quads, with
dispatch always ready. Each slot queue takes every quad of its slot in a beat
in one cycle, so the beat is released at once, and each queue feeds its slice
``SAMPLES_PER_CYCLE/4`` quads per cycle. The classifier holds a beat only when
a queue lacks room for that beat's quads of its slot. At the planned size every
slice then tests one quad per cycle and the block reaches 16 samples per cycle,
which is the sign-off goal for ``bench_samples_per_cycle``.

- Quads of one slot alone reach ``SAMPLES_PER_CYCLE`` samples per cycle. At 8
  the slice has two result outputs, and its second result leaves on any lane
  whose own slice has no result waiting, if that lane is empty or its result
  is taken in the same cycle. The match of slices to lanes uses registers
  only, and ``disp_ready`` selects between the prepared updates at the end.
- The 16 result credits of a slice cover a top round trip of up to 8 cycles
  with two results a cycle, about twice the planned loop.
- The late path is bounded by the shader return, reorder allocation and
  retire, one quad per cycle each. A late quad also takes two issue slots in
  its slice.
- The single write port of macros B and C is shared by allocations and
  returns with depth, so a stream of late quads whose shaders all write depth
  sustains one late quad every two cycles.

At ``SAMPLES_PER_CYCLE`` of 2 each slice tests two samples per cycle, so the
four-tile walk gives 8 samples per cycle and misses the goal. At 8 the walk
stays at 16, because the rasterizer port carries four quads per beat.

.. list-table::
   :header-rows: 1

   * - ``SAMPLES_PER_CYCLE``
     - expected one-slot figure
     - expected walk figure
     - slice cells (placed)
     - block cells (placed)
   * - 2
     - 2
     - 8
     - not yet measured
     - not yet measured
   * - 4
     - 4
     - 16
     - not yet measured
     - not yet measured
   * - 8
     - 8
     - 16
     - not yet measured
     - not yet measured

Resets
------

Each domain has an asynchronous, active low reset that is taken in by a
two-stage synchronizer (``DFFASRHQNx1``, off the scan chains) in its own
domain. The synchronizer output asserts at once and releases two edges after
the port rises. Every other register has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. In ``test_mode`` the synchronizers
are bypassed.

In the ``clk`` domain the synchronizer output feeds a reset tree of two
registered stages. Every register of the top and of the slices takes its reset
from the second stage (the slices on their ``rst_n`` port), so the whole domain
enters and leaves reset at the same edges. The synchronizer output also gates
``rast_ready``, ``shd_ready`` and ``disp_valid`` directly. Those ports close
without waiting for an edge, and no port completes a transfer at the edge
where the reset takes effect. The path from the synchronizer to the three
ports is bounded with a maximum delay in the constraints. At the release the
ready registers themselves are still in reset for two more edges, so no port
opens before the logic behind it.

Minimum lengths
~~~~~~~~~~~~~~~

The interface specification asks for ``rst_n`` low for at least 8 edges of
``clk`` and ``sensor_rst_n`` low for at least 2 edges of ``sensor_clk``. We
require that every register of the domain has taken its reset before the
port rises, from any start state. The release then only travels the same
registered path, and verification from a random start state needs no special
case.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n`` (edges of ``clk``)
     - ``sensor_rst_n`` (edges of ``sensor_clk``)
   * - first edge, possibly lost because the assertion is not timed to it
     - 1
     - 1
   * - registered reset tree (the tree flops have no reset and flush here)
     - 2
     - none
   * - register takes its reset
     - 1
     - 1
   * - needed
     - 4
     - 2
   * - specified
     - 8
     - 2

The 4 spare ``clk`` edges cover repeater stages that placement may add to the
reset tree. The sensor domain has no tree and needs no margin there.
Neither length has to cover edges of the other clock, because the settings
handshake recovers by its own rule (below).

One domain alone
~~~~~~~~~~~~~~~~

The interface specification gives what each reset alone does at the ports.
The logic behind it is as follows.

- A ``clk`` reset empties every queue, pipeline, result buffer and reorder
  entry, clears the late counters, sets every clear flag and resets the four
  states. The slice credit counters reset to 16 at the same edge as the top's
  result buffers empty, so the credit loop restarts consistently.
- A ``clk`` reset also resets the held sensor settings to enable 0 and the
  throttle registers to 0. The request of the settings handshake is held at 0.
  After the release the clk side waits for the synchronized acknowledge to be
  0 and then sends the held settings, so the sensor ends up disabled.
- A ``sensor_clk`` reset clears the captured settings, the sampled temperature
  code and droop flag, the compare registers and the acknowledge at the first
  ``sensor_clk`` edge under reset. The two flags reach the throttle ports
  through two synchronizer stages and a register in ``clk``, so they fall
  within 4 ``clk`` cycles of that edge.
- A flag that the sensor domain is in reset is set at the first
  ``sensor_clk`` edge under reset and synchronized into ``clk`` by two
  stages, so the ``clk`` side sees it from the second ``clk`` edge after that
  edge. While it is seen, settings words overwrite the held settings without
  waiting and the request is held at 0. Before that, a settings word waits for
  a transfer in flight as outside a reset, at most one ``sensor_clk`` period
  and three ``clk`` edges after ``sensor_rst_n`` falls.

Settings handshake
~~~~~~~~~~~~~~~~~~

Settings cross to the sensor domain by the four-phase handshake of the
interface specification. The clk side holds the settings stable while the
request is 1, so the sensor domain can capture them as a word. A transfer
starts only when the request is 0 and the clk side sees the acknowledge as 0.
Every reset of either domain leads back to that state, and the clk side then
sends its held settings, whatever was in flight when the reset came. A second
settings word waits only while a transfer is in flight and the clk side does
not see a sensor reset.

Sizes
-----

Slice outline
~~~~~~~~~~~~~

We take the mean cell area from the platform LEF for a cell mix of a
pipelined datapath with about 2,300 flops in the slice.

.. list-table::
   :header-rows: 1

   * - group
     - share
     - typical cells
     - area (um2)
   * - scan flops
     - 10%
     - ``SDFHx1``
     - 0.365
   * - inverters and buffers
     - 25%
     - ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``
     - about 0.075
   * - two-input gates
     - 25%
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 0.087
   * - complex gates
     - 30%
     - ``AOI21x1``, ``AOI22x1``, ``AO22x1``, ``OAI21x1``
     - about 0.14
   * - XOR, adder, majority
     - 10%
     - ``XOR2x1``, ``XNOR2x1``, ``FAx1``, ``MAJx2``
     - about 0.18

That gives a mean of about 0.14 um2, so the 22,000 cells take about
3,100 um2. The macros take 1,124 um2 for the four depth macros
(8.36 x 33.6 um each) and 234 um2 for the summary macro (8.36 x 28.0 um).
With an 8 um pin channel in front of each macro and a 2 um halo on its inner
side, they block about 2,820 um2.

At 54% of the unblocked area the cells need about 5,740 um2, and the slice
about 8,560 um2 in all. At 4:3, taller than wide, that is about 80 x 107 um.
The first synthesis at ``SAMPLES_PER_CYCLE`` of 8 (runs/R1) gave 4,505 um2
of cells and macros, so the outline follows from it rather than from the
estimate: 4,505 / 0.54 = 8,342 um2 of core, 79.11 x 105.57 um on the site
and row grid at 4:3 (53.9%), and a die of 80.19 x 106.65 um with two rows of
margin on every side. The arithmetic stands in the slice's flow
configuration. At that width three macros with their channels no longer fit
east of the middle with 8 um channels, so the pin channels are 7 um. The
outline is fixed at RTL freeze.

Top estimate
~~~~~~~~~~~~

Most of the top's registers are storage: two beat registers, the classified
beat, the per-tag block records, four slot queues of four entries, the
returned flags of 128 tags, four result buffers of 16 entries and the four
states. They come to about 8,600 flops, more than half of the 16,000 cell
estimate before any logic.

Measured sizes
~~~~~~~~~~~~~~

The first placements (runs/R3) give 24,342 cells per slice and 39,883 own
cells at the top, taps aside, so the block has about 137,000 placed cells
against the estimate of 104,000. The slice is 11% over its estimate at
``SAMPLES_PER_CYCLE`` of 8, and 4 would leave it 35% under. The top is 2.5
times its estimate, because its storage alone exceeds half of it. We take
these figures as the planned sizes from now on: slice 24,500 and top 40,000
placed cells, about 138,000 in all. Neither level was padded or cut to reach
a figure. The synthesized counts stay below the ceilings of the
specification's limits (44,000 and 32,000 times 1.5).

Floorplan
---------

The die is near square, with the four slices in a 2x2 and a vertical spine
between the columns.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slice outline
     - 80.19 x 106.65 um
   * - spine
     - 58.05 um wide, full core height
   * - channel between the north and south slice of a column
     - 10.04 um (at most 12 um)
   * - core margin
     - about 3 um on every side, whole sites and rows
   * - die
     - 224.478 x 230.04 um

The die width is two slices, the spine and the margins
(3.024 + 80.19 + 58.05 + 80.19 + 3.024 = 224.478 um). The height is two slices,
the channel and the margins (3.24 + 106.65 + 10 + 106.65 + 3.24, rounded up
to the row grid, 230.04 um). The plan's first figures (84 x 112 um slices, a
222 x 240 um die) assumed a slice at 47% on the estimate. The die area is
now 51,639 um2, and the die center lies in the middle of the channels.

The spine was first 48 um wide. The top then synthesized to about 39,000
cells, more than twice the 16,000 that the plan counted, which filled the
free spine to 62% at placement, and the first global route overflowed at the
mouth of the channel between the west slices (runs/R7). At 58.05 um the
placed cells take about 54% of the free spine. The channels are kept free of
logic by soft placement blockages, so that only port and repair buffers
stand there.

Slices
~~~~~~

The east pair is placed R0 with its ports on the west edge, facing the spine.
The west pair is mirrored (MY). In the slice, depth macros 1 and 0 and the
summary macro sit in a row against the north edge, from east to west, and
depth macros 3 and 2 against the south edge. Both rows start flush with the
east core edge, east of center. Their pins face west with a 7 um channel in
front of each macro. Each sample lane's test logic lies beside its macro, and
the input registers and S0 sit at the port edge.

The four instances share one pin plan. The sensor and its keep-out sit in
front of the top 24 um of the south-west slice's port edge, so the pin plan
keeps the top 26 um of the port edge free of signal pins. The remaining 80 um
hold the 471 ports on M4 at one pin every third track. The quad entries take
the north part of what remains, the late entry and the controls the middle and
the results the south part.

Spine
~~~~~

From north to south the spine holds:

- the rasterizer input, configuration decode, classifier, block counters and
  slot queues, under the rasterizer pins on M5 and M7,
- the three reorder macros in one row just north of the die center,
- the sensor band just south of the center,
- the shader return register, the result buffers and the dispatch registers
  at the south edge, under the dispatch and shader return pins.

The reorder row sets the spine's first width. Macros A and B face each other
across one shared pin channel and C has its own (3 x 8.36 + 2 x 8 = 41.1 um).
Centered in the 58.05 um spine, it leaves 8.5 um on each side for the north
slices' ports that face it, which had 3.5 um in the first floorplan. The buses pass the reorder row on M5 and M7 over the macros,
which obstruct M1 to M4 only.

The sensor (12 x 16 um) sits on the west side of the spine next to the mouth
of the channel between the west slices, where the test lanes of those slices
are closest. With its 4 um placement keep-out it takes 20 x 24 um, and no
reorder macro shares its band. The west pins (``sensor_clk``,
``sensor_rst_n`` and the throttle flags) enter through that channel. The north
part of the spine (about 74 x 58 um) was planned to hold about four fifths of
the top's logic, about 1,800 um2 at the estimate. The synthesized top is
larger (see the floorplan figures above).

Track budget past the sensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

East of the sensor and its keep-out, the band is 58.05 - 20 = 38 um wide. Every
net that passes the sensor runs north and south, so it can use only the
vertical layers M3, M5 and M7. M2, M4 and M6 serve the band's own cells and
the west pin nets. M7 may also pass over the sensor and its keep-out (20 um),
where M1 to M5 are obstructed.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks
     - reserved
     - available
   * - M3 in the band
     - 0.036
     - 1,056
     - half for the band's own cells
     - 528
   * - M5 in the band
     - 0.048
     - 792
     - power straps, 7%
     - 736
   * - M7 in the band
     - 0.064
     - 594
     - power straps and via landings, 15%
     - 505
   * - M7 over the sensor and keep-out
     - 0.064
     - 312
     - ``VDD_SENSOR`` and ``VSS`` straps, 4 um
     - 250
   * - total
     -
     - 2,754
     -
     - 2,019

The nets that cross the band are counted from the slice port contract. The
quad entries to the south slices come from the slot queues north of the band,
and the result buffers sit at the south edge. The late entry is one bus from
the retire register to all four slices, with a valid and a ready per slice.

.. list-table::
   :header-rows: 1

   * - nets
     - at 4
     - at 8
   * - quad entries to the two south slices (129 bits, valid, ready)
     - 262
     - 524
   * - late entry bus to the south slices
     - 129
     - 129
   * - results and credits of the two north slices
     - 66
     - 132
   * - write-back and cull notices of the south slices to the counters
     - 30
     - 60
   * - shader return to the reorder buffer
     - 109
     - 109
   * - clock trunks, reset, scan and test
     - 34
     - 34
   * - sensor settings ending in the band
     - 25
     - 25
   * - total
     - 655
     - 1,013

At the planned size the nets take 32% of the available tracks and leave about
1,360. At ``SAMPLES_PER_CYCLE`` of 8 they take 50% and leave about 1,000. The
global router also takes a quarter of each layer's capacity away
(the platform's layer adjustment of 0.25), so it will report the band at about
43% and 67% of its capacity. The 8 um of keep-out strips on M3 and M5 (about
390 tracks) are not counted and are the reserve. A late entry bus per slice
instead of one shared bus would add 127 nets.

Slice port budgets
------------------

The slice's ports face top registers through the spine, so its budgets are
derived from the top's side of each path at the slow corner. The clock to
output (65 ps) and setup (20 ps) are those of an LVT ``DFFHQNx1``. The route
and logic figures are estimates for the spine lengths of the floorplan, and
30 ps is the skew allowed at port registers.

.. list-table::
   :header-rows: 1

   * - slice ports
     - top side of the path
     - total
     - budget
     - left in the slice of 882 ps
   * - ``in_*``, ``late_valid``, ``late_data``, ``out_credit``,
       ``scan_in`` (inputs)
     - clock to output 65, route up to 180 um 160, derate 11, skew 30
     - 266 ps
     - 350 ps
     - 532 ps
   * - ``rst_n`` (input)
     - measured in run R9: register 22 ps before the mean, clock to output
       78, inverter and buffer to the four slices 145, derate included
     - 202 ps
     - 250 ps
     - 632 ps
   * - ``out_valid``, ``out_data``, ``scan_out`` (outputs)
     - route up to 220 um 200, buffer write select 50, setup 20, derate 14,
       skew 30
     - 314 ps
     - 400 ps
     - 482 ps
   * - ``in_ready``, ``late_ready`` (outputs)
     - route 160, queue select 130, setup 20, derate 15, skew 30
     - 355 ps
     - 455 ps
     - 427 ps
   * - every port in ``shift``
     - top port 4000, east edge route up to 500
     - 4,500 ps
     - 4,500 ps
     - 5,473 ps of 9,973

The reset first had the data inputs' 350 ps. The slice's reset tree reaches
every register and clock gate enable, and in run R9 it missed setup by 30 ps
with that budget, while the top delivered the reset 202 ps after its
register mean. It now has 250 ps. The top times the whole path against the
slice's Liberty view, so the split is checked at the top as well.

The budgets stand in the slice's SDC and sign-off configuration.

Minimum delays and input slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's Liberty views are scalar in the input slew: their setup and hold
values hold only for the slew that the views were written with. Until run R10
the slice SDC gave every input a ``BUFx4`` driver, which is about 20 ps of
slew, while the top drove the slice pins from whatever cells repair had left
there. In flat timing of R10 the top's slews at the first cell behind the
slice pins reached 380 ps at SS (95% of the ``in_data`` pins under 268 ps),
and the slice's first hold buffers slowed by up to 106 ps on them, which
neither level's own sign-off saw.

- Every slice input except the clock has a slew budget of 100 ps at SS. The
  views are written at that slew, without the SDC's ``BUFx4`` driver, and
  carry it as each input pin's ``max_transition``, so the top's repair sizes
  its drivers to it and its sign-off checks it. The SDC keeps the driver,
  which sign-off asks of every input: a first run with the budget as the
  SDC's input transition and no driver (R11a) left the slice's scan enable
  unbuffered, 137 pins over the slew limit. The fast view is written at
  55 ps and the typical view at 75 ps, since the same drivers gave 0.55 times their SS slew at FF
  in R10 (the typical figure is taken midway and was not measured).
- Each input's hold constraint in the views is the larger of the model's and
  the one that the view session's own timing measures at a sharp edge: 10 ps
  at FF, 14 ps at TT and 18 ps at SS (``flow/scripts/view_hold.tcl``). On the
  slice of R11, ``write_timing_model`` gave hold constraints 12 to 14 ps below
  the session's own timing at the same slew (``in_data[233]`` falling at FF,
  55 ps: 136.2 ps against 148.8 ps), and the top drives the slice pins with
  sharper edges than the budget (12.1 ps at FF at the worst flat hold pin of
  R25), which the hold buffers behind the pins turn into about 10 ps more. In
  R25 the top's sign-off saw hold into the slices 21 to 27 ps better than
  flat timing did; on R25's database with the new views the 20 worst slice
  pins agree with flat timing within 0.2 to 5.8 ps (flat the worse). The
  budgets' slews stay the pins' ``max_transition``.
- Scan enable is timed in ``shift`` at both levels (the tester's 4 ns, and a
  minimum of 0). Once the tree is built, the flow puts two buffers (``BUFx2``
  then ``BUFx4``) at its pin, which take every load, and gives it the minimum
  delay alone while it repairs hold, so hold is repaired on its paths to the
  scan enables without a setup budget in ``func``. Without them, the routed
  slice of R29 missed hold in ``shift`` by 25.7 ps at SS at scan enables
  that its port drove directly. With one buffer, hold repair at global route
  took 679 buffers (148 before), and static IR drop rose from 0.46% to 0.53%
  at the clock buffer of the write stage; with two, 664 buffers and 0.47%.
  The scan enable tree behind those buffers comes from repair_design. At
  the top, repair at global route builds it on the scan enable nets alone,
  since the tree stage's repair left R31's scan enable driving 9,268 loads
  from one buffer.
- The minimum input delays are the top's fastest arrivals at the slice pins at
  FF in R10, counted from the slice's mean register arrival as the maximum
  budgets are, rounded down to 5 ps and never below 0. The top holds them by
  its own hold repair against the slice views, which carry them as hold
  constraints.

.. list-table::
   :header-rows: 1

   * - slice inputs
     - fastest arrival at FF in R10
     - minimum delay
     - slew at SS
   * - ``in_data``
     - 6.2 ps
     - 5 ps
     - 100 ps
   * - ``in_valid``
     - 14.2 ps
     - 10 ps
     - 100 ps
   * - ``late_valid``
     - 35.1 ps
     - 30 ps
     - 100 ps
   * - ``late_data``
     - -5.9 ps
     - 0 ps
     - 100 ps
   * - ``out_credit``
     - 3.9 ps
     - 0 ps
     - 100 ps
   * - ``rst_n``
     - 49.6 ps
     - 45 ps
     - 100 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - -12.4 ps (``scan_in``)
     - 0 ps
     - 100 ps

Outputs keep a minimum delay of 0 and the 10 fF load.

Clocking
--------

``clk`` enters on the north edge. Its insertion delay is at most 595 ps from
the port to every flop and macro at the slow corner, measured flat with the
late derate. We split it into two maxima, measured the same way.

- At most 260 ps from the port to the four slice clock pins, through the
  spine. The top's own sinks are balanced to the slice flops.
- At most 320 ps from the slice clock pin to every sink inside the slice.

The sum is 580 ps, so 15 ps remain for the difference between the slice's
tree in context and on its own. Both are derated maxima. The split first
gave the slice 250 ps and the spine 300 ps. The built slice needs more: its
mean register arrival is 261.7 ps (R10) and 264.6 ps (R11) at SS from its
clock pin without the derate, and its latest sink came at 310.7 ps in flat
timing of R10 with the derate, while the spine took 204.4 to 216.3 ps to
the slice pins there. The split is restated from those figures, and flat
timing of R10 kept the whole insertion at 560.9 ps. A top built with the
R11 slice has not yet been timed flat.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Every SRAM clock pin (``rclk`` and ``wclk``, slices and top) is clocked early,
so that its 50 ps hold is met without buffer chains and its read path gains
the time. Clock buffers are about 0.6 times as slow at FF as at SS
(``BUFx4`` at low load is 26 ps at SS and 16 ps at FF), so the advance is
sized at FF.

- At FF the advance is at least 50 ps. A scan flop's clock to output delay
  there is about 29 ps, so an SRAM input path meets 50 ps of hold plus 8 ps of
  uncertainty with about 20 ps to spare.
- At SS the same tree gives about 80 ps. SRAM input paths lose that time and
  the read paths into S1 gain it.

Hold buffers that remain on SRAM inputs are counted in the cell estimates.

The slice's buffers hang on the earliest tap that gives this advance, which
is the trunk, so in R11 its SRAMs lead the register mean by 110 to 138 ps at
SS and 74 to 100 ps at FF, more than the 80 ps above. We keep that lead and
bound it by what it costs. In the slice alone (sign-off's SPEF of R11) the
SRAM inputs meet hold at FF by 56.7 ps, and at SS they meet setup by
102.9 ps, while the read registers behind the SRAMs meet setup by 452.2 ps.
The advance is therefore at least 50 ps at FF and at most 140 ps at SS, the
upper figure set by the setup of the SRAM inputs (estimates, since the SRAM
timing is typical only).

``sensor_clk`` enters on the west edge through the channel between the west
slices and clocks only the sensor domain and its scan chain.

Clock tree structure
~~~~~~~~~~~~~~~~~~~~

The tree builder works only below root buffers that the flow places first
(``flow/scripts/cts_pre.tcl``). On the first slice run the stock tree put the
15 clock gates on an H-tree of their own, three ``BUFx24`` levels deep, and
padded the free registers with five delay buffers to match, for 281 ps of
mean insertion at SS. The structure is now as follows.

- A ``BUFx24`` at the ``clk`` port drives a trunk.
- On the trunk, one ``BUFx24`` drives every clock gate and another drives the
  registers that no gate controls.
- The tree builder makes a tree below the free registers' root and below each
  gate, from ``BUFx12f`` to ``BUFx24``, with leaf clusters of up to 30 sinks.
- The clock gates are swapped from ``ICGx1`` to ``ICGx4``, which drive the
  root of their own tree in about 40 ps rather than 60 ps.
- Delay buffers go ahead of the free registers' root until their mean
  arrival is within 10 ps of that of the gated registers, because the tree
  builder does not balance the two when it is given the nets.
- Each SRAM gets a ``BUFx16f`` of its own beside its clock pins, hung on the
  tree tap that gives at least the advance above. The two pins of one macro
  load a buffer with about 50 fF, which a ``BUFx4`` drove in 140 ps.
- At the top, each slice clock pin gets a ``BUFx16f`` in the same way, hung
  ahead of the top's registers by the slice's own mean register arrival,
  which the slice's views carry (``depth_slice_latency_ss.txt``). Where even
  the trunk is too late for that, the top's two root buffers get delay
  buffers ahead of them instead.
- At the top, each clock gate whose registers come more than 15 ps after
  their target at SS is taken off its net (``flow/scripts/cts_gates_top.tcl``).
  The target is the register mean, or 15 ps ahead of it for a gate whose
  registers capture a data input port (25 ps until R25), and a port gate is
  also moved when its registers stand more than 10 ps from that target on
  either side, since they count in the port register window. No cluster
  hangs on a delay buffer's net: in R24 eight clusters hung on one
  ``BUFx4``, whose registers then came 31 to 33 ps after the port register
  mean, while the rasterizer skid gate, not moved, came 51 ps before it (port
  register skew 48.2 ps once routed, against 45.45). The moved gates are split in clusters
  of at most 20 within 30 um, and each cluster gets a ``BUFx16f`` at its
  centre, hung on the tree tap that brings its registers nearest to the
  target. In R11 the gates at the spine's north end (rasterizer skid and
  beat, reorder allocation) came 28 to 41 ps after the mean at FF, on a
  branch buffer that drove 39 loads over 189 um, and hold repair padded every
  rasterizer data bit to meet them: the port's minimum input delay of 0 ps
  counts from a register at the mean.
- Since R28 the gates and the clusters are judged again once every cluster
  hangs, in up to three passes: a cluster off its target is hung again
  (settled when that brings it no nearer), a gate off its target in no
  cluster joins a new one, no cluster hangs on another cluster's net, and a
  cluster's delay buffer stays only where it brings the cluster nearer. In
  R26 each cluster was timed as it was hung and the gates were judged once
  before any moved: six port clusters hung one after another on one
  first-level buffer of the register tree (eight clusters in all) stood 38,
  34, 25, 14, 11 and 4 ps later at the end of the tree stage than when each
  was timed, in the order they were hung, and the beat clones left
  on two leaves of the gates' tree, whose loads had moved away, came 32 to
  40 ps before the mean at the end of the tree stage and 40 to 49 ps before
  it once routed (``runs/R28_gate_passes.rst``). R28 brought the port
  registers within the window (39.8 ps), but hung clusters on both trees,
  which the route moved 20 to 46 ps apart against the estimates, and missed
  setup by 52.3 ps and hold at FF by 15.7 ps between them. The clusters'
  taps are now the gates' tree above its leaves (not yet built to a
  route).

``sensor_clk`` gets the same port buffer and root buffers.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate is clocked one gate delay and one gated net ahead of its registers,
so a path from a register behind a gate to that gate's enable loses both.
In R10 the beat release (every lane of the beat done) ran from the beat
registers through the classifier into the enables of the beat and skid
gates, and missed setup by 33.6 ps at 61 of 88 failing endpoints. The launch
register was clocked at 558 ps and the gate clone at 421 ps. The rasterizer
input therefore keeps the release off both enables.

- The beat gate opens whenever the port can load (the skid holds a beat or
  the port is ready), and the release selects the beat registers' data. Its
  path then ends at registers behind the same gate as its source.
- The skid gate opens on every cycle that the port is ready. The skid is
  empty in every such cycle, and it is marked full only in a cycle that it
  captured.

Both gates open more often than before: the beat registers (676 flops)
whenever the port is ready, and the skid registers (516 flops) on every
ready cycle.

Power
-----

Power estimate
~~~~~~~~~~~~~~

The logic figure is an estimate at the typical corner (0.7 V) and 1.1 GHz,
for the sustained workload without clock gating. We count about 18,000 flops
(2,300 in each slice and 8,500 in the top) at 1.3 fJ per flop and cycle for
the clock (0.6 fJ of internal power at the clock pin from the Liberty, 0.24 fJ
for its 0.49 fF and 0.45 fJ for the tree). Data toggle at an activity of 0.2,
at 1.0 fJ per toggle of a flop output and 0.65 fJ per toggle of the other
86,000 cells.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - 19 depth and reorder macros (``fakeregfile_128x64``, 2.0 each)
     - 38.0
   * - 4 summary macros (``fakeregfile_64x64``, 1.2 each)
     - 4.8
   * - logic, clock
     - 26
   * - logic, flop data
     - 4
   * - logic, combinational
     - 12
   * - leakage
     - under 1
   * - ``VDD`` total (estimate)
     - about 85
   * - sensor on ``VDD_SENSOR`` (0.4 mA)
     - 0.28

That is about 121 mA on ``VDD`` at 0.7 V, or 2.3 uA/um2 over the die.

IR drop split
~~~~~~~~~~~~~

Each rail may drop 2% (14 mV at 0.7 V). The drops of the two levels add, so
the limit is shared as 0.5% (3.5 mV) inside the slice, from its M6 pins to its
cells, and 1.5% (10.5 mV) in the top, from the bumps to the slice pins and to
the top's own cells. Of the top's share we give 0.5% to the M8 and M9 mesh and
1.0% to the via stacks, the M7 straps and the top's M5 and M6 straps and
rails.

Bump pitch
~~~~~~~~~~

M8 and M9 carry power only. Their straps are 2.0 um wide (the M8 maximum).
The first grid had ``VDD`` and ``VSS`` alternating at a pitch of 8 um, so each
rail covered a quarter of each layer (f = 0.25). A strap that is fed at bump sites a pitch P
apart and loaded evenly drops J R P\ :sup:`2` / (8 f) at its middle. We
double that for the straps that pass no site and are fed through the other
layer. With J = 2.3 uA/um2 and R = 0.4 ohm per square, the mesh drops about
0.91 uV x P\ :sup:`2` (P in um).

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - mesh drop (mV)
     - share of 0.7 V
   * - 50
     - 2.3
     - 0.33%
   * - 60
     - 3.3
     - 0.47%
   * - 80
     - 5.8
     - 0.83%
   * - 100
     - 9.1
     - 1.3%

The first figure is 60 um between the sites of one rail, with the ``VSS``
sites between the ``VDD`` sites, which keeps the mesh within its 0.5%. That is
about 16 sites of each rail on the die and about 8 mA per site. The model
leaves out the spreading resistance around each site, which the first static
IR run will show.

The first static IR run (R10) gave 2.0% on ``VDD`` and 1.9% on ``VSS``. The
worst points were the slices, whose 68 mA each enter the top's grid through
their M6 pins, and the reorder macros, which reached the core M5 straps
through few vias. We then changed three things, and a trial on the routed
R10 top with the new grid gave 1.18% and 1.13%:

- The M8 and M9 straps stand at their 1 um long-edge spacing, a pitch of
  6 um (f = 1/3), which takes the mesh's share down by a quarter.
- Over each slice, M7 straps at half the core pitch (2.72 um) join its M6
  pins and M8.
- Over each reorder macro, M5 straps at a 1.08 um pitch join its M4 pins,
  as in the slice, with no halo.

``VDD_SENSOR`` has two dedicated sites within about 40 um of the sensor and
its own M9 to M7 straps, and never touches the ``VDD`` grid. Its 0.4 mA drops
under 2 mV on straps of the mesh width.

Grid
~~~~

- M1 and M2 rails and M5 and M6 straps in both levels, with the slice power
  pins on M6.
- M7 straps over the whole top. M8 and M6 both run east and west, so M7 is
  needed wherever the mesh feeds M6, over the slices' M6 pins and over the
  spine's M6 straps alike. Over the slices they stand at twice the density.
- The M8 and M9 mesh, fed at the bump sites as power sources.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal
     - clock
     - power
   * - slice
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
   * - top
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 to M9

Slice signal pins are on M4 along the port edge, and its power pins are the
M6 straps. The rasterizer pins cover the north end of the spine on M5 and M7,
the dispatch and shader return pins its south end.

Threshold voltage
-----------------

- LVT is the default, and flops and clock buffers stay LVT.
- RVT replaces LVT where slack allows, for leakage.
- SLVT is used only on critical paths and stays at most 25% of the cells of
  each level.

Scan
----

Mux-D scan flops are swapped in by script, and the chains are stitched in
placement order, one clock net at a time: the flops behind one clock gate,
or those on the free clock, are taken together in a serpentine, and the
groups follow each other in a serpentine of their centres. A walk over the
whole clock at once put 1,717 hold cells in the slice and 5,449 at the top
on scan hops between registers of different gates in run R10, because their
clock paths part 90 to 110 ps ahead of the capture pins and take the
derate there. Synchronizers and reset synchronizers, whose flops have an
asynchronous reset, are on no chain. The chains are numbered as in the
interface specification, and shift runs at 100 MHz in ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (estimate)
     - length (estimate)
   * - 4 per slice (0 to 15)
     - ``clk``
     - 2,300 per slice
     - about 580
   * - top, 16 to 18
     - ``clk``
     - 8,500
     - about 2,830
   * - sensor domain, 19
     - ``sensor_clk``
     - about 60
     - about 60

The chains of one level are balanced to within one flop. The longest chain
sets the shift time, about 28 us per load at the estimate. No chain crosses a
clock domain or a slice boundary, so no lockup latch is needed.
