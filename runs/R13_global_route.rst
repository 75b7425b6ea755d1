R13 to R15: the top at global route
===================================

These runs take the top from R12's placement (same RTL, synthesis,
floorplan and placement as R11 and R12, from commit ce4b56f onwards) to
global route and beyond. The slice is R11's, unchanged. Figures are at SS in
func mode with global-route parasitics unless a line says otherwise. Each run
below was judged at global route before its detailed route, as the table
says.

R13: the SDC read again at global route
---------------------------------------

Cause read on R12b: ``5_route.sdc`` kept the port reference register chosen
at the tree step (``at_mean_arrival``), and that register hung on a leaf
(``clkbuf_leaf_5_clkroot_clk_gates_net``) that the route made late: 188.7 ps
at SS from its branch buffer's output to its own output, against 37 um of
distance. Every port budget moved with it. Sign-off reads the SDC on the
routed netlist and picks the register nearest the mean there.

Change (``flow/scripts/grt_pre_top.tcl``): the top's repair at global route
first reads the SDC again against the global routes, as the tree step and
the ECO stage do, and writes the worst paths before repair to
``5_1_grt_before_repair.rpt``.

Run on R12's tree (working tree of commit 3f2bb35 with that change): global
route 601,423 um, no overflow after its extra passes; repair_design put 96
buffers on 62 nets; setup repair started at -426.2 ps
(``u_slot_queues.g_queue[2].order_read_q[1]`` to ``u_slice2/in_data[192]``,
1,438 endpoints, -101,443 ps TNS) and stood at -156.5 ps after 290
iterations, at the shader return's port register. It was stopped there.

A probe of the same steps, stopped before setup repair
(``build/probe9/rd13.log``), read the worst path: an ``AO21x1`` driving
64.8 fF at 730.9 ps of slew into a placement buffer ahead of the slice pin.
In R12b's probe before repair_design the worst path of the whole design was
-115.3 ps, so this path was made by repair_design, the legalization after it
(83 cells moved by over 15 um, the 60 listed all by 17.6 to 23.2 um near
the north edge; largest displacement 81.2 um) and the incremental route.

R14: clock nets held to M5 to M7 (rejected)
-------------------------------------------

The tree is balanced against M5's resistance (``layer_rc.tcl``), so a run
held the clock nets to M5 to M7 at global route (``set_routing_layers
-clock M5-M7``). The route grew from 601,423 to 690,842 um with 52
overflows left, repair_design put 782 buffers on 319 nets, and setup repair
started at -331.0 ps with 2,099 endpoints and -195,195 ps TNS. A probe of
the same global route before repair read the clocks: the slice clock pins
at 301.0 to 316.9 ps (178 ps with free layers), the far gate leaves at
619.7 ps (449.0 ps estimated), setup -746.6 ps. The run was stopped and the
layer setting taken out.

Tree step with repeaters (commit 31b7633)
-----------------------------------------

``flow/scripts/cts_tree_top.tcl`` is now the top's tree step
(``CTS_TREE_TCL``): after the leaf split it gives each branch net of the tree
builder that spans over 60 um (half perimeter, at least four buffer loads)
repeaters, one per part of at most 40 um, so that every leaf keeps the same
number of levels. ``cts_gates_top.tcl`` now also moves gates behind the
balancing's delay buffers (the beat gate in R12) and removes emptied delay
buffers up the tree.

The step's own lines (scratch run ``build/probe9/cts_a.log``, 6 threads)::

    Long leaf nets split: 26, with 65 leaf buffer copies
    Branch net clknet_1_0_0_clkroot_clk_gates_net: 30 loads over 158.3 um, 11 repeaters
    Branch net clknet_1_1_0_clkroot_clk_gates_net: 39 loads over 189.2 um, 13 repeaters
    Branch net clknet_3_0_0_clkroot_clk_registers_net: 21 loads over 80.0 um, 4 repeaters
    Late port gates: 90
    Late other gates: 14
    Late gate clusters: 19, leaf buffers removed: 28, register mean 495.4 ps slow, 324.9 ps fast
    Inserted 3543 hold buffers.
    worst slack max -21.80
    worst slack min -36.83

