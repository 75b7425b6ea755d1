R31: the top routed, with scan enable unbuffered and five looped nets
=====================================================================

R31 is ``RUN=R31 make signoff NUM_CORES=12`` in the build folder of R30,
started at commit 6521629. The slice and the top's stages up to the tree
were current, so the slice was signed off again as it stood and the top
was built from its route stage on R30's tree.

Slice
-----

Sign-off gave ``SIGNOFF PASS depth_slice: 29 passed`` on R30's layout, and
the slice's own checks passed. The figures are R30's.

Top stages
----------

Stage times on 12 threads: route stage 10,007 s, ECO 1,597 s (not
applied), final 321 s. In the route stage, global route took 2,122 s, and
the detailed route reached 0 violations in its 7th pass after 4,645 s (first
pass 26,210, then 4,677, 4,226, 208, 37, 7, 4, 0). The antenna repair loop
after it (the platform has no diode cell, so it only checks) and the
closing antenna check took about 50 minutes more on one thread, with no
violation. ``drt_mend_top.tcl`` found no marker and ended at once.

The ECO measured the routed top and stopped on its limit:

.. code-block:: text

   ECO: 242 hold endpoints, 18 drivers over the slew or capacitance limit at the slow corner, 454 setup endpoints at the slow corner
   ECO: more than 50 failing hold endpoints or drivers: not an ECO's size; 5_route.odb is the route step's database, unchanged

Sign-off
--------

``SIGNOFF FAIL depth_arbiter (not signed off): 25 passed; failed: ir,
slack, clocks, electrical, record``. Routing, DRC, LVS, power, macros,
equivalence, gate simulation, bench and mutants passed.

.. list-table::
   :header-rows: 1

   * - item
     - R31
   * - setup, func, SS
     - -332.6 ps, 454 of 20,818 endpoints, -6.10 ns in all
   * - hold, func, FF
     - -11.5 ps, 241 endpoints, -0.85 ns in all
   * - setup, shift
     - -90.3 ns at SS, 9,264 endpoints (every scan enable)
   * - slew and capacitance
     - 9,289 pins over at SS, all but a few of them scan enables at
       205.6 ns. ``scan_en_port_buffer_1`` drives 11.1 pF at SS
   * - port register skew, SS
     - 47.4 ps (at most 45.45), 32 of 1,545 registers over. TT and FF pass
   * - mean clock arrival at the registers
     - 480.0 ps at SS, 375.8 ps at TT, 315.5 ps at FF
   * - static IR drop
     - 2.28% VDD, 1.96% VSS (at most 1.5%), at
       ``clkbuf_1_1_0_clkroot_clk_gates_net`` and ``clkload0`` near
       (118.4, 143.4) um
   * - power (estimate, typical SRAM models)
     - 239.1 mW at TT, each slice at its own run's 47.8 mW
   * - placed cells, cell area
     - 45,881, 7,161 um2

The record fails on figures that R31 changed (timed endpoints, exceptions,
excepted endpoints, and the new ``bench_samples_per_cycle_lent_lanes``). It
is not rewritten, since the top does not pass.

Of the top's own checks, the cell classes failed on one buffer named
``split`` (a load split by repair at global route, with no number). The rule
for split loads now takes the name with or without a number, and the check
gives 0 failures on R31's final database. The other own checks passed,
among them scan shift through all 20 chains on the final netlist.

Scan enable left unbuffered
---------------------------

The tree stage puts two buffers at the ``scan_en`` pin, and its
repair_design (``REPAIR_DESIGN_AFTER_TREE``) is meant to build the scan
enable tree once the SDC's case analysis is lifted. In R30's tree stage it
inserted 47 buffers in 10 other nets and left ``scan_en_buffered_1``, the
output of the second port buffer, driving all 9,268 scan enables and the four
slices' ``scan_en`` pins. The same repair_design on the tree stage's
database, in a session of its own with the same constraints, inserted 205
buffers on that net and left no violation on placement estimates, so the
cause lies in the state of the tree stage's session, which we did not find.

The top's repair at global route (``grt_pre_top.tcl``) now builds the scan
enable tree itself: it holds every net but those from the ``scan_en`` port
through its buffers (``set_dont_touch``) and runs repair_design. On the
tree stage's database with placement estimates it inserted 205 buffers in
that one net, left a largest fanout of 57 and moved cells by at most
27.7 um in legalization.

Five nets looped round the slices
---------------------------------

