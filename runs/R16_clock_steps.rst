R16 and R17: clock steps at global route
========================================

Both runs take R15's tree (the top's CTS stage of commit 31b7633 on R11's
placement and slice, ``runs/R13_global_route.rst``) through the route stage
again with new steps before and at global route. The slice is R11's,
unchanged. Figures are at SS in func mode unless a line says otherwise.

Changes
-------

- Slice clock step on (``GRT_SLICE_CLOCK = 1``, commit 0daf08f). Its delay
  buffers now come from the resizer's ``insert_buffer`` inside the
  incremental global route.
- Branch clock buffers out of macro channels (0daf08f,
  ``flow/scripts/grt_clock_channels_top.tcl``): before the global route,
  every clock buffer whose loads are all buffers and which stands in a
  channel under 10 um between two macros moves 1 um past the nearer end of
  the channel, and detailed placement legalizes it.
- R17 only: the SRAM clock step (8260a4c, 7eb86b5): an SRAM that leads the
  top's registers by more than ``SRAM_CLOCK_ADVANCE_PS`` plus 30 ps at
  global route gets BUFx4 delay buffers ahead of its clock buffer. It is
  off in the committed flow (``GRT_SRAM_CLOCK = 0``), as R17 below says.
- ECO (9d433c3): setup misses alone no longer leave the routed database
  as it is. Tried on a copy of R16's routed database (below); R16's own
  ECO stage ran before that change and left the database as routed.

Why the slice clock step stopped repair (EST-0104)
--------------------------------------------------

Scratch run B on R15's tree made the step's buffers with
``odb::dbInst_create`` inside the incremental global route, and setup repair
stopped at its start on ``[ERROR EST-0104] inconsistent parasitics state``;
run C made them before the incremental route opened and crashed in
``grt::GlobalRouter::addDirtyNet`` (signal 11). A probe on the slice's tree
(``build/probe10/est.tcl``: global route, one BUFx4 ahead of the slice's
clock root, then 30 iterations of setup repair) gave:

.. list-table::
   :header-rows: 1

   * - how the buffer was made
     - setup repair after it
   * - no buffer
     - ran to its end
   * - ``odb::dbInst_create`` inside the incremental route
     - EST-0104
   * - the same, without estimating parasitics again after the route
     - EST-0104
   * - the same, with ``estimate_parasitics -placement`` before
       ``-global_routing``
     - ran to its end
   * - ``insert_buffer`` inside the incremental route, after a detailed
       placement
     - ran to its end
   * - ``insert_buffer`` before the incremental route opens, after a
       detailed placement
     - ran to its end
   * - ``insert_buffer`` with no detailed placement earlier in the session
     - crashed (signal 8 in ``dpl::Opendp::pointOffMacro``)

The flow's global route runs a detailed placement before repair, so the
step uses ``insert_buffer`` inside the incremental route.

Static IR at the gates' branch buffer
-------------------------------------

