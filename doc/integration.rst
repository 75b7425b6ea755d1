Depth arbiter integration notes
===============================

The depth arbiter (``depth_arbiter``) is delivered as one hard macro for each
shader core, placed on the GPU spine between the rasterizer and shader
dispatch. It takes up to four 2x2 quads per cycle from the rasterizer, tests
them against the depth and stencil of four resident 32x32 tiles, sends one
32-bit result per quad pass to shader dispatch, and takes shader depth back
for late quads on the shader return port. It holds four placements of the
hardened ``depth_slice``, three ``fakeregfile_128x64`` SRAMs of the reorder
buffer and the analog team's thermal and droop sensor, which drives two
throttle flags to the GPU clock controller. It runs on ``clk`` at 1.1 GHz
(909 ps) in ASAP7. Every word and rule seen at the ports is specified in
``doc/interface.rst``, and the structure behind them in ``doc/plan.rst``.

These notes precede release 1.0, which waits for a signed-off top. The
hand-off views of this version come from run R25 (SIGNOFF OPEN,
``runs/R25_eco_corners.rst``): the top of commit 1e6f384 with the ECO of
commit 7671e44, which passes sign-off's slack, routing, DRC and LVS and
leaves one slice input pin over its slew limit at FF and the port
registers' clock skew open. The figures in these notes were not read again
on R25 unless they say so. R25's top was synthesized, placed and routed
anew, and the pin placer, which works within the edges that
``flow/scripts/top_pins.tcl`` gives, put 794 of its 818 pins elsewhere than
in R16's LEF (the two hand-off LEFs compared pin by pin). The port tables
below therefore give each port's edge alone, which those regions fix, and
the layers and spans of the pins come from R25's hand-off LEF in a
generated table (Pin positions). The pins are not fixed from run to run;
the LEF of the hand-off folder is the reference. Run R26, built by
``make`` at a later commit, did not sign off better than R25
(``runs/R26_views_hold.rst``), so the views stay R25's. Figures marked R16 come from run
R16 (SIGNOFF OPEN, ``runs/R16_clock_steps.rst``), which passed sign-off's
routing, DRC and LVS. Figures marked R15 from run R15
(SIGNOFF OPEN, ``runs/R13_global_route.rst``). Figures marked R10 come from
run R10's routed top: we read the pin positions, the supply shapes and what
lies over the sensor on that database (``6_final.odb``, the one that R10's
sign-off read), and they have not been read again on R15 or R16. Figures
marked R11 come from the R11 slice or the R11 top floorplan, which R15 and
R16 share.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - die
     - 224.478 x 230.04 um (51,639 um2), origin at the lower left corner
     - R10
   * - core
     - 3.024 to 221.454 um in x, 3.24 to 226.8 um in y
     - R10
   * - orientation
     - R0 as delivered. North is the rasterizer side, south the dispatch side
     - floorplan
   * - layers
     - signals on M2 to M7, power on M1, M2 and M5 to M9
     - ``doc/plan.rst``, R10 sign-off (no net above M7)
   * - cells
     - 164,321 standard cells (slices included) and 23 SRAMs
     - R10, ``scripts/check_slvt.tcl``

Every layer from M1 to M9 is in use over the whole core, the M8 and M9
mesh included, so we plan for no chip routing over the block. Inside, the four slices stand in a 2x2 with a 58.05 um spine
between the columns, and the sensor sits on the west side of the spine just
south of the die center, at (87.426, 89.472) um.

Ports
-----

The pin placer puts the pins within fixed regions on every run
(``flow/scripts/top_pins.tcl``): the north and south ends of the spine
(x 84.21 to 140.26 um), the west channel between ``u_slice2`` and
``u_slice0`` and the east channel between ``u_slice3`` and ``u_slice1``
(y 110.91 to 118.95 um). The edge of each port, in the tables below, is
fixed by those regions; the place and layer of a single bit can change
from run to run. The layers and spans of each port, as the hand-off LEF
gives them, are in the generated table under Pin positions, and the
hand-off LEF of the run is the reference for positions.

Budgets come from ``constraints/depth_arbiter_func.sdc``. Every input and
output delay is counted from the ``clk`` edge at the mean clock arrival of
the block's registers, because the spine is expected to line that mean up
with the 595 ps to which the neighbours balance (see Clocks below). Minimum
delays are 0 on every port. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs load 10 fF. The specification gives no budget for the ready outputs
or for ``disp_ready``, so the SDC holds them to the dispatch output budget
(455 ps) and to the south input budget (500 ps). In ``shift`` every port has
4 ns of the 10 ns period (``constraints/depth_arbiter_shift.sdc``).