Against R12's tree step: register mean 495.4 ps at SS (477.8 ps), 3,543
hold cells (3,635), setup -21.8 ps after repair (-23.8 ps). Its database is
the stamped tree step of R15: it was built by the committed scripts, with 6
threads where ``make`` would use the given ``NUM_CORES``.

On this tree the resistance-aware global route before any repair, with the
SDC read at the tree step, gave setup -67.2 ps and hold -45.3 ps (R12b's
tree: -115.3 and -80.5 ps), and the slice clock pins at 171.6 to 177.7 ps.
A second probe that loaded the saved database with ``read_guides`` reported
setup +16.1 ps and 0 ps TNS; R15's own report of the same route gives
-70.6 ps, so that probe did not time the global routes and its figure,
quoted in commit 31b7633's message, is void.

repair_design at global route (A against R15)
---------------------------------------------

The same tree and the same global route (597,340 um, no overflow, both
runs), with and without repair_design, each read at the start of setup
repair with the SDC read again:

.. list-table::
   :header-rows: 1

   * - figure
     - with repair_design (scratch run A)
     - without (R15)
   * - buffers from repair_design
     - 111 on 69 nets; legalization up to 81.9 um
     - none
   * - setup at the start of setup repair
     - -615.8 ps, 1,574 endpoints, -135,342 ps TNS
     - -70.6 ps, 1,511 endpoints, -28,298 ps TNS
   * - worst path
     - ``AO21x1`` driving 66.7 fF at 1,084 ps of slew into a placement
       buffer ahead of ``u_slice3/in_data[103]``
     - ``u_slot_queues.g_queue[2].order_read_q[0]`` to
       ``u_slice2/in_data[27]``

Run A was stopped there. The top now skips repair_design at global route
(``GRT_REPAIR_DESIGN``, default 0 at the top): slew and capacitance are
repaired after the tree on the placement estimate, and the post-route ECO
sizes the drivers that sign-off finds over the limit.

R15
---

R15 routes the new tree without repair_design at global route. Before
repair (``5_1_grt_before_repair.rpt``) the worst setup paths run from the
slot queues' order registers to the slices' ``in_data`` pins (-70.6 to
-65.7 ps) and the worst hold paths are scan hops between skid registers
(-45.4 to -40.1 ps). In the worst setup path the launching register is
clocked at 535.8 ps and the slice clock pin at 153.5 ps, against 213.8 ps
at the tree step: the routed slice clock net is about 60 ps faster than the
placement estimate, so the slices' registers come that much ahead of the
top's.

A probe on the same tree and global route (``build/probe9/rebal.log``)
read the balance with global-route parasitics: slice clock pins 162.1 to
164.9 ps at SS, so the slices' registers (pins plus the slice's own mean of
264.6 ps) at 428.1 ps against the top's register mean of 474.9 ps, 46.8 ps
ahead. One ``BUFx4`` ahead of the slices' root, legalized and routed
incrementally, moved the pins to 187.9 to 190.8 ps and setup before repair
from -70.6 ps (-26,773 ps TNS) to -47.1 ps (-14,802 ps TNS); hold stayed at
-44.5 ps (the skid scan hops). ``flow/scripts/grt_slice_clock_top.tcl``
puts that step in the flow, with one delay buffer per 25 ps of lead. Run as
a probe on the same route (``build/probe9/bal.log``), its own lines::

    Slice clock at global route: 4 slices at 428.1 ps, top registers at 474.9 ps, slices lead by 46.8 ps
    Slice clock at global route: 2 delay buffers, slices at 478.5 ps, top registers at 472.0 ps, slices lead by -6.5 ps

Setup before repair then stood at -47.1 ps with -12,403 ps TNS, the worst
paths now from ``u_reorder_buffer.retire_count_q[1]`` into the reorder
SRAMs, whose clock pins the tree step hung 111.6 to 114.4 ps ahead of the
register mean at SS (plan at most 140 ps). The step came in after R15's
route, so R15 does not have it.