R15's worst drop (14.5 mV on ``VDD``, 15.3 mV on ``VSS``) sat on the M1 rail
at y 144.99 um in the 8 um channel between the reorder macros b and c
(x 116.4 to 124.4 um), 2 um from the next worst bin (9.9 mV). That channel
held nine clock buffers of 13 to 72 uW (sign-off's instance power at TT),
the largest the gates' branch buffer ``clkbuf_1_1_0_clkroot_clk_gates_net``
(BUFx24, 71.7 uW); the three reorder macros draw 6.0 mW each beside it.
Sign-off's static IR script, run again on a copy of R15's final database
with only that buffer moved 7 um north past the macros' ends
(``build/probe10/ir_V1``), read 1.37% on ``VDD`` and 1.15% on ``VSS``
against 2.07% and 2.19%. The channel step moves that buffer and six
others: in R16 and R17 it moved ``clkbuf_1_1_0_clkroot_clk_gates_net``,
``clkbuf_1_1_0_clkroot_clk_registers_net``,
``clkbuf_3_6_0_clkroot_clk_registers_net``,
``clkbuf_leaf_17_clkroot_clk_gates_net_part0``, two repeaters of the
gates' branch net and one gate's delay buffer, from 5 channels.

R16 at global route
-------------------

R16 routed R15's tree at commit a9c82ce: 0daf08f with the fix of its first try
(a bracket too many in the step stopped the first global route after
15 minutes). The global route came to 605,927 um with no overflow
after the channel step (R15: 597,340 um). The step's own lines::

    Slice clock at global route: 4 slices at 426.4 ps, top registers at 473.7 ps, slices lead by 47.3 ps
    Slice clock at global route: 2 delay buffers, slices at 476.8 ps, top registers at 470.8 ps, slices lead by -6.0 ps

Setup repair ran its 300 iterations without EST-0104. Its first and last
lines (``5_1_grt.log``, spaces squeezed)::

    Iter | Removed Buffers | Resized Gates | Inserted Buffers | Cloned Gates | Pin Swaps | Area | WNS | StTNS | EnTNS | Viol Endpts | Worst St/EnPt
    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -59.139 | -29381.9 | -19589.0 | 909 | u_rast_input.beat_block_row\[85\]$_SDFFCE_PN0P_/D
    final | 0 | 705 | 4 | 0 | 1 | +0.0% | -15.330 | -22320.2 | -98.3 | 168 | scan_out[4]

against R15's -70.6 ps before repair (1,511 endpoints within the 10 ps
margin) and -16.5 ps with 521 endpoints after it. Hold repair put in 882
buffers (R15: 337) and left the worst hold at +10.0 ps, so the hold step
added no delay cell.

The worst path before repair (``5_1_grt_before_repair.rpt``) runs from
``u_block_counters.block_busy[106]`` (an SDFHx1 whose QN reaches 198 ps of
slew into 15.5 fF) to ``u_rast_input.beat_block_row[85]``, a register behind
the beat gate's clone 6, which the gates' tree clocks at 407.4 ps against
the launch at 509.6 ps.

R16 routed and at sign-off
--------------------------

Detailed route ended with no violation (506,510 um). The ECO stage measured
the routed database and, as committed then, left it as it was because 830
setup endpoints failed (more than 200)::

    figure  slow  setup_worst     -83.0   (R15 -87.1)
    figure  slow  setup_tns       -14159.8 (R15 -17864.9)
    figure  slow  setup_endpoints 830     (R15 923)
    figure  fast  hold_worst      -5.5    (R15 -2.9)
    figure  fast  hold_endpoints  30      (R15 3)
    figure  slow  slew_pins       186     (R15 186)
    figure  slow  slew_worst      1208.73 (R15 1142.53)

