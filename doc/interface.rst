Depth arbiter interface
=======================

The depth arbiter (module ``depth_arbiter``) takes up to four 2x2 quads per
cycle from the rasterizer, tests them against the depth and stencil of four
resident 32x32 tiles and sends one 32-bit result per quad pass to shader
dispatch. Late quads come back from the shader core on the shader return port.
The thermal and droop sensor drives two throttle flags. This note gives every
port, word and rule that is seen from outside the block, and the port contract
between the top and its four ``depth_slice`` partitions.

Bit numbering is little endian. A field written ``[a:b]`` spans bits a down to
b of its word. Reserved bits are driven 0 by the block and ignored on input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - core reset, asynchronous, active low
   * - ``sensor_clk``
     - in
     - sensor sample clock, 20 ns, asynchronous to ``clk``
   * - ``sensor_rst_n``
     - in
     - sensor domain reset, asynchronous, active low

Both resets are taken in asynchronously and released through a two-stage
synchronizer in their own domain. Both clocks must run while a reset is low.

- ``rst_n`` must be low for at least 8 rising edges of ``clk``. That covers
  the synchronizer and the two registered stages of the reset tree to the
  slices, with margin.
- ``sensor_rst_n`` must be low for at least 2 rising edges of ``sensor_clk``
  (40 ns), so that every register of the sensor domain takes its reset.

A reset of the ``clk`` domain alone:

- drops ``rast_ready``, ``shd_ready`` and every ``disp_valid`` bit in the same
  cycle, without waiting for a clock edge, and holds them low until the
  synchronizer releases,
- empties every queue, pipeline, result buffer and reorder entry and clears
  every late counter,
- marks all four tiles as cleared to depth ``0xFFFFFF`` and stencil ``0x00``,
  and resets the four depth and stencil states to the reset state (below),
- drops both throttle flags to 0 by the third rising edge of ``clk`` after
  ``rst_n`` falls, and sets the held sensor settings to their
  reset values (enable 0, thresholds 0). Once the reset ends, the held settings
  are sent to the sensor domain, so the sensor is disabled until a new sensor
  settings word arrives.

The shader core must discard every quad that it holds for this block when
``rst_n`` is asserted. A shader return that arrives later for an old quad is
dropped if its entry is not waiting for a return, but it corrupts a new quad if
the tag has been reused and dispatched again. That case is outside the
contract.

A reset of the ``sensor_clk`` domain alone clears the sensor domain (captured
settings, samples, compare registers), so both throttle flags fall to 0 within
4 ``clk`` cycles of the first ``sensor_clk`` edge under reset. Quad traffic is
not affected. The ``clk`` side sees a sensor reset from the second ``clk``
edge after the first ``sensor_clk`` edge under reset, which can be a whole
``sensor_clk`` period after ``sensor_rst_n`` falls. Sensor settings words
processed from then until it sees the reset end update the held settings
without stalling the rasterizer. Before that, a word waits for a transfer in
flight as outside a reset, and is processed at the latest in the cycle that
ends at the third ``clk`` edge after the first ``sensor_clk`` edge under
reset. When the sensor reset ends, the held settings are sent to the sensor
domain.

After either reset the sensor domain always ends up with the settings held in
the ``clk`` domain. Which settings it holds while a transfer is in flight is
not seen at the ports, because the throttle flags are 0 while the held enable
is 0.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``rast_valid``
     - in
     - 4
     - north
     - lane valid, lane i in ``rast_data[128*i +: 128]``
   * - ``rast_data``
     - in
     - 512
     - north
     - four quad or configuration words
   * - ``rast_ready``
     - out
     - 1
     - north
     - beat accepted at this edge if any ``rast_valid`` bit is set
   * - ``disp_valid``
     - out
     - 4
     - south
     - result valid on lane i
   * - ``disp_data``
     - out
     - 128
     - south
     - result word of lane i in ``disp_data[32*i +: 32]``
   * - ``disp_ready``
     - in
     - 4
     - south
     - lane i takes its result at this edge
   * - ``shd_valid``
     - in
     - 1
     - south
     - shader return valid
   * - ``shd_data``
     - in
     - 112
     - south
     - shader return word
   * - ``shd_ready``
     - out
     - 1
     - south
     - return accepted at this edge
   * - ``throttle_over_temp``
     - out
     - 1
     - west
     - temperature at or above its threshold
   * - ``throttle_droop``
     - out
     - 1
     - west
     - supply droop below its threshold
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - east
     - test mode (clock gates open, reset synchronizers bypassed), 0 in function
   * - ``scan_in``
     - in
     - 20
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - east
     - scan chain outputs