Repair at global route ended at +10.1 ps of setup on its estimates, while
the routed top missed by 332.6 ps. We compared the length of each net's
global-route guides with the half perimeter of its pins. Five two- and
three-pin nets driven by ``BUFx2`` placement buffers run 360 to 446 um on
M6 and M7 for 61 to 101 um of half perimeter, and the detailed route
follows them:

.. list-table::
   :header-rows: 1

   * - net
     - guides (um)
     - half perimeter (um)
     - routed (um)
     - extracted (fF)
     - worst endpoint, slack at SS
   * - ``net8122``
     - 446
     - 86
     - 437
     - 87.7
     - ``g_queue[3].g_lane[0].stored_q[22]``, -332.6 ps
   * - ``net9599``
     - 381
     - 88
     - 360
     - 59.8
     - ``u_reorder_b`` ``wdata_in[29]``, -309.1 ps
   * - ``net9598``
     - 392
     - 101
     - 381
     - 62.6
     - ``u_reorder_b`` ``wdata_in[28]``, -294.3 ps
   * - ``net8057``
     - 404
     - 97
     - 405
     - 77.9
     - ``g_queue[3].g_lane[3]``, -229.9 ps
   * - ``net8098``
     - 397
     - 61
     - 393
     - 70.5
     - ``g_queue[2].g_lane[1]``, -201.5 ps

The loops cross the reorder SRAM row (y 117 to 151 um), where 6% of the
vertical tracks across the spine are free, by going round the slices: over
a slice the global router sees M6 (the slice's obstruction) and M7 (its
straps) as blocked, so the only ways north and south outside the spine are
the die's 3 um margins. Seven hold buffer nets in the north spine have
loops of about 80 um (``net13983``, 79 um for 9.6 um).

The nine nets whose guides run more than twice their half perimeter plus
50 um (the five above, ``scan_en_buffered_1`` and three others) are all
among the 5,229 nets whose pins changed after the tree, and none of the
39,598 unchanged nets loops. Their drivers moved 0.5 to
2.4 um in the legalization after hold repair at global route, and the
incremental global route that follows it routed them again, with no timing
report after it (``SKIP_REPORT_METRICS``). A full global route of the same
placement, with the flow's arguments and layer settings (420 s on
2 threads), gave no overflow and routed the five nets at 61 to 101 um. On
global-route estimates the five worst endpoints came to +55 to +107 ps with
the full route, against -159 to -267 ps with the flow's guides.

Of the 454 failing endpoints, 11 (1.56 ns of the 6.10 ns) pass through a
looped net. The other 443 are at -62.2 ps or better, 341 of them from
``u_block_counters`` to ``u_rast_input`` at -21.9 ps or better. These were
not analysed further.

The top's global route stage now ends with a full global route of the
repaired placement (``grt_post_top.tcl``) and reports slack, slew and
capacitance on it. Neither change has been built into a layout. The
database after global route holds 925 hold buffers that the tree stage's
database does not, where the log of the hold repair reports 113.

Other misses
------------

Hold at FF (241 endpoints) and the port register skew at SS come from
R30's tree, whose estimates already missed hold by 20.0 ps
(``runs/R30_scan_enable_and_route_mend.rst``). The IR drop hot spot lies at
the first level of the gates' tree, where the tree stage hangs its
repeaters and delay buffers next to the reorder SRAMs. R25's top had
1.10% with its own tree. Neither was analysed further in R31.

A full global route after an incremental one in the same session works:
on R31's global route database, a full route (385 s on 4 threads), an
incremental route after legalization and a second full route (311 s) ran
without error, and the second left ``net8122`` 16.8 fF of wire and the
worst setup at -63.6 ps on global-route estimates.

Flat timing
-----------

Flat timing across both levels (``scripts/flat_sta.sh``) fails with the
top: setup -332.6 ps at SS in func (468 endpoints), hold -11.5 ps at FF
(242), shift setup on the scan enables. Insertion is 591.5 ps at 25,487
sinks (at most 595 ps), the ``clk`` port to the slices' clock pins 238.7 to
242.3 ps (at most 260 ps), and each slice's clock pin to its sinks 320.5 to
320.6 ps, over the plan's 320 ps by 0.6 ps. The SRAM clock advance is at
least 88.6 ps and SRAM input hold at least 58.0 ps in func.

The hand-off views of R31 were written by ``make signoff`` after flat
timing. They are of a top that does not sign off and are not released.