Rasterizer
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget against ``clk``
   * - ``rast_valid``
     - in
     - 4
     - north
     - input 410 ps
   * - ``rast_data``
     - in
     - 512
     - north
     - input 410 ps
   * - ``rast_ready``
     - out
     - 1
     - north
     - output 455 ps

Shader return
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget against ``clk``
   * - ``shd_valid``
     - in
     - 1
     - south
     - input 500 ps
   * - ``shd_data``
     - in
     - 112
     - south
     - input 500 ps
   * - ``shd_ready``
     - out
     - 1
     - south
     - output 455 ps

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget against ``clk``
   * - ``disp_valid``
     - out
     - 4
     - south
     - output 455 ps
   * - ``disp_data``
     - out
     - 128
     - south
     - output 455 ps
   * - ``disp_ready``
     - in
     - 4
     - south
     - input 500 ps

The dispatch pins share the south end of the spine with the shader return
pins.

Throttle flags
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget against ``clk``
   * - ``throttle_over_temp``
     - out
     - 1
     - west
     - output 365 ps
   * - ``throttle_droop``
     - out
     - 1
     - west
     - output 365 ps

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - constraint
   * - ``clk``
     - in
     - 1
     - north
     - 909 ps, uncertainty 27 ps setup and 8 ps hold
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous, at most 909 ps to the synchronizers, no hold check
   * - ``sensor_clk``
     - in
     - 1
     - west
     - 20 ns, asynchronous to ``clk``
   * - ``sensor_rst_n``
     - in
     - 1
     - west
     - asynchronous, at most 909 ps to the synchronizers, no hold check

Scan and test
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget
   * - ``scan_en``
     - in
     - 1
     - east
     - held at 0 in ``func``, 4 ns in ``shift``
   * - ``test_mode``
     - in
     - 1
     - east
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``
     - in
     - 20
     - east
     - 4 ns in ``shift``. In ``func`` 410 ps
   * - ``scan_out``
     - out
     - 20
     - east
     - 4 ns in ``shift``. In ``func`` 455 ps

The scan ports carry nothing in function. The function SDC gives them the
rasterizer and dispatch budgets only so that no endpoint is left
unconstrained. ``scan_in[19]`` and ``scan_out[19]`` are timed against
``sensor_clk``, all others against ``clk``. In ``shift`` the SDC holds only
``test_mode``, so the switch of ``scan_en`` between shift and capture is timed
through its buffer tree to the scan enable of every flop, in both levels.

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - use
     - shapes (R11 floorplan)
   * - ``VDD``
     - power
     - M9 straps 2 um wide at a 6 um pitch, 37 of them with left edges from
       x 4.024 to 220.024 um, the full core height. The three straps that
       cross the sensor are cut over it, so the pin has 40 shapes
   * - ``VSS``
     - ground
     - M9 straps between the ``VDD`` straps, left edges from x 7.024 to
       217.024 um, three cut at the sensor, 40 shapes
   * - ``VDD_SENSOR``
     - power
     - two M9 straps over the sensor, x 88.426 to 90.426 um and 96.426 to
       98.426 um, y 90.472 to 100.472 um

Pin positions
~~~~~~~~~~~~~

Each signal port's edge, layers with their bit counts, and the span of its
pins along the edge, as the hand-off LEF of the run named in the table's
first line gives them (``doc/pins_depth_arbiter.rst``, written by
``scripts/pin_table.py``; supply pins are in the table above):

.. include:: pins_depth_arbiter.rst


Supplies and bumps
------------------

The block has one core supply (``VDD`` and ``VSS``) and the sensor's own
supply ``VDD_SENSOR`` at core voltage. The grid is built by
``flow/scripts/top_pdn.tcl``:

- M1 and M2 rails, M5 and M6 straps in the spine and channels, and M7 straps
  over the whole top. The slices bring their supply on their M6 straps.
- An M8 and M9 mesh of 2 um straps, ``VDD`` and ``VSS`` alternating, at a
  6 um pitch for each rail with 1 um spacing. R10 had an 8 um pitch, and
  trials on its routed top dropped 2.0% at the slices.