Every handshake is a transfer at a rising edge of ``clk`` where valid and ready
are both high. A source keeps its valid and data until the transfer. Ready may
fall without a transfer.

Scan chains 0 to 15 are those of the slices (chain c of slice s is number
4s + c). Chains 16 to 18 are the top's ``clk`` chains and chain 19 is the
sensor domain chain, clocked by ``sensor_clk``. Synchronizers and reset
synchronizers, whose flops have an asynchronous reset, are on no chain.

With ``test_mode`` high the block is in scan capture, and only the reset path
is specified there (synchronizers bypassed). Quad traffic needs ``test_mode``
low, because open clock gates load their registers in every cycle.

Rasterizer port
---------------

A beat carries up to four words. A lane whose ``rast_valid`` bit is 0 carries
no word, whatever its data. Lane 0 is the oldest and lanes are processed in
lane order, so any mix of valid bits and word kinds is allowed. The beat is
taken whole into the beat register, or into a skid register while the beat
register still holds a beat.

Processing starts in the cycle after the beat enters the beat register. Each
cycle takes the oldest remaining quads up to the first configuration word,
and stops before a quad that must wait (a second late or bounded quad, or a
late or bounded quad without a free tag). No quad is processed in a cycle in
which a remaining quad up to the first configuration word cannot be written
to its slot queue. A configuration word is processed in a cycle of its own, once the
older lanes are done and it has nothing to wait for. A quad is classified
with the late counts of the cycle in which it is processed.

While a beat takes more than one cycle, the port takes one more beat, which
waits in the skid register, and then holds ``rast_ready`` low until the edge
at which the first beat is done.

Quad word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[95:0]``
     - depth
     - 24-bit depth of sample m in ``[24*m +: 24]``, unsigned, 0 is near
   * - ``[99:96]``
     - coverage
     - bit m set when sample m is covered
   * - ``[101:100]``
     - slot
     - tile slot, owned by slice of the same number
   * - ``[105:102]``
     - x
     - quad column in the tile, 0 to 15
   * - ``[109:106]``
     - y
     - quad row in the tile, 0 to 15
   * - ``[117:110]``
     - quad_id
     - returned in every result of the quad
   * - ``[118]``
     - writes_depth
     - the shader can write depth
   * - ``[119]``
     - may_discard
     - the shader can discard samples
   * - ``[120]``
     - depth_bounded
     - the shader depth moves only one way from the interpolated depth
   * - ``[121]``
     - bound_greater
     - with ``depth_bounded``: shader depth is at least the interpolated depth.
       Clear: at most
   * - ``[126:122]``
     - reserved
     -
   * - ``[127]``
     - kind
     - 0 for a quad

Sample m is at pixel (2x + (m & 1), 2y + (m >> 1)) of the tile, so sample 0
is top left, 1 top right, 2 bottom left and 3 bottom right. The 4x4-pixel
block of a quad is ``block = 8*(y >> 1) + (x >> 1)``, 0 to 63.

Configuration word
~~~~~~~~~~~~~~~~~~