Repair at global route in R15 (its own lines, spaces squeezed)::

    final | 2 | 555 | 0 | 0 | 5 | +0.0% | -16.491 | -22708.1 | -1190.6 | 521 | u_rast_input.beat_data\[50\]$_DFFE_PP_/D
    Took 1439 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 10 -setup -max_iterations 300 -verbose
    final | 0 | 337 | 0 | +0.2% | 10.005 | 0.000 | u_rast_input.skid_data_q[407]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 337 hold buffers.
    Took 566 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 10 -hold -max_iterations 2000 -max_buffer_percent 30 -verbose
    Hold fix: 0 delay cells

R15 routed
----------

R15 ran from commit 31b7633: detailed route ended with no violation (route
stage 6,259 s with 8 threads), and the ECO stage measured the routed top
and left it as it was, since more failed than an ECO should mend
(``eco.rpt``, ``not_applied_over_limit``): setup -87.1 ps at SS (923
endpoints, -17,865 ps TNS), hold -2.9 ps at FF (3 endpoints), 186 pins over
their slew limit at SS.

Sign-off of the top (``signoff run signoff/depth_arbiter.toml``) gives
SIGNOFF OPEN; its failing items::

    fail slew/func/SS: 186 pins over; worst u_slice1/late_data[3] 1.143 ns (at most 0.1), u_slice1/late_data[110] 1.105 ns (at most 0.1)
    fail setup/func/SS: -0.087133 ns (at least 0), u_slot_queues.g_queue[2].g_order[3].order_entry_q[1]$_SDFFE_PP1P_/QN to u_slice2/in_data[180]; 923 of 20673 endpoints miss, by 17.88 ns in all
    fail hold/func/FF: -0.002945 ns (at least 0), u_rast_input.beat_data[52]$_DFFE_PP_/QN to u_reorder_buffer.beat_copy_q[0][52]$_DFF_P_/D; 3 of 20666 endpoints miss, by 0.004902 ns in all
    fail drop/VDD: 2.0694 % (at most 1.5), 14.5 mV at clkbuf_1_1_0_clkroot_clk_gates_net (118.368, 144.99)
    fail drop/VSS: 2.1869 % (at most 1.5), 15.3 mV at clkbuf_1_1_0_clkroot_clk_gates_net (118.368, 145.26)

(the slew item fails likewise at TT and FF and in shift; hold likewise in
shift.) Placement, size, grid, structure, crossings, equivalence, design,
bench, coverage, parasitics, corners, macros, LVS, power, routing, gate
simulation and RTL pass.

Flat timing across both levels (``scripts/flat_sta.sh`` on sign-off's
parasitics) fails: setup -76.3 ps at SS (955 endpoints), hold -4.5 ps at SS
and -2.9 ps at FF in both modes. Flat insertion is 573.9 ps at 25,407 sinks
(cap 595 ps), the clk port to the slice clock pins 206.2 to 210.3 ps and
311.2 to 311.3 ps inside each slice; the SRAM clock advance is at least
69.3 ps at FF and SRAM input hold at least 34.2 ps. The own checks on the
final netlists pass: scan shift through 20 chains, the four-state reset
run, the threshold crossing (and its unprogrammed case fails as it must),
the SLVT share (top 10.2%, block 13.8%), the outline and the spine band (no
overflow in the die).

The boundary comparison (``scripts/boundary_compare.sh`` on sign-off's
parasitics of R11's slice and R15's top, the 20 worst slice pins each way)
does not agree within a few ps. Setup into the slices: the top's view is
6.9 to 18.4 ps worse than flat timing (worst ``u_slice2/in_data[180]``,
-87.1 ps against -76.3 ps). Setup out of the slices: flat is up to 4.3 ps
worse on data pins and 10 to 28.6 ps worse on ``scan_out`` pins. Hold into
the slices: flat is 14.5 to 26.6 ps worse (worst ``u_slice0/late_data[41]``,
+66.6 ps against +46.2 ps). Hold out of the slices: flat is 8.8 to 10.9 ps
worse (``u_slice2/out_data[33]``, +18.4 against +9.0 ps). A likely cause,
not checked pin by pin: the views are written at the 100 ps input slew
budget, and R15 drives many slice pins at other slews (186 pins over their
limit). Whatever its cause, flat hold into the slices is about 20 ps below
what the top's sign-off sees through the views: a weakness that stays
listed.

