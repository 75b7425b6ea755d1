Ordering models
===============

The ordering rules of the depth arbiter are checked in two Murphi models
before their RTL is written. ``models/messages.m`` holds the messages between
the rasterizer port, the classifier, the reorder buffer, one slice, dispatch
and the shader core. ``models/pipeline.m`` holds one slice cycle by cycle,
from its input registers to the S3 write, with its tables. Both run with
``make -C models``, which builds them with rumur and fails when a model finds
an error or does not finish within five minutes. ``make -C models mutants``
turns off one rule at a time and fails unless every such run ends in an
error trace.

Messages model
--------------

The model moves one rasterizer word at a time, because the lanes of a beat are
classified in lane order with the counts of the older lanes included. Each
step is one message: a word arrives, the classifier takes it, the slice takes
a queue or late entry, retire sends an entry to the slice, dispatch takes a
result, the shader core returns a quad, or ``rst_n`` is pulsed. A step that
meets a state it does not expect (a shade result for an entry that is not
allocated, a late done for a block with a zero count, a legal return to an
entry that is not waiting) fails an assertion.

The top holds the late counts per block, the state numbers in use, the
current state, the reorder entries with their depth source (stale,
interpolated or shader), the slot queue and the result buffer. Dispatch takes
early, culled and late results at once, and a shade result when the shader
core has room. The shader core is the worst case allowed by the interface: it
keeps a quad from its shade result until its late result has been taken. The
cull decision of a bounded quad is left free, because the summary values are
checked in the pipeline model. A shader that writes depth always returns
``depth_written`` 1, and any other shader returns it clear.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - why it is enough
   * - slots
     - 1
     - every ordering rule is per slot, and slots share only the state table
   * - blocks
     - 2
     - the top treats every position of a block alike, so one position per
       block is kept. The second block shows that a late quad holds only its
       own block
   * - reorder entries
     - 2
     - allocation wraps, a full buffer stalls the classifier, and a freed tag
       is reused while its old owner is still in the slice
   * - state numbers
     - 2
     - the second state change already reuses a number
   * - slot queue
     - 3
     - a bounded quad and two state entries fit behind each other before its
       first pass
   * - result buffer, shader room
     - 2, 2
     - room equals the reorder entries, as the interface requires
   * - words per run, resets
     - 5, 1
     - a quad, two state words and a late quad of the reused number, or a
       quad, a clear and a quad on either side of a reset

The model leaves out sample coverage, depth values, the steering to four
slots, the second result lane at ``SAMPLES_PER_CYCLE`` of 8, cycle timing (so
the conflict of allocation and return on the depth macros is only a delay),
the sensor and its reset, and configuration words other than state and clear.

Pipeline model
--------------

Every cycle is one rule. Its parameters are the entry that the slot queue
presents (idle, a quad test, a bounded first pass, a state entry or a clear)
and the late entry that retire presents. Both input registers are two deep,
so that ``in_ready`` and ``late_ready`` can come from registers at full rate,
and S0 takes the late input first. The stages follow the architecture (Slice
units and pipeline).

- S0 reads the word and block clear flags. The SRAM takes the read address at
  the end of S0. A clear holds in S0 until S1 to S3 are empty and then sets
  every flag and the clear value at the same edge. A state entry writes the
  slice table when it leaves S0.
- S1 replaces flagged data with the clear value and then applies the writes
  that the macro did not return, oldest first.
- S2 applies the S3 write, reads the state table and tests.
- S3 writes the depth and stencil word with its masks, the summary, and drops
  the flags of a first write.

The macro is assumed to return the old word when it is read and written at the
same address at the same edge. The writes that a quad must receive are then
those of the three older entries in S1 to S3 when it was in S0. They are
forwarded from S3 into S2 (distance 1), from S3 into S1 (distance 2), and from
a register that holds the last write for one more cycle into S1 (distance 3).
The summary is forwarded on the same three paths.