A configuration word has ``kind`` (bit 127) set, its register index in
``[71:64]`` and its value in ``[63:0]``. Indices 4 to 255 are ignored.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - value bits
   * - 0
     - ``DEPTH_STATE``
     - ``[0]`` test enable, ``[3:1]`` function, ``[4]`` write enable,
       ``[5]`` bounds test enable, ``[29:6]`` bounds minimum,
       ``[53:30]`` bounds maximum
   * - 1
     - ``STENCIL_STATE``
     - ``[0]`` test enable, ``[3:1]`` function, ``[11:4]`` reference,
       ``[19:12]`` read mask, ``[27:20]`` write mask, ``[30:28]`` fail
       operation, ``[33:31]`` depth fail operation, ``[36:34]`` pass operation
   * - 2
     - ``TILE_CLEAR``
     - ``[1:0]`` slot, ``[25:2]`` clear depth, ``[33:26]`` clear stencil
   * - 3
     - ``SENSOR``
     - ``[0]`` enable, ``[8:1]`` droop threshold, ``[18:9]`` temperature
       threshold

Compare functions (depth and stencil) are 0 NEVER, 1 LESS, 2 EQUAL, 3 LEQUAL,
4 GREATER, 5 NOTEQUAL, 6 GEQUAL, 7 ALWAYS. Stencil operations are 0 KEEP,
1 ZERO, 2 REPLACE, 3 INCR (saturate at 255), 4 DECR (saturate at 0), 5 INVERT,
6 INCR_WRAP, 7 DECR_WRAP.

The reset state has every field 0: depth test, depth write, bounds test and
stencil test disabled, both functions NEVER, masks and reference 0, every
operation KEEP.

Depth and stencil state
~~~~~~~~~~~~~~~~~~~~~~~

The depth state and the stencil state together form the current state. A
``DEPTH_STATE`` or ``STENCIL_STATE`` word makes a new state from the current
one with that register replaced, and every later quad uses it. The block keeps
four states, numbered 0 to 3. The reset state is number 0, and each new state
takes the next number modulo 4. A new state waits while a late quad in flight
still uses the state of that number, and its beat holds the port as any beat
that takes more than one cycle. Every quad is
tested with the state that was current when it arrived, however late its test
is.

Tile clear
~~~~~~~~~~

A ``TILE_CLEAR`` word of slot s waits until slot s has no late quad in flight,
and its beat holds the port as any beat that takes more than one cycle. Every quad of slot s that arrived before the clear
is tested against the old tile, and every quad that arrives after it against
the cleared tile (every sample at the clear depth and clear stencil, every
block summary at the clear depth as minimum and maximum).

Sensor settings
~~~~~~~~~~~~~~~

A ``SENSOR`` word replaces the held settings, which are then sent to the
sensor domain. A ``SENSOR`` word waits while a transfer is pending or in
flight, including the transfer that follows the end of either reset, except
while the ``clk`` side sees a sensor reset (see Clocks and resets). Its beat
holds the port as any beat that
takes more than one cycle. After a ``clk``
reset the request stays low for 128 ``clk`` cycles, longer than five
``sensor_clk`` periods, so that the sensor domain has seen the request fall
and dropped its acknowledge before a new transfer starts.

Classification
--------------

Each quad is classified in arrival order. A block has a late quad in flight
from the classification of a late or bounded quad until its late test has
written back, or until it is culled. The counts of older quads of the same
beat are included.

- Early: ``writes_depth`` and ``may_discard`` are clear and the quad's block
  has no late quad in flight.
- Bounded: ``writes_depth`` and ``depth_bounded`` are set, the depth test is
  enabled with function LESS or LEQUAL and ``bound_greater`` set, or GREATER or
  GEQUAL and ``bound_greater`` clear, stencil writes are off (stencil test
  disabled or stencil write mask 0), and the block has no late quad in flight.
- Late: every other quad.

Up to 128 late and bounded quads can be in flight together. Every late or
bounded quad gets a reorder tag, at most one a cycle, so a beat with several
late quads takes more than one cycle.

Tests
-----