Cells of R15's top by class (``scripts/cell_classes.tcl`` on
``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - synthesized logic (27,583 combinational, 9,198 registers)
     - 36,781
     - 6,105.9
   * - clock tree
     - 1,062
     - 307.6
   * - repair buffers (3,973 from placement, 760 port, 530 slew and load, 160 long wire, 5 rebuffered)
     - 5,428
     - 606.7
   * - hold cells
     - 4,719
     - 344.0
   * - tie cells
     - 294
     - 12.9
   * - taps
     - 3,207
     - 93.5

Causes read on R15
~~~~~~~~~~~~~~~~~~

- Slew: the worst pins are ``late_data`` inputs of the north slices, whose
  views allow 100 ps. ``u_slice1/late_data[110]`` is driven by a
  ``BUFx6f`` 59 um away (Manhattan) through 70.9 fF of wire, about 400 um;
  ``place8324`` drives ``place8323`` 100 um south through a net of the same
  kind (945.8 ps). These routes are several times their pins' distance. In
  R13 and run A the same kind of net came out of the incremental route after
  repair_design; in R15 the only incremental routes are those after repair
  at global route (555 cells resized, 337 hold buffers, legalization).
  A probe routed R15's repaired database again from scratch
  (``build/probe9/regrt.log``: the same 30 passes, resistance-aware): that
  slice net came to 13.7 fF, but ``net8319`` (72.8 fF), ``net8792``
  (72.1 fF) and ``net11032`` (86.9 fF) stayed long, setup stood at
  -837.5 ps and 510 pins over their slew limit. The detours come from the
  congestion in the spine's centre itself, not only from the incremental
  routes.
- Setup: the worst paths are the top's paths into the slices (the slices'
  clock 46.8 ps ahead, the step above) and the slow nets of the slew item.
- IR: the worst drop sits at the gates' tree branch buffer in the spine's
  centre, where the branch repeaters of the new tree step (28 ``BUFx24``)
  now stand with the branch and leaf buffers. R10's top with the same
  6 um mesh dropped 1.18% and 1.13% in a trial.
- Hold: three beat data bits into the reorder buffer's beat copies, by at
  most 2.9 ps at FF.

The slice clock step in the flow (scratch run B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run B took R15's tree through the flow's global route with the step of
7297ca0 and e731f4f (``build/probe9/grt_B.log``). Its own lines::

    Slice clock at global route: 4 slices at 428.1 ps, top registers at 474.9 ps, slices lead by 46.8 ps
    Slice clock at global route: 2 delay buffers, slices at 478.5 ps, top registers at 472.0 ps, slices lead by -6.5 ps
    [INFO RSZ-0094] Found 873 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state

Before repair the worst setup path stood at -47.1 ps (into the reorder
SRAMs) with 873 endpoints within the 10 ps repair margin, against 1,511 in
R15; then setup repair stopped on EST-0104 at its start. The step is
therefore off in the flow (``GRT_SLICE_CLOCK``, default 0). A second
scratch run (C) with the buffers put in before the incremental route is
opened, as the flow's own repair orders it, crashed in the step (signal
11, ``build/probe9/grt_C.log``); the step keeps run B's order.

Hand-off views from R15
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff.sh --run R15 build build/handoff`` was run directly on
R15's layouts, since ``make handoff`` would first route the top again with
the global-route step that came after R15. It wrote 32 files (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and standalone SDC by mode and
corner for both levels, the sensor's views, ``NOTES.md`` and
``MANIFEST.tsv``), and its own checks passed, each bad case failing as it
must (``HANDOFF PASSED: 32 files``). The manifest names commit 856be66,
the checkout that wrote the views; R15's layouts were built at 31b7633.
The SPEF of each level is sign-off's one extraction, used for SS, TT and
FF. The flat timing reports are ``scripts/flat_sta.sh``'s, from the
sign-off step above, and are not written by the hand-off script.
