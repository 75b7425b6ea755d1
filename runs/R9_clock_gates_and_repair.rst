R9: clock gate groups, scan enable and repair at the top
========================================================

R8 routed the top with the slack of its tree step. R9 reads the R8 top's
misses, changes the top's clock tree and repair, and runs the slice again
without the macro grid's halo. Both levels ran from the commit that adds
this record's flow changes (2617fbf), the slice from its floorplan and the
top from its floorplan.

Causes read on R8
-----------------

Clock slew. At TT, on the routed R8 top with the flow's SPEF, 1,391 clock
pins were over 60 ps (sign-off counted 1,231). By the driver of each net:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - over 60 ps
     - worst
   * - clock gates that kept their first group
     - 221
     - 59
     - 163.1 ps (``u_rast_input.beat_clk``, 24 registers)
   * - clock gate clones
     - 223
     - 10
     - 88.8 ps (groups 75 to 92 um long)
   * - tree buffers (BUFx24 leaves of 29 to 30 sinks)
     - 86
     - 192 pins
     - 107.8 ps (a leaf of the gates' tree)

The cloning cut each gate's registers into bands and runs, which left some
groups 92 um long, and each gate that kept the first group stayed where
placement had put it. The tree's leaf clusters of 30 clock gate pins within
40 um were too large for 60 ps.

Setup. Of the 1,748 endpoints that missed at SS, 1,158 were slot queue
registers fed from the rasterizer input: for example
``u_rast_input.beat_valid`` launched at 529.3 ps and
``stored_q[94]`` captured at 413.6 ps, 115 ps of skew. At the tree step the
same two registers were 474.2 and 426.8 ps apart: routing made the free
registers' tree slower, mostly on the trunk from the port buffer to the
first delay buffer (124.0 ps estimated, 173 ps routed), and the gated
registers a little faster. The tree step had balanced the two groups' means
within 3 ps. 184 endpoints were clock gate enables (-126.5 ps worst), whose
gates' clock pins come one gate delay ahead of their registers; 259 were
slice data inputs.

Scan enable. ``scan_en`` drove 9,188 pins without a buffer: repair before the
tree holds it at 0 by the SDC's case analysis, and the top skipped repair at
global route, which is where the slice's scan enable got its buffers.

Clock cells in repair. The repair after the tree swapped the threshold
voltage of clock buffers and clock gates: the gates' delay chain came out in
SLVT while the free registers' chain stayed LVT, and in a trial two reorder
SRAMs of the top lost 35 ps of their clock advance between the tree step's
choice of tap (78.7 ps) and its report (44.4 ps), on an unchanged net.

Changes
-------

Top (``cts_pre_top.tcl``, ``cts_post.tcl``, ``top_clock_cells.tcl``,
``grt_pre_top.tcl``, ``config.mk``):

- Each gate's registers are halved across their longer side until a group
  has at most 20 registers within 30 um (half perimeter). The gate keeps the
  first group, each other group gets a clone, and every gate stands at its
  group's centre: 413 clones (R8: 223).
- Leaf clusters of the tree: 20 sinks within 30 um (R8: 30 within 40).
- The free registers get a lead of 60 ps over the gated ones at the tree
  step (``FREE_TREE_LEAD_PS``), the drift that R8 showed after routing.
- Scan enable and test mode are buffered after the tree, once case analysis
  is lifted (``REPAIR_DESIGN_AFTER_TREE``).
- During every repair after the tree, clock buffers are dont_touch and clock
  gates get their master back. Gates cannot be dont_touch: repair then stops
  when it buffers an enable net (RSZ-3006, seen in a trial).
- Hold is repaired in a call of its own (up to 2,000 iterations, buffers up
  to 30% of the instances), setup stops after 300 iterations.
- Repair at global route runs again, with the same limits and the clock
  cells held.
- The tree step's hold repair stopped on one scan input for thousands of
  iterations (RSZ-0064) and left -83.5 ps. After hold repair at global route,
  every endpoint still under the hold margin gets a delay cell (HB4xp67)
  before its pin alone, one a round for up to six rounds, where its setup
  slack is over 60 ps (``hold_fix_top.tcl``). On the tree step's database
  two rounds took hold from -83.5 to -8.7 ps with 907 cells, setup
  unchanged (-1.4 ps, estimated).

Slice (``slice_pdn.tcl``, ``cts_post.tcl``): the SRAM macro grid has no halo,
and each SRAM clock buffer is legalized before its taps are tried.

Sign-off configuration: ``[[allow]]`` entries for the reserved bits
(quad word bits 126 to 122, shader return bits 111 to 108, result bit 31),
and the shift-mode entry for the resets is gone, since sign-off searches no
crossings in shift mode. ``signoff run --only structure,crossings`` on the R8
top then passed both.

A timing ECO on the routed database was tried on a copy of the R8 top and is
not in the flow: extraction at that step gave exactly sign-off's slack
(-126.5 ps setup, -67.1 ps hold), setup repair reached -15.1 ps (estimated)
in 31 minutes, but the detailed route of the 6,482 changed nets reported
702,067 violations at 30% of its first pass and 1.13 million at 60%, at
22 GB, and was stopped.

Slice
-----

``signoff run signoff/depth_slice.toml`` on R9: 25 checks pass; slack and
record fail and IR is open.

::

    FAIL  slack   fail setup/func/SS: -0.029979 ns (at least 0), rst_n to u_write.u_w4_gate.u_cell/ENA;
                  49 of 8753 endpoints miss, by 0.7594 ns in all
    OPEN  ir      drop/VDD 0.96114 % (at most 0.5), 6.73 mV at clkadv_u_depth1.u_macro (69.552, 104.49)
                  drop/VSS 1.0076 % (at most 0.5), 7.05 mV at clkadv_u_depth1.u_macro (69.552, 104.22)

The halo took the drop only from 1.13% to 1.01%: the worst point is still
the SRAM clock buffer (BUFx16f) beside an SRAM. The setup miss is new. The
same path in R8 and R9, timed with the flow's SPEF at SS:

::

    R8   rst_n  input477 (23 loads)  place3938 (100.6 ps)  place3935  place3925  ENA   +22.1 ps
    R9   rst_n  input477 (36 loads)  place3968  place3954 (83.0 ps)  place3945 (54 loads)  place3944 (96.1 ps)  ENA   -28.0 ps

Placement's repair built another reset tree, one buffer deeper, after the
grid change; nothing else on the path changed.

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R9
   * - setup, worst over corners and modes
     - +0.7 ps
     - -30.0 ps (rst_n to clock gate enables)
   * - hold, worst
     - +4.2 ps
     - +6.1 ps
   * - static drop
     - 1.13% (VSS), 0.99% (VDD)
     - 1.01% (VSS), 0.96% (VDD)
   * - cell area
     - 3,975 um2
     - 3,990 um2
   * - power at TT (estimate)
     - 47.9 mW
     - 47.9 mW
   * - mean register arrival from the clock pin, views (SS, TT, FF)
     - 246.8, 194.3, 164.8 ps
     - 247.9, 195.8, 166.5 ps