A test covers the samples in the quad's mask: the coverage for an early or
bounded quad, and the coverage of the quad AND the surviving coverage of its
shader return for a late test. Each sample in the mask goes through these
steps with the quad's state. ``D`` is the sample's stored depth and ``S`` its
stored stencil.

1. Bounds test, when enabled: the sample fails if ``D`` is below the bounds
   minimum or above the bounds maximum. A sample that fails here changes
   nothing.
2. Stencil test, when enabled: ``(reference & read mask) FUNC (S & read mask)``.
   When disabled it passes.
3. Depth test, when enabled: ``Z FUNC D`` with the sample's new depth ``Z``.
   When disabled it passes.
4. Stencil update, when the stencil test is enabled: the fail operation if the
   stencil test failed, the depth fail operation if the depth test failed,
   else the pass operation. Only the bits of the write mask are written.
5. Depth update, when the depth test and depth write are enabled and both
   tests passed: ``D`` becomes ``Z``.

A sample passes when steps 1 to 3 pass. The result mask is the set of samples
that passed. ``Z`` is the interpolated depth of the quad word, or for a late
test the depth of the shader return if it wrote depth.

Block summary
~~~~~~~~~~~~~

Each block of each slot has a summary minimum and maximum. A clear (and a
reset) sets both to the clear depth. Every depth written to a sample of the
block by step 5 lowers the minimum to it if it is smaller and raises the
maximum to it if it is larger. The summary never narrows until the next clear,
so it holds every stored depth of the block.

A bounded quad is first tested against the summary of its block. Taking the
lowest interpolated depth ``zmin`` and the highest ``zmax`` over its covered
samples, the quad is culled when:

.. list-table::
   :header-rows: 1

   * - depth function
     - culled when
   * - LESS
     - ``zmin >= maximum``
   * - LEQUAL
     - ``zmin > maximum``
   * - GREATER
     - ``zmax <= minimum``
   * - GEQUAL
     - ``zmax < minimum``

A bounded quad with no covered sample is culled. A culled quad is not shaded,
and its reorder entry is released. Any other bounded quad is treated as late
from then on.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[7:0]``
     - quad_id
     - from the quad word
   * - ``[9:8]``
     - kind
     - 0 early result, 1 shade, 2 late result, 3 culled
   * - ``[13:10]``
     - mask
     - early and late result: samples that passed. Shade: the coverage.
       Culled: 0
   * - ``[20:14]``
     - tag
     - reorder tag. 0 for an early result
   * - ``[24:21]``
     - x
     - quad column
   * - ``[28:25]``
     - y
     - quad row
   * - ``[30:29]``
     - slot
     - tile slot, the number of the slice that made the result
   * - ``[31]``
     - reserved
     - 0

An early quad gives one early result. A late quad gives one shade result and,
after its shader return, one late result. A bounded quad gives either one
culled result, or a shade result and later a late result.

Results of slice s leave on lane s. When a slice has two or more results
waiting (``SAMPLES_PER_CYCLE`` of 8 makes two a cycle), the second may leave
on a lane whose own slice has none waiting at the start of the cycle, if that
lane is empty or its result is taken in that cycle. Such a lane is lent in
every cycle in which this holds, so two slots with pairs reach 16 samples per
cycle. A result of the lane's own slice that arrives in the cycle in which
the lane is lent waits in its buffer and leaves on its own lane in the next
cycle in which the lane is free. The order of results on different lanes is
free. On one lane the results of one slice keep the order in which the slice
made them.

A tag is free for a new quad once the late or culled result of its previous
quad has been made, which can be before that result has left on dispatch. So
two results waiting on dispatch can carry the same tag, and the shader core
must match a shade result's return by the tag alone, as sent.

``disp_ready`` must never wait for a late result. The shader core must
therefore have room for all 128 late quads that can be out for shading, or
stall only on results that it can take without a shader return.