A sequential reference applies every entry to its own copy of the tables when
the entry enters S0. Each quad carries the data, summary, pass mask and cull
decision that the reference gave it, and S2 compares them with what the
pipeline gives.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - why it is enough
   * - words
     - 3
     - words 0 and 1 share block 0 and word 2 is in block 1, so an entry can
       meet another on the same word, on the same block only, or on neither
   * - quads per word
     - 1
     - the two halves of a word are written through bit masks and never read
       by the other quad
   * - samples per quad
     - 2
     - partial coverage and the fill of a first write need two samples.
       Macros 2 and 3 behave as 0 and 1
   * - values
     - depth 0 to 3, stencil 2 bits
     - quads write 1 or 2, the clear depth is 0 or 3, and stencil write masks
       are 01 and 11
   * - states
     - 2 numbers, 4 presets
     - a state entry can reuse the number of the quad two entries ahead,
       which is the closest that a reuse reaches S2
   * - entries per run
     - 3, at any spacing
     - spacings of 0 to 3 cycles cover every forwarding path. A clear between
       two quads, or two partial quads after a clear, needs three
   * - start states
     - 4
     - after reset (every flag set, garbage under the flags), and an old tile
       with each of the three test presets in state 0

The presets are the reset state, LESS with depth write, ALWAYS with stencil
INCR on write mask 01, and LEQUAL without depth write with stencil NOTEQUAL 3,
REPLACE on pass and INVERT on depth fail. The model leaves out the bounds
test, ``SAMPLES_PER_CYCLE`` of 2 and 8, result credits and the output
register (results leave S3 at once), the shade pass of a late quad (it reads
no table, so it is an idle cycle here) and a reset in mid-run.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - how it is checked
   * - order
     - messages
     - every test, cull read and clear takes effect on a block after every
       older word of that block
   * - data
     - messages
     - a late test uses the state version of its own draw, and the shader
       depth if its return wrote depth, else its own interpolated depth
   * - ownership
     - messages
     - allocation finds a free entry, every pass and result names the owner
       of its tag, a legal return finds its entry waiting, and a waiting
       entry is owed a return by the shader core (a stale return is dropped)
   * - counts
     - messages
     - every late count equals the late and bounded quads of its block in
       flight
   * - deadlock
     - messages
     - from every reachable state a state with no work pending can be
       reached (rumur liveness)
   * - data
     - pipeline
     - the data, summary, mask and cull decision in S2 equal the sequential
       reference, and an empty pipeline holds the reference tables

Results
-------

The figures are from ``make -C models clean all`` and ``make -C models
mutants`` on two threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - messages
     - no error, liveness proved
     - 3,515,937
     - 42 s
   * - pipeline
     - no error
     - 1,938,245
     - 55 s

Each mutant turns off one rule that the models depend on. Every one ends in
an error trace.

.. list-table::
   :header-rows: 1

   * - mutant
     - what fails
   * - ``RETURN_DEPTH_WHEN_WRITES`` off
     - late test without its interpolated depth
   * - ``STATE_USE_FROM_CLASSIFY`` off
     - late test with the state of another draw
   * - ``WAITING_FROM_DISPATCH`` off
     - a waiting entry is not owed a return
   * - ``SHADER_ROOM`` 1
     - liveness (dispatch deadlock)
   * - ``CLEAR_BARRIER`` off
     - empty pipeline differs from the reference
   * - ``FORWARD_S3_TO_S2`` off
     - quad sees data that sequential order does not give
   * - ``FORWARD_S3_TO_S1`` off
     - quad sees data that sequential order does not give
   * - ``FORWARD_WRITE_BEHIND`` off
     - quad sees data that sequential order does not give
   * - ``FILL_FROM_READ`` off
     - empty pipeline differs from the reference

Findings
--------

Each item is a rule that the specification must state. The sequences are
written for the testbench, with depths as fractions of 0xFFFFFF.

- The first write to a flagged quad must fill the samples and bits that it
  does not set with the data that the quad read (the clear value merged with
  the writes forwarded to it), not with the clear value. Otherwise two first
  writes in flight lose the older one. Sequence: clear slot 0 to 1.0, LESS
  with depth write, quad A at (0,0) covering sample 0 at 0.25, and in the
  next beat quad B at (0,0) covering sample 1 at 0.25. Both samples must read
  0.25 afterwards. With the clear-value fill, sample 0 returns to 1.0.