- The mesh is fed at bump sites on a 30 um checkerboard
  (``scripts/bump_sources.tcl``), ``VDD`` and ``VSS`` alternating, so the
  sites of one rail are 60 um apart along each axis. On this die that gives
  7 x 7 sites, 25 of ``VDD`` and 24 of ``VSS``, centred on the die with the
  first at (22.24, 25.02) um, which is a ``VDD`` site. The script takes the
  points of each rail's M9 straps under a 16 um pad at each site and writes
  them as the power sources of the static IR run
  (``signoff/depth_arbiter.power.toml``, written by ``make bump-sources``).

``VDD_SENSOR`` reaches the sensor only, and never touches the core grid:

- The supply net is connected to the ``VDD_SENSOR`` pin of ``u_sensor``
  alone.
- Over the sensor the core mesh gives way to a grid of the sensor's own
  (0.5 um halo). It has M7 straps of 0.544 um at a 2.176 um pitch and M8 and
  M9 straps of 2 um at an 8 um pitch, ``VDD_SENSOR`` and ``VSS``
  alternating, with vias down to the sensor's M6 pin bars.
- Its two M9 ``VDD_SENSOR`` straps are the block's ``VDD_SENSOR`` pin
  (``flow/scripts/top_sensor_pins.tcl``). They carry the two dedicated bump
  sites, which stand on the sensor's vertical center line (x 93.45 um) at a
  third and at two thirds of its height (y 94.87 and 100.27 um).
- In R10 no ``VDD`` wire or via lies on M7 to M9 over the sensor, and the
  sign-off grid check found ``VDD_SENSOR`` fed and connected with no shape
  cut off. LVS found no short.

The sensor draws 0.4 mA (0.28 mW at 0.7 V), which the sign-off power run adds
as the macro power of ``thermal_droop_sensor``
(``signoff/depth_arbiter.limits.toml``).

Static drop is limited to 2% per rail, shared as 0.5% inside the slice and
1.5% in the top (``doc/plan.rst``, IR drop split). R11 measured the slice at
0.46% on ``VDD`` and 0.42% on ``VSS``.

.. list-table::
   :header-rows: 1

   * - rail
     - top limit
     - measured
   * - ``VDD``
     - 1.5%
     - 1.22% on R16 with the 6 um mesh (2.07% on R15, worst at a clock tree
       buffer in a channel between two reorder macros, which R16 keeps out
       of it; 2.0% on R10 with its 8 um mesh)
   * - ``VSS``
     - 1.5%
     - 1.12% on R16 (2.19% on R15, 1.86% on R10)
   * - ``VDD_SENSOR``
     - 1.5%
     - 0.03% on R16 (0.025% on R15), at the sensor

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - requirement
   * - ``clk``
     - 909 ps (1.1 GHz) in ``func``, 10 ns in ``shift``
     - insertion at most 595 ps from the port to every flop and SRAM clock
       pin, measured flat at the slow corner with the late derate
   * - ``sensor_clk``
     - 20 ns (50 MHz) in ``func``, 10 ns in ``shift``
     - asynchronous to ``clk``. Clocks the sensor, the sensor domain and
       scan chain 19 only