An early result is on its lane, with ``disp_valid`` high, 7 cycles after the
edge that ends the cycle in which its quad is processed. This is 8 cycles after
the edge at which the beat was taken when the quad is processed in the beat's
first cycle, and at most 11 cycles when the beat enters the beat register as
it is taken, nothing ahead of the quad in its beat waits, every quad of its
beat up to the next configuration word can be written to its slot queue,
nothing else is queued for its slot and its lane is ready. Each configuration word ahead of
the quad in its beat adds one cycle (9 behind one word, 11 behind three).

Shader return word
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[95:0]``
     - depth
     - 24-bit shader depth of sample m in ``[24*m +: 24]``
   * - ``[99:96]``
     - coverage
     - samples that survived the shader
   * - ``[100]``
     - depth_written
     - the depth field holds the shader's depths
   * - ``[107:101]``
     - tag
     - tag of the shade result
   * - ``[111:108]``
     - reserved
     -

The shader core returns exactly one word for every shade result, also for a
quad whose shader neither writes depth nor discards, in any order and at most
one per cycle. ``shd_ready`` is high whenever the block is out of reset. A
return is matched to its tag only when it is taken at a later edge than the
tag's shade result was taken on dispatch. Any other return is dropped.

The interpolated depths of a late quad are kept only when its
``writes_depth`` flag is clear, because the depth macros of the reorder buffer
take one write a cycle. A quad with ``writes_depth`` set must therefore return
``depth_written`` 1 with four valid depths, giving the interpolated depth for a
sample where the shader wrote none. A return with ``depth_written`` clear for a
quad with ``writes_depth`` clear uses the interpolated depths of the quad word.
The block asserts in simulation that a return for a quad with ``writes_depth``
set has ``depth_written`` set.

Late tests run in classification order, one per cycle at most.

Sensor
------

The sensor domain samples the sensor's temperature code and droop flag into
registers at each ``sensor_clk`` edge where the sensor's ``valid`` is high.
While the captured enable is 0 the sensor is disabled and both registers are
0. The over-temperature flag is set when the sampled code is at or above the
temperature threshold, and the droop flag follows the sampled droop output,
which the sensor raises when the supply falls below the droop threshold. Each
flag crosses to ``clk`` through a two-stage synchronizer and a register, and
the throttle outputs, which come from registers, are 0 from the ``clk`` edge
after the held enable in the ``clk`` domain becomes 0. The held enable takes a
``SENSOR`` word's value at the edge that ends the cycle in which the word is
processed. A throttle output therefore follows its flag within 4 rising edges of ``clk``
after the ``sensor_clk`` edge at which the flag changes, and never before
that edge. The flag changes at the ``sensor_clk`` edge after the one that
samples the crossing code or the droop output.

Settings cross to the sensor domain by a four-phase handshake. The ``clk``
side holds the settings and raises a request, the sensor domain captures the
settings and raises its acknowledge, the request falls and then the
acknowledge falls. The request is held at 0 while the ``clk`` domain is in
reset and while the ``clk`` side sees a sensor reset (see Clocks and resets),
and a new transfer starts only once the synchronized acknowledge is 0.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - quads on one word in consecutive cycles
     - the younger quad sees every write of the older one, as if the quads
       were tested one after the other in arrival order
   * - two quads of one pair in one cycle (``SAMPLES_PER_CYCLE`` of 8)
     - they touch different samples, so the order is free
   * - tile clear against quads in flight
     - quads of the slot that arrived before the clear see the old tile, later
       ones the cleared tile. The clear waits for the slot's late quads
   * - state change against late quads in flight
     - a new state waits while its number is in use. Late quads keep their own
       state
   * - allocation against return on the reorder depth macros
     - the return is written first and the allocation one cycle later. Seen
       at the ports only as a beat that takes one more cycle
   * - late count increment and decrement in one cycle
     - both take effect, so the count is unchanged
   * - late input against queue at the slice
     - the late input goes first. The order is free, because a queued quad of
       the same block is late itself and is tested after the older late quad
   * - sensor settings word against a sensor reset
     - once the ``clk`` side sees the reset, the word updates the held
       settings, and the sensor domain receives the held settings after its
       reset ends. Before that, the word waits for a transfer in flight
   * - sensor settings word against a transfer in flight
     - the word waits until the transfer has completed
   * - shader return against the same tag's allocation or dispatch
     - the return is dropped, because its shade result has not yet been
       taken on dispatch at an earlier edge

