R2: first placement of the top
==============================

The top reached detailed placement with the slices as abstracts from the
placed slice. Setup at the slow corner in func mode:

::

    WNS -142.2 ps  TNS -22426.0 ps
    -142.2  13  u_rast_input.beat_data[233]  ->  u_reorder_buffer.alloc_depth_q[91]
    -133.9  16  u_rast_input.beat_data[233]  ->  u_reorder_buffer.alloc_count_q[5]
    -131.6  16  u_rast_input.beat_data[233]  ->  u_slot_queues.g_queue[3].order_write_q[1]

Every failing path started at the beat register. The worst took 987 ps
against 844 ps required: 117 ps of clock to output from a x1 flop, about
320 ps for the 256:1 busy-block lookup, 160 ps to pick the allocating lane,
170 ps to fan that select out to 126 data bits, and about 320 ps of placement
buffers on the way. Wire delay was only about 77 ps, so the cause was logic
depth and fan-out in the one-cycle classification, not the distance between
the north end of the spine and the reorder row.

Two fixes followed:

- The flow runs a setup repair after detailed placement
  (``flow/scripts/post_place.tcl``), since placement itself repairs only slew
  and load. On an intermediate RTL that took the top to +1.5 ps (R3).
- The RTL (commit 98b96d1) decodes each lane's block one-hot into the beat
  register, so the lookup is a shallow AND-OR tree, copies all four lanes on
  the allocation edge and writes the allocated one a cycle later, and moves
  the counters and the dispatch data behind clock gates. No cycle was added
  to the early path (10 cycles in the workload run, limit 11).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
   * - R2
     - 0104bcd
     - -142.2
     - -22,426
   * - R3
     - intermediate, with the post-placement repair
     - +1.5
     - 0
   * - R4
     - 98b96d1, with the post-placement repair
     - +5.3
     - 0

Not checked: hold, which needs the clock tree, and global-route overflow in
the band past the sensor.