The rasterizer and dispatch neighbours balance their trees to 595 ps on the
GPU spine (the specification's insertion limit). We keep our insertion within
that limit and count every port budget from the mean clock arrival at our
registers. The spine must therefore line our clock entry up so that this
mean meets the neighbours' 595 ps, which takes 595 ps less the mean of the
table below in the spine. The figure moves with each build of the tree, so
it is given here for the released layout, and the standalone SDCs of the
hand-off give the budgets as plain numbers against that layout's clock
arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - mean clock arrival at the top's registers, the reference of every
       port budget
     - no released layout yet. Routed top of R33, which does not sign
       off: 471.1 ps at SS, 368.1 ps at TT, 308.4 ps at FF
     - sign-off of run R33 (port register skew items)
   * - insertion, port to the latest sink, flat
     - 576.1 ps at 25,407 sinks (R16)
     - ``scripts/flat_sta.sh``, run R16
   * - ``clk`` port to the slice clock pins
     - R16: 241.7 to 251.2 ps (at most 260 ps)
     - ``scripts/flat_sta.sh``, run R16
   * - uncertainty
     - 27 ps setup, 8 ps hold, both clocks
     - SDC

Paths between ``clk`` and ``sensor_clk`` all end on a synchronizer first
stage or on the sensor capture registers, whose source is held still by the
settings handshake. The SDC bounds each of them to 909 ps and checks no hold
on them, so the two clocks need no phase relation at the block.

Resets
------

Both resets are asynchronous and active low. Each is taken in by a two-stage
synchronizer in its own domain, so neither its assertion nor its release has
to be timed to a clock edge. Both clocks must run while either reset is
low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect at the ports
   * - ``rst_n``
     - 8 rising edges of ``clk``
     - ``rast_ready``, ``shd_ready`` and ``disp_valid`` fall at once, without
       waiting for an edge, and stay low until the synchronizer releases.
       Both throttle flags are 0 by the third rising ``clk`` edge after
       ``rst_n`` falls
   * - ``sensor_rst_n``
     - 2 rising edges of ``sensor_clk`` (40 ns)
     - both throttle flags fall within 4 ``clk`` cycles of the first
       ``sensor_clk`` edge under reset. Quad traffic is not affected

- The lengths are those of ``doc/interface.rst``. ``doc/plan.rst`` derives
  them (Resets, Minimum lengths): ``rst_n`` needs 4 edges and has 4 more for
  repeater stages on the reset tree.
- Neither length has to cover edges of the other clock. Each reset may be
  given alone, and the bench runs each alone and both together.
- ``rst_n`` also clears the held sensor settings, so the sensor is disabled
  after every ``rst_n`` until a new ``SENSOR`` configuration word arrives.
- When ``rst_n`` is asserted, the shader core must discard every quad that it
  holds for this block (see Shader core below).
- In ``shift`` the tester holds both resets at 1. With ``test_mode`` at 1 the
  synchronizers are bypassed.

Throttle flags to the clock controller
--------------------------------------

``throttle_over_temp`` and ``throttle_droop`` are levels from ``clk``
registers at the west edge. The clock controller samples them on ``clk``
within the 365 ps output budget. A controller on another clock must
synchronize them.

- A flag is set in the sensor domain at the ``sensor_clk`` edge after the
  edge that samples the crossing temperature code or droop output. The
  throttle output follows within 4 rising edges of ``clk`` after that edge,
  and never before it (``doc/interface.rst``, Sensor).
- The sensor's outputs settle 2 ns after the edge at which it takes its
  reading and are sampled at the next edge. From that reading a flag
  therefore reaches its port in at most two ``sensor_clk`` periods and four
  ``clk`` periods, about 43.6 ns (derived from the rules above).
- Both outputs are 0 while the held enable is 0, and fall on either reset as
  in the table above.

Shader core
-----------

Up to 128 late and bounded quads can be in flight, one for each 7-bit reorder
tag. The interface specification asks the following of the shader core, and
the design relies on it.

- ``disp_ready`` must never wait for a late result. The shader core must have
  room for all 128 late quads that can be out for shading, or stall only on
  results that it can take without a shader return. With less room a shade
  result can block the late result that frees it (design review case SR2,
  bench run ``test=backpressure`` with all 128 tags held).
- Exactly one return comes back for every shade result, in any order, at
  most one per cycle. ``shd_ready`` is high whenever the block is out of
  reset.
- A quad with ``writes_depth`` set must return ``depth_written`` 1 with four
  depths.
- A tag is free for a new quad once the late or culled result of its last
  quad has been made, which can be before that result has left on dispatch.
  Two results waiting on dispatch can therefore carry the same tag, and a
  return is matched by its tag as sent.
- On ``rst_n`` the shader core discards every quad it holds for this block. A
  late return to a reused tag is outside the contract.

Scan
----

The block has 20 mux-D scan chains on ``scan_in[19:0]`` and
``scan_out[19:0]`` at the east edge. Chain c of slice s is chain 4s + c
(chains 0 to 15), chains 16 to 18 are the top's ``clk`` chains and chain 19
is the sensor domain's chain on ``sensor_clk``. Synchronizers and reset
synchronizers are on no chain. The scan flops have only a QN output, so some
chains come out inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R10)
     - inverted
   * - 0 to 15 (four in each slice)
     - ``clk``
     - 1,012, 1,013, 1,012 and 1,013 (chains 4s to 4s + 3)
     - the odd chains
   * - 16 and 17
     - ``clk``
     - 3,050
     - no
   * - 18
     - ``clk``
     - 3,051
     - yes
   * - 19
     - ``sensor_clk``
     - 33
     - yes