Slice port contract
-------------------

The top and the four slices are joined by the ports below. ``depth_slice`` is
instantiated without parameter overrides and sets ``SAMPLES_PER_CYCLE`` (2, 4
or 8) itself.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's registered reset (synchronous, active low)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's scan chains
   * - ``in_valid``
     - in
     - 2
     - entry valid, entry i in ``in_data[130*i +: 130]``, entry 0 the oldest
   * - ``in_data``
     - in
     - 260
     - slice entries from the slot queue
   * - ``in_ready``
     - out
     - 2
     - registered. Bit 0: entry 0 is taken at this edge. Bit 1: entry 1 is
       taken too. Bit 1 is 0 unless ``SAMPLES_PER_CYCLE`` is 8
   * - ``late_valid``
     - in
     - 1
     - late entry valid
   * - ``late_data``
     - in
     - 125
     - late entry from reorder retire
   * - ``late_ready``
     - out
     - 1
     - registered. The late entry is taken at this edge
   * - ``out_valid``
     - out
     - 2
     - result valid, result i in ``out_data[32*i +: 32]``
   * - ``out_data``
     - out
     - 64
     - result words. Result 1 is used only at ``SAMPLES_PER_CYCLE`` of 8
   * - ``out_credit``
     - in
     - 2
     - each set bit returns one result credit

The slice starts with 16 result credits after reset and never sends a result
without one. The top's result buffer for a slice has 16 entries and returns a
credit for each result that it removes. Sixteen credits cover the round trip
from issue in the slice to the credit's return with two results a cycle. The
four slices are identical, so a slice sends 0 in the slot field of its results
and the top writes the slice number there. ``in_ready`` and ``late_ready`` come
from registers in the slice, so the slice takes what they offer whatever is
presented. The top sends entry 1 only with entry 0, and only when the two are
quads of one word (same y, x of entry 0 even and x of entry 1 one higher)
that arrived on neighbouring lanes of one beat. A pair split across two beats
is sent one quad at a time, so one slot alone reaches 8 samples a cycle only
when the rasterizer sends its pairs within a beat.

Slice entry (130 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[1:0]``
     - type
     - 0 quad, 1 state, 2 clear, 3 reserved
   * - ``[97:2]``
     - depth
     - quad: interpolated depths
   * - ``[101:98]``
     - coverage
     - quad
   * - ``[105:102]``
     - x
     - quad
   * - ``[109:106]``
     - y
     - quad
   * - ``[117:110]``
     - quad_id
     - quad
   * - ``[119:118]``
     - class
     - quad: 0 early, 1 late, 2 bounded
   * - ``[126:120]``
     - tag
     - quad, late and bounded only
   * - ``[128:127]``
     - state
     - quad: state number
   * - ``[129]``
     - reserved
     -

A state entry holds the state number in ``[3:2]``, the ``DEPTH_STATE`` value
bits 53 to 0 in ``[57:4]`` and the ``STENCIL_STATE`` value bits 36 to 0 in
``[94:58]``. A clear entry holds the clear depth in ``[25:2]`` and the clear
stencil in ``[33:26]``. Every state entry goes to all four slices in order with
their quads, and a clear entry to its own slice.

Late entry (125 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[95:0]``
     - depth
     - shader depth, or interpolated depth where none was written
   * - ``[99:96]``
     - mask
     - quad coverage AND surviving coverage
   * - ``[103:100]``
     - x
     -
   * - ``[107:104]``
     - y
     -
   * - ``[115:108]``
     - quad_id
     -
   * - ``[122:116]``
     - tag
     -
   * - ``[124:123]``
     - state
     - state number of the quad
