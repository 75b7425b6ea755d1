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

Top
---

Tree step (``4_1_cts.log``), estimated with placement parasitics:

::

    Clock gate clones: 427
    clk: 648 gates on clkroot_clk_gates
    Free registers 267.7 ps, gated registers 312.0 ps
    Slice registers 465.3 ps, top registers 321.6 ps
    ...
    Slice registers 456.7 ps, top registers 462.0 ps
    Register mean arrival: 466.7 ps slow, 303.3 ps fast
    Macro clock u_reorder_buffer.u_reorder_a.u_macro/rclk: ... ahead by 82.5 and 56.8 ps
    Macro clock u_reorder_buffer.u_reorder_c.u_macro/rclk: ... ahead by 85.9 and 60.2 ps
    Macro clock u_slice0/clk: 208.6 ps slow, 156.5 ps fast, ahead by 258.1 and 146.8 ps
    worst slack max -1.43
    worst slack min -83.46

Repair after the tree buffered 48 nets with 594 buffers (scan enable, test
mode and others), took setup to -1.4 ps (802 endpoints at first) and added
821 hold buffers before it stopped on one scan input (RSZ-0064). The free
registers' 44 ps lead over the gated ones was inside the 60 ps allowed, so
they got no delay buffer. The SRAMs kept their advance (R8 trial: 44 ps).

Global route: no overflow after 7 extra passes. Repair there found setup at
-72.6 ps (404 endpoints) against the global routes and took it to -3.7 ps;
hold repair (1,285 endpoints) added 117 buffers and stopped at -33.9 ps,
and the new hold step then added 14 delay cells in two rounds, for +10.0 ps
(both estimated). Detailed route: 21,226 violations after the first pass,
0 after 11, in 69 minutes.

``signoff run signoff/depth_arbiter.toml`` with every check, on the routed
R9 top: 23 checks pass, among them DRC (first run on the top, 26 minutes),
LVS, routing, gate-level simulation, RTL equivalence and mutants.

::

    OPEN  slack       fail setup/func/SS: -0.1996 ns, rast_data[192] to u_rast_input.beat_data[192]$_DFF_P_/D;
                      263 of 20773 endpoints miss, by 3.608 ns in all
                      fail hold/func/FF: -0.005793 ns, u_reorder_buffer.alloc_count_q[0]$_SDFF_PN0_/QN to
                      u_slot_queues.g_queue[3].g_lane[2].stored_q[120]$_DFF_P_/D; 2 of 20766 endpoints miss
    FAIL  clocks      fail port_skew/func/SS/clk: 0.066066 ns (at most 0.04545), u_rast_input.beat_data[105]$_DFF_P_/CLK
                      at 0.517, mean 0.451; 82 of 1477 port registers over
                      fail slew/func/TT: 80.223 ps (at most 60), u_reorder_buffer.survive_q[2][2]$_DFFE_PP_/CLK;
                      11 of 9198 pins over
    OPEN  electrical  fail slew/func/SS: 4 pins over; worst _47471_/Y 0.3418 ns (at most 0.32)
    OPEN  power, ir   error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout
    ERROR record      runs/signoff.csv has no row for depth_arbiter

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R8
     - R9
   * - setup at SS, func
     - -126.5 ps, 1,748 endpoints
     - -199.6 ps, 263 endpoints, 3.61 ns in all
   * - hold
     - -67.1 ps (SS), -58.2 ps (FF)
     - -5.8 ps at FF, 2 endpoints
   * - data slew over 320 ps
     - 9,656 pins (unbuffered scan enable)
     - 4 pins, worst 341.8 ps
   * - clock slew at TT over 60 ps
     - 1,231 pins, worst 163.1 ps
     - 11 pins, worst 80.2 ps
   * - rasterizer port register skew
     - within 45.45 ps
     - 66.1 ps (SS), 82 of 1,477 registers over
   * - cell area
     - 7,133 um2
     - 7,522 um2
   * - wire length
     - not recorded
     - 502,940 um
   * - DRC
     - not run
     - pass

The top's row in ``runs/signoff.csv`` was then written by a run with
``--record`` of every check but DRC, mutants and gate-level simulation
(``SIGNOFF FAIL``, 20 passed, the same figures).

The worst setup paths now start at the rasterizer data ports. Their port
registers are clocked up to 66 ps after the register mean, so hold repair
padded the input paths with up to eight buffers and setup then missed by up
to 200 ps. The free registers, which hold those port registers, came out
later than the gated ones after routing even with their 60 ps lead at the
tree step. The next run needs the port registers on their own tap, at the
mean, before any hold repair at the ports.

Own checks on the R9 finals (``scripts/signoff.sh`` lines, run one by one):
scan shift through every chain passes on both levels (top: 20 chains, 3,115
cycles); the four-state reset run passes on the RTL and fails on the final
netlists (``u_slice2.in_valid`` unknown in 330 samples between 11.8 and
314 ns, while the bench's 64 quads all gave their results; its cone holds
the slot queue pair registers, which have no reset, and the occupancy and
order registers; the cause was traced after this run, see
``runs/R10_leaf_split_and_slice_reset.rst``. This record first said that
R8's netlists passed, but the run had not been made on R8's finals, and
made later it fails there alike);
SLVT share 12.2% of 164,868 cells (slice 14.5%, top 7.1%); outline, channels
and the spine band (no overflow) pass.

Flat timing across both levels (``scripts/flat_sta.sh``, sign-off's SPEF of
each level): setup -189.2 ps at SS in func (664 endpoints), hold -6.7 ps at
FF (9 endpoints), shift passes at SS; clock insertion 561.8 ps at 25,407
sinks (at most 595); clk port to the slice clock pins 187.4 to 211.0 ps;
inside each slice 299.5 to 300.1 ps with the late derate (plan: 250);
SRAM clock advance at least 52.5 ps at FF and SRAM input hold at least
18.6 ps (DR11).