Sign-off on that database (``signoff run signoff/depth_arbiter.toml
--record -j 8``) passed 26 groups, DRC and LVS among them, and IR for the
first time on the top (the pending row for it then failed, as sign-off asks
for a row that nothing fails under to go). Its static drop: 1.22% on
``VDD`` (worst at ``clkearly_16``, (118.15, 140.67) um, beside the reorder
macros' channel), 1.12% on ``VSS`` (at ``u_slice2``) and 0.03% on
``VDD_SENSOR``, against 2.07%, 2.19% and 0.025% in R15. Its failing lines,
cut after the figures::

    fail slew/func/SS: 186 pins over; worst u_slice0/late_data[84] 1.209 ns (at most 0.1), u_slice0/late_data[98] 1.122 ns (at most 0.1)
    fail setup/func/SS: -0.08304 ns (at least 0), u_slot_queues.g_queue[2].order_read_q[1]$_SDFF_PN0_/QN to u_slice2/in_data[178]; 830 of 20673 endpoints miss, by 14.11 ns in all
    fail hold/func/FF: -0.005542 ns (at least 0), u_rast_input.skid_data_q[437]$_DFF_P_/QN to u_rast_input.skid_data_q[409]$_DFF_P_/SI; 30 of 20666 endpoints miss, by 0.04213 ns in all

The clock checks pass, as a second run with ``--only clocks -v`` printed:
port register skew 41.7 ps at SS, 37.3 ps at TT and 34.9 ps at FF (at most
45.45 ps, ``u_rast_input.beat_data[357]`` the furthest from the mean), and
clock slew 38.4 ps at TT (at most 60 ps). A full second run of sign-off on
the same database, with the IR row gone from ``signoff/pending``, gave
``SIGNOFF OPEN depth_arbiter (not signed off): 27 passed; open: slack,
electrical``.

Flat timing on it (``scripts/flat_sta.sh``): setup -82.8 ps at SS, hold
+15.8 ps at SS (R15: -4.5 ps) and -5.5 ps at FF, insertion 576.1 ps, the
slice clock pins at 241.7 to 251.2 ps and 310.8 to 311.1 ps inside, SRAM
clock advance at least 67.3 ps at FF and hold at the SRAM inputs at least
47.4 ps (R15: 34.2 ps).

Clock arrival on the routed databases (``build/probe10/clock_groups.tcl``,
flow extraction, the mean of early and late arrival at SS):

.. list-table::
   :header-rows: 1

   * - group
     - R15
     - R16
   * - all 9,161 top registers
     - 498.6 ps
     - 487.8 ps
   * - registers of the free tree (2,102)
     - 504.9 ps
     - 496.6 ps
   * - registers behind the gates' tree (6,727)
     - 498.4 ps
     - 486.7 ps
   * - gated registers on the register tree (332)
     - 462.0 ps
     - 452.8 ps
   * - slice clock pins, and the slices' registers (plus 264.6 ps)
     - 193.6 to 197.4 ps, 38.6 ps ahead
     - 227.1 to 236.0 ps, 8.0 ps behind
   * - reorder SRAMs a, b, c ahead of the register mean
     - 115.2, 117.1, 86.0 ps
     - 115.3, 116.9, 83.5 ps

So the slice step holds on extracted parasitics: the slices' registers come
8 ps after the top's instead of 38.6 ps before. The worst setup paths are
still the top's paths into the slices: in R16's worst path the net of
``place9729`` (a BUFx6f with 62 loads, 54.8 fF) takes 213.5 ps to the next
gate, a wire delay that the global-route estimate did not see: the same
endpoints stood within 16 ps at the end of repair at global route. Setup
into the SRAMs, -20.1 ps into b in R15, stood at +7.3 ps (b), +33.5 ps (a)
and +66.3 ps (c) in R16.

The ECO on R16 (scratch folder)
-------------------------------

With the setup limit taken out of the ECO (9d433c3: setup misses alone no
longer stop it, since it only sizes cells for them and routes every signal
net again from its guides whatever it changes), the ECO stage ran on a copy
of R16's routed database with 4 threads. Its own lines::

    ECO: 30 hold endpoints at the fast corner, 35 drivers over the slew or capacitance limit at the slow corner, 830 setup endpoints at the slow corner
    ECO: 86 hold endpoints within 3.0 ps of failing at the fast corner
    ECO: 23 cells sized for setup
    ECO: wires of 48720 signal nets removed, routed again from their guides
    ECO: setup at the slow corner got worse (WNS -83.0 to -106.9 ps, TNS -14159.8 to -15653.0 ps); 5_route.odb is the route step's database, unchanged

It resized the 35 drivers (most to BUFx24), put in 86 hold delay cells and
sized 23 cells for setup; the detailed route took 77.4 minutes and ended
with no violation. Its record (``eco.rpt``, before and after):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS
     - -83.0 ps, 830 endpoints, TNS -14,159.8 ps
     - -106.9 ps, 786 endpoints, TNS -15,653.0 ps
   * - hold at FF
     - -5.5 ps, 30 endpoints
     - -0.2 ps, 1 endpoint
   * - slew at SS
     - 186 pins, worst 1,208.7 ps
     - 67 pins, worst 818.6 ps
   * - slew at FF
     - 182 pins
     - 151 pins

So the ECO mends most of the hold and slew misses, but routing every
signal net again costs setup, and its own rule (no worse WNS or TNS at SS)
left R16's database as routed. Which paths lost the 23.9 ps was not read.
The one slew pin that it cannot reach is ``output1069/A``, driven from a
slice. R16's figures below are those of the routed database without the
ECO; the ECO stage as committed now runs on any top whose hold and slew
misses are within its limits, and keeps the result only if setup does not
get worse.

R17: the SRAM clock step, judged at global route
------------------------------------------------

R17 took the same tree through the route stage at commit 7eb86b5, in a
scratch work folder with 6 threads, and was stopped when detailed route
began. The channel and slice steps gave the same lines as in R16. The SRAM
step's own lines::

    SRAM clock at global route: u_reorder_buffer.u_reorder_a.u_macro 111.2 ps ahead of the top registers (470.8 ps), 1 delay buffers
    SRAM clock at global route: u_reorder_buffer.u_reorder_b.u_macro 112.5 ps ahead of the top registers (470.8 ps), 1 delay buffers
    SRAM clock at global route: u_reorder_buffer.u_reorder_c.u_macro 81.4 ps ahead of the top registers (470.8 ps), 0 delay buffers
    SRAM clock at global route: u_reorder_buffer.u_reorder_a.u_macro now 84.9 ps ahead
    SRAM clock at global route: u_reorder_buffer.u_reorder_b.u_macro now 85.6 ps ahead

Setup repair (first and last lines, as above)::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -60.112 | -29645.4 | -19988.0 | 910 | u_rast_input.beat_block_row\[85\]$_SDFFCE_PN0P_/D
    final | 0 | 713 | 5 | 0 | 1 | +0.0% | -15.937 | -22302.7 | -62.7 | 154 | scan_out[4]

Hold repair put in 878 buffers and left +10.05 ps. Against R16 at the same
point (-15.3 ps, -98.3 ps of endpoint TNS, 168 endpoints) the step moved
little: on R16's routed database setup into the SRAMs was already met
(+7.3 ps at b), since repair at global route had sized those paths. The
step stays in the flow (``GRT_SRAM_CLOCK = 1``); its routed effect is not
measured.

Boundary comparison on R16
--------------------------

``scripts/boundary_compare.sh`` on R16's sign-off output (the 20 worst
boundary pins each way, the top's sign-off through the slice views against
flat timing) does not agree within a few ps, as on R15:

- setup into the slices: the top's view is 1.3 to 17.7 ps worse than flat
  (worst ``u_slice2/in_data[178]``, -83.0 ps against -71.3 ps);
- setup out of the slices: within 6.6 ps on data and valid pins, flat worse
  on ``u_slice1/out_valid[0]`` (-51.9 ps in the view, -57.5 ps flat), and
  flat 14 to 20 ps better on three ``scan_out`` pins;
- hold into the slices: flat is 18.7 to 29.5 ps worse (worst
  ``u_slice1/in_data[34]``, +43.7 ps in the view, +14.2 ps flat);
- hold out of the slices: flat is 9.0 to 11.1 ps worse.

Every boundary hold path stays positive both ways. With the slices' clock
now 8 ps after the top's registers, setup out of the slices misses
(``u_slice1/out_valid[0]``, -51.9 ps), where R15's worst there was positive:
the step trades the two directions, and both are limited by the top's data
paths rather than by the clock.

Own checks on R16
-----------------

On R16's final netlists (``build/own``): scan shift through the top's 20
chains (3,115 cycles) passes, the four-state reset run passes (1,355
cycles, 37 control signals, no unknown value), the threshold crossing with
the sensor connected passes, the SLVT share is 15.5% in the slice, 10.6% in
the top and 14.0% in the block (154,626 cells), the outline and channels
pass, and the spine band has no global-route overflow. Flat timing fails
with the top's misses (above).