- The slice must forward a write to a younger quad of the same word or block
  at distances 1, 2 and 3, from S3 into S2, from S3 into S1, and from a
  register holding the previous S3 write into S1. The distance 3 path is
  needed because the read address and the write of that quad meet at one edge,
  and the macro views do not say what such a read returns. Sequence: old
  tile at 0.5, LESS with depth write, two early quads at (0,0) at 0.25 with
  0, 1 and 2 idle cycles between them. The second must fail every time. For
  the summary, an old tile at 0.25, a state of ALWAYS with depth write, quad
  A at (0,0) at 0.75, a state of LESS, and a bounded quad (shader depth
  greater) at (1,0) at 0.5 in the next beat or one beat later. It must not be
  culled, because the block maximum is 0.75.
- A state number is in use from the classification of a late or bounded quad
  until its late test has written back or it is culled. Counting a bounded
  quad only once it has been found not culled lets a reuse overtake it.
  Sequence: a state with LESS, a bounded quad Q whose return is held, then
  four ``DEPTH_STATE`` words while Q waits in its slot queue behind other
  quads of the slot, so that the fourth reuses Q's number. Q must be tested
  with its own state, so the fourth state word waits until Q has written back.
- The depth macros of a reorder entry hold the interpolated depths only for a
  quad whose shader does not write depth. A quad with ``writes_depth`` set
  must therefore return ``depth_written`` 1. The model follows that rule, and
  without it a late test uses the depth of the tag's previous owner.
  Sequence for the simulation assertion: late quad P (writes depth) on tag 0
  returns shader depth 0.125, then late quad Q (writes depth, not bounded)
  gets tag 0 and returns with ``depth_written`` clear. The assertion must
  fire. Writing the interpolated depth at allocation for every late and
  bounded quad would remove the rule at the cost of more allocation and
  return conflicts on the depth macros.
- An entry waits for a return from the edge where dispatch takes its shade
  result until its return is taken. If it waits from its slice pass, a stale
  return lands in it before its shade result has left. Sequence: 100 tags
  out, ``rst_n`` alone, a new late quad N on tag 0 with ``disp_ready`` low on
  its lane, a return for tag 0 from before the reset, then ``disp_ready``
  high and N's own return. The stale return must have no effect.
- A reorder entry is freed when retire sends it to the slice, while the late
  counts fall only when its late test writes back. Up to 128 late and bounded
  quads hold an entry, and the counts also include the late tests still in
  the slices. An 8-bit counter covers this, but the interface sentence "up to
  128 late and bounded quads can be in flight" must say so. A culled entry is
  freed when retire reaches it, since allocation is in order.
- The shader core needs room for as many quads as there are reorder entries
  when it keeps a quad until its late result. With less room, a shade result
  made before an older quad's late test sits ahead of that late result on the
  lane and can never be taken. Sequence for the bench's shader model with room
  1 and two tags: late A is shaded and held, late B's shade result is made
  before A returns, A returns and its late result is queued behind B's shade
  result. The bench's shader model must keep room for 128.
- A state entry writes its slice table as it leaves S0, and a quad reads its
  state no later than S2. With four state numbers a reuse reaches S0 at least
  four entries after the last quad of the old state, which leaves two cycles.
  Early quads are not counted as users of a state and depend on this margin.
- The tile clear barrier is needed as stated. Sequence: old tile at 0.5,
  LESS with depth write, a late test at (0,0) at 0.25, then a clear of the
  slot to 0.0 two cycles later. The quad at (0,0) must then read 0.0. Without
  the barrier its write drops the flag after the clear and the quad reads
  0.25. The distance 3 write register needs no extra wait, because S3 is
  empty in the cycle where the clear sets the flags.

The models do not decide where the slice waits for a result credit. We
assume that S0 issues an entry that makes a result only when a credit is free
for it, so that no stage after S0 stalls.
