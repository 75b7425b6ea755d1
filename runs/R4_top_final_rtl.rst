R4: top on the shortened classification path
============================================

The top was synthesized and placed again on commit 98b96d1, with the slices
as the abstracts of R3. Setup at the slow corner in func mode after the
post-placement repair:

::

    5.3   14  u_block_counters.block_busy[195]  ->  u_slot_queues.g_queue[1].g_order[1].order_entry_q[0]
    8.7   16  u_block_counters.block_busy[195]  ->  u_slot_queues.g_queue[0].order_write_q[1]
    shift mode: worst slack +666.8 ps

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (intermediate RTL)
     - R4
   * - worst setup slack
     - +1.5 ps
     - +5.3 ps
   * - cells at synthesis
     - 38,709
     - 39,156
   * - placed cells
     - 39,883
     - 40,050
   * - SLVT share of placed cells
     - 6.7%
     - 7.3%
   * - density outside the macros
     - 56.5%
     - 57.4%

The beat-to-allocation paths of R2 are gone. The closest paths now run from
the block busy flags through queue space and the lane write enables into
the slot-queue order registers, about 20 gates. They are the first to fix if
the clock tree or routing costs more than the margin, by moving the
``in_ready`` terms of the queue space later in the order update.

The floorplan check passed on this database: slices MY, R0, MY, R0, a 48.01
um spine, 10.04 um channels, reorder macros with 8 um pin channels, nothing
within 4 um of the sensor, 818 ports on their edges, VDD, VSS and
VDD_SENSOR each in one piece, and chains of 3,050, 3,050, 3,051 (``clk``) and
33 (``sensor_clk``) flops.

The func SDC then enabled the timer's clear arcs, so that the reset path of
DR8 is timed. On the same database it reads, against the 909 ps bound less
the 455 ps output budget:

::

    disp_valid[2] (output)   454.00  434.18   19.82 (MET)
    shd_ready (output)       454.00  410.78   43.22 (MET)
    rast_ready (output)      454.00  369.40   84.60 (MET)

and the worst setup slack stays at +5.3 ps.

Not run: hold (ideal clocks), global route and its overflow in the band past
the sensor, routing and everything after it.