Cells of R16's top by class (``scripts/cell_classes.tcl`` on
``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - synthesized logic (27,583 combinational, 9,198 registers)
     - 36,781
     - 6,106.3
   * - clock tree
     - 1,064
     - 307.8
   * - repair buffers (3,975 from placement, 760 port, 530 slew and load, 160 long wire, 9 rebuffered)
     - 5,434
     - 605.7
   * - hold cells
     - 4,425
     - 322.6
   * - tie cells
     - 294
     - 12.9
   * - taps
     - 3,207
     - 93.5

Hand-off views from R16
-----------------------

``scripts/handoff.sh --run R16`` was run directly on R16's layouts (with a
copy of R16's first sign-off output, since the second sign-off run emptied
that folder meanwhile), since ``make handoff`` would first route the top
again with the committed flow. It wrote 40 files into ``build/handoff``:
the 32 views, notes and manifest of R15's hand-off and, new, the flat
timing reports and summary in ``flat_timing/``. Its checks passed, each bad
case failing as it must (``HANDOFF PASSED: 40 files``), and the manifest
names commit cc4f1e9 with a clean working tree; R16's layouts were built at
a9c82ce. The SPEF of each level is sign-off's one extraction, used for SS,
TT and FF. Its flat timing summary (``flat_timing/summary.txt``, the lines
of the eight slice clock figures left out)::

    == func slow (exit 1)
    FAIL: setup slack -82.8 ps in func at slow
    ok:   hold slack 15.8 ps in func at slow
    ok:   clk insertion 576.1 ps at 25407 sinks
    == func fast (exit 1)
    ok:   setup slack 144.0 ps in func at fast
    FAIL: hold slack -5.5 ps in func at fast
    ok:   SRAM clock advance at least 67.3 ps (u_reorder_buffer.u_reorder_c.u_macro/wclk)
    ok:   hold at every SRAM input, worst 47.4 ps in func
    == shift slow (exit 0)
    ok:   setup slack 238.3 ps in shift at slow
    ok:   hold slack 15.8 ps in shift at slow
    == shift fast (exit 1)
    ok:   setup slack 434.9 ps in shift at fast
    FAIL: hold slack -5.5 ps in shift at fast
    FLAT TIMING FAILED

Where each item of the closure stands after R16
-----------------------------------------------

- Limits (0): power and IR run on the top and pass (237.8 mW at TT; 1.22%,
  1.12%, 0.03%).
- Boundary (1): the slices' clock is balanced at global route and holds on
  extracted parasitics (8 ps behind); flat setup -82.8 ps, with misses both
  into the slices (data nets such as ``place9729``'s) and out of them
  (``out_valid``); the view and flat timing still differ by up to 29.5 ps
  on hold into the slices.
- Gate enables (2): R16's worst setup paths at sign-off end at slice
  inputs; paths to the gate enables were not read on their own. The worst
  path at global route before repair ended at a register behind the beat
  gate's clone 6, clocked 100 ps before its launch register; after repair
  at global route no path stood below -15.3 ps.
- Hold, slew and ECO (3): the ECO ran on the top for the first time and
  mended hold (30 endpoints to 1) and slew (186 pins to 67), but routing
  every signal net again cost 23.9 ps of setup, so by its own rule it kept
  the routed database; hold -5.5 ps at FF (30 endpoints) and 186 slew pins
  stay open.
- Size by class (4): the table above; hold cells 4,425 (R15: 4,719).
- Clock figures (5): flat insertion 576.1 ps within 595; slice pins 241.7
  to 251.2 ps (plan: at most 260), 310.8 to 311.1 ps inside (plan: 320);
  SRAM advance at least 67.3 ps at FF, SRAM input hold at least 47.4 ps at
  FF.