The lengths come from ``scripts/scan_shift.sh`` on the R10 final netlists,
run by ``make signoff``: every chain shifts with its traced length and
polarity, 25,384 flops in all (3,115 shift cycles for the top, 1,077 for the
slice alone).

- Shift mode: ``scan_en`` and ``test_mode`` at 1, both resets held at 1, both
  clocks at 10 ns from the tester. The longest chain (3,051 flops) takes
  30.5 us per load.
- Function: ``scan_en`` and ``test_mode`` at 0. ``test_mode`` opens every
  clock gate and bypasses the reset synchronizers, so quad traffic needs it
  low. Our bench enters and leaves test mode only while ``rst_n`` is low and
  then gives a reset in function mode. The chip's test control should do the
  same.
- No chain crosses a clock domain or a slice boundary, so no chain has a
  lockup latch.

Sensor keep-out and routing over it
-----------------------------------

The specification keeps cells at least 4 um from the sensor and routing off
every layer below M6 over it. ``flow/scripts/top_macros.tcl`` gives the
sensor a 4 um instance halo and a hard placement blockage, and obstructs M1
to M5 over its outline, except the 0.24 um strip on the east edge that its
LEF leaves open on M4 for pin access. M6 and M7 stay open, because the buses
to the south slices and the late path cross the spine's sensor band there,
and the track budget of that band counts M7 over the sensor
(``doc/plan.rst``, Track budget past the sensor).

What lies over the sensor outline (12.042 x 16.2 um at (87.426, 89.472) um)
in R10, queried from the routed database:

.. list-table::
   :header-rows: 1

   * - layer
     - signal wires
     - supply wires
   * - M1 to M3, M5
     - none
     - none
   * - M4
     - the 22 signal pin nets, each ending on its pin at the east edge inside
       the open strip
     - none
   * - M6
     - 14 nets, 36 um in all
     - one core ``VDD`` strap and two ``VSS`` straps pass over without a via
       to ``VDD_SENSOR``, beside the sensor's own M6 pin bars
   * - M7
     - 30 nets, 316 um in all
     - sensor grid, six ``VDD_SENSOR`` and five ``VSS`` straps
   * - M8
     - none (signals stop at M7)
     - sensor grid, two ``VDD_SENSOR`` and two ``VSS`` straps
   * - M9
     - none
     - the two ``VDD_SENSOR`` pin straps and one ``VSS`` strap. The core
       straps are cut around it

No instance lies within the 4 um keep-out (20.04 x 24.2 um). The sensor's
pins face the spine, so its nets leave it eastward on M4 and no net needs to
cross its outline below M6.

Sensor views
------------

We wrote the sensor views from the analog team's figures. The table gives
each figure and the view that carries it, as read in the files.

.. list-table::
   :header-rows: 1

   * - figure
     - view and content
   * - outline about 12 x 16 um
     - ``views/thermal_droop_sensor.lef``: ``SIZE 12.042 BY 16.200``, on the
       site and row grid. The Liberty area is the same (195.08 um2)
   * - pins ``clk``, ``enable``, ``droop_threshold[7:0]``,
       ``temp_code[9:0]``, ``droop``, ``valid``
     - LEF: M4 pins on the east edge, y 4.08 to 12.17 um, one every 0.384 um.
       Liberty: the same pins and buses, ``clk`` a clock pin.
       ``tb/models/thermal_droop_sensor.sv``: the same ports
   * - own supply ``VDD_SENSOR`` at core voltage, ground ``VSS``
     - LEF: four M6 bars of each, alternating. Liberty: ``pg_pin`` groups,
       ``voltage_map`` of ``VDD_SENSOR`` at 0.63, 0.70 and 0.77 V with the
       core corners. The model has no supply ports
   * - no routing below M6 over the sensor
     - LEF: ``OBS`` on M1 to M5 over the whole outline, M4 open in a 0.24 um
       strip over the pin band (y 3.888 to 12.336 um)
   * - outputs settle 2 ns after the ``clk`` edge
     - Liberty (``_ss``, ``_tt``, ``_ff``): ``rising_edge`` arcs from
       ``clk`` to ``temp_code``, ``droop`` and ``valid``, 1,940 to 2,000 ps
       at SS over 1.4 to 46 fF. Model: outputs change 2 ns after the edge
   * - 1 ns setup on the enable and threshold inputs
     - Liberty: ``setup_rising`` of 1,000 ps on ``enable`` and
       ``droop_threshold`` at every corner. The model checks no setup
   * - 0.4 mA on ``VDD_SENSOR``
     - not in the Liberty, which states 0 leakage and no internal power so
       that the figure is not counted twice. It is the macro power of 0.28 mW
       in ``signoff/depth_arbiter.limits.toml``
   * - 50 MHz sample clock
     - not in the views. ``create_clock`` on ``sensor_clk`` with 20 ns in
       the function SDC

The following figures in the views are ours and not the analog team's: the
arcs at TT (1,745 to 1,800 ps) and FF (1,550 to 1,600 ps), the 20 ps hold on
the inputs, the pin capacitances (0.8 fF on ``clk``, 0.6 fF on the inputs),
the output transition tables, the 320 ps maximum transition and the 46 fF
maximum load. ``scripts/check_lef.py`` holds the LEF to the ASAP7 technology
LEF in CI, and in R10 the sign-off macro check found no difference between
the LEF, the Liberty and the model.

Slice budgets
-------------

The budgets of the ``depth_slice`` ports and their derivation from the top's
side of each path are in ``doc/plan.rst``, section Slice port budgets, which
also gives the minimum input delays and the 100 ps input slew budget of the
slice pins. They matter to integration only for flat timing across both
levels, since the slices are inside the macro.

Hand-off views
--------------

``make handoff`` writes into ``build/handoff/``:

- GDS of the top, with the slice layout merged in, and of the slice.
- LEF abstracts of the top and of the slice.
- Liberty of the top and of the slice at SS, TT and FF.
- Final Verilog netlists of both levels.
- SPEF of each level for each corner (one file where the corners' extractions
  are equal).
- Standalone SDC of each level for ``func`` and ``shift``, with the port
  budgets as plain numbers against the release layout's clock arrival.
- The sensor views as listed above.
- ``flat_timing/``: the reports of flat timing across both levels
  (``scripts/flat_sta.sh``, each slice placement with the slice's netlist and
  parasitics) in ``func`` and ``shift`` at SS and FF, with its summary. The
  hand-off delivers them with the verdict as measured and fails only when
  the run leaves no verdict.
- ``MANIFEST.tsv`` (each file with its level, corner or mode and sha256) and
  ``NOTES.md``.

What was not checked
--------------------

- The sensor views rest on the analog team's figures alone. No SPICE run or
  characterization stands behind them, and the figures listed above as ours
  are assumptions.
- The sensor's cell in the merged GDS is empty. The top's GDS step runs with
  ``GDS_ALLOW_EMPTY='fake.*|thermal_droop_sensor'`` (``Makefile``), so the
  merge warns instead of failing. Sign-off's DRC and LVS took the sensor as
  its LEF pins. The LEF leaves M6 open apart from its pin bars, and R10 has
  core supply straps and 14 signal nets on M6 over the sensor, so the
  sensor's layout must keep M6 clear there.
- The ``fakeregfile`` SRAMs are the kit's abstracts. Their GDS cells are
  empty as well (``GDS_ALLOW_EMPTY = fake.*`` in both levels' flow
  configurations), and they have a typical Liberty view only. Timing and
  power through them are estimates, and the SDC doubles their derate to 10%.
- Power and static drop are sign-off's on R16 (237.8 mW at TT for the
  block with each slice at its own run's 47.8 mW); they rest on the typical
  SRAM models and a run without cell delays, so they are estimates.
- The bump sites are source points for the static IR run, not a bump map.
  The two ``VDD_SENSOR`` sites stand 5.4 um apart, closer than a 16 um pad,
  and within one pad of the ``VDD`` site at (82.24, 85.02) um. The chip's
  bump map must bring ``VDD_SENSOR`` to the two M9 pin straps.
- R10's DRC deck ran on 111 of the die's 552 windows and does not judge 18
  rules that stock blocks break too. ASAP7 has no LVS deck, so LVS traced
  metal to the cell pins without device extraction, and the slices only to
  their pins. One set of RC rules serves every corner.
- Scan was simulated in shift only. Capture was not simulated, no test
  patterns were generated, and equivalence was checked with ``scan_en`` and
  ``test_mode`` at 0 only.
- The bound of four ``clk`` edges from a flag change to the throttle output
  is newly stated in the interface, and no recorded R10 run checks it. The
  bench checks that a temperature ramp reaches ``throttle_over_temp`` and
  the reset bounds of both flags.
- The top did not sign off in R16 or in R19 to R22. Its open items stand in
  ``README.md`` and ``signoff/pending``.
