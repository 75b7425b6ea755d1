R11: slice boundary budgets, beat release off the gate enables, post-route ECO
==============================================================================

R11 reads the R10 misses by class. Both levels ran from an empty build
folder: the slice from commit bc0a833, the top from commit ce4b56f (one RTL
change, below) on the R11 slice views. The ECO stage came in at commit
d34b5dc and took its present form while the top was being routed; the
slice's ECO and final stages were run again on it (no change, the views
kept byte for byte but for their dates, ``scripts/keep_views.py``).

Class 1: boundary between the levels
------------------------------------

Cause as read on R10. The slice SDC gave every input a ``BUFx4`` driver (about
20 ps of slew) and a 0 ps minimum delay. The slice's Liberty views therefore
held only at that slew, while the top drove slice pins at up to 317 ps, and
the slice put hold buffers right behind its pins for a 0 ps arrival that the
top never delivers.

Changes (``doc/plan.rst``, Minimum delays and input slew):

- Minimum input delays from the top's fastest arrivals at FF in R10, rounded
  down to 5 ps: ``in_data`` 5, ``in_valid`` 10, ``late_valid`` 30,
  ``rst_n`` 45, the rest 0 ps. They stand in the slice SDC and in sign-off's
  port budgets (``signoff/depth_slice.toml``).
- A slew budget of 100 ps at SS at every slice input but the clock. The views
  are written at it (55 ps FF, 75 ps TT) without the SDC's driver, one corner
  a session, and carry it as each input pin's ``max_transition``, so the
  top's repair sizes its drivers to it.
- The SDC keeps its ``BUFx4`` driver: a first try (R11a) with the budget as
  the SDC's input transition and no driver failed sign-off's driver check and
  left the slice's scan enable unbuffered (137 pins over the slew limit).

Class 2: top setup at clock gate enables
----------------------------------------

Cause as read on R10. The beat release (every lane of the beat done) runs
from the beat registers through the classifier (16 cells) into the enables of
the beat and skid gates' clones, so each path paid the gate's own insertion:
the launching register at 558 ps, the gate clone at 421 ps. 61 of the 88
failing endpoints were of this kind.

Fix, in the RTL (``rtl/top/rast_input.sv``, commit ce4b56f, with R10's report
as the reason): the beat gate opens whenever the port can load, and the
release selects the beat registers' data, so its path ends at registers
behind the same gate as its source. The skid gate opens on every ready cycle,
since the skid is empty whenever the port is ready. ``signoff run --only
lock,design,bench,coverage,mutants`` on the top passes on it (bench 15/15,
coverage 3/3, mutants 2/2; the two survivors are those listed in
``doc/verification.rst``). The beat registers (676 flops) and skid registers
(516) are now clocked on more cycles.

Class 3: post-route ECO
-----------------------

``make slice-eco`` and ``make top-eco`` run ``flow/scripts/eco.tcl`` between
routing and the final stage. It extracts each corner and leaves the routed
database as it is when nothing fails, or when more fails than an ECO should
mend (over 50 hold endpoints or slew drivers, or 200 setup endpoints). Else it
puts a delay cell before each hold endpoint within 3 ps of failing, sizes
slew drivers and, for setup, sizes and swaps threshold voltage without
buffering. Every other cell is locked while the new ones are legalized. A
second session then reads the result back and adds its figures to the
record (``eco.rpt``).

Routing the changed nets alone over the kept wires did not work here. With
the other nets' guides set aside, and again with them in place, the detailed
router on the routed slice with six delay cells reached about a million
violations in its first pass and crashed on broken nets (``checkConnectivity
break``). The ECO therefore removes every signal net's wires and routes them
again from their guides, which the incremental global route keeps.

Cases on the routed R11 slice (``scripts/eco_case.sh``):

.. list-table::
   :header-rows: 1

   * - case
     - what it does
     - result
   * - the slice's own ECO stage
     - nothing fails
     - ``unchanged``, 51 s, the database untouched
   * - ``tests/cases/eco_hold_over_limit.sdc``
     - 12 ps more hold uncertainty, 340 endpoints failing
     - ``not_applied_over_limit``, the database untouched
   * - ``tests/cases/eco_hold_few.sdc``
     - 7 ps more hold uncertainty, 6 endpoints failing
     - ``changed``: 128 delay cells (6 failing endpoints and 122 within
       3 ps), router with no violation after 43 minutes on 4 threads; read
       back in a new session, hold at FF +0.6 ps with no failing endpoint,
       setup at SS 16.8 to 12.0 ps

In the first try of the last case every endpoint that the ECO mended reached
10.2 to 16.8 ps, the router ended with no violation after 32.5 minutes on 5
threads, and setup at SS moved from 16.8 to 14.7 ps. Rerouting moved hold at
eight untouched endpoints by up to 1.4 ps, from 0.2 to 1.3 ps down to -0.1 to
-0.7 ps, which is why the ECO now mends endpoints within 3 ps of failing.

Slice
-----

``SIGNOFF PASS depth_slice`` with every check (28 passing, DRC in 14
minutes), written to ``runs/signoff.csv`` by a ``--record`` run. The ECO stage
found nothing failing and left the routed database as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R11
   * - setup at SS
     - +7.6 ps
     - +16.8 ps (``s2_lane_forward1[5]`` to ``s3_lane_value[191]``)
   * - hold
     - +5.0 ps
     - +2.0 ps at FF in shift (``in_data[233]``, 5 ps minimum delay), +4.4 ps
       at FF in func
   * - port register skew at SS
     - 26.2 ps
     - 25.7 ps
   * - clock slew at TT
     - 44.1 ps
     - 46.4 ps
   * - data slew, worst at SS
     - inside 320 ps
     - 280.3 ps
   * - static IR drop, VDD / VSS
     - 0.49%
     - 0.46% / 0.42%
   * - power at TT (estimate)
     - 47.9 mW
     - 47.8 mW
   * - cell area
     - 3,981.5 um2
     - 3,846.8 um2
   * - mean register clock arrival at SS (views)
     - 261.7 ps
     - 264.6 ps

Cells by class (``scripts/cell_classes.tcl`` on ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - class
     - R10
     - R11
   * - synthesized logic
     - 22,276
     - 22,259
   * - clock tree
     - 357
     - 409
   * - repair buffers
     - 2,258
     - 2,156
   * - hold cells
     - 3,470
     - 1,743
   * - tie cells
     - 88
     - 90
   * - taps
     - 1,923
     - 1,923
   * - standard cells without taps
     - 28,449
     - 26,657

The hold cells halved. In R10 1,031 of them stood at the inputs (635 at
``in_data``, 277 at ``late_data``, 103 at ``rst_n``) for the 0 ps minimum
delay, and 1,717 on scan paths. The minimum delays and the chains stitched by
clock net and serpentine order (``flow/scripts/scan_stitch.tcl``) cut both
at their cause. The tree step's hold repair inserted 1,595 buffers (R10:
3,189).

Clock figures (class 5). The mean register arrival inside the slice is
264.6 ps at SS against the plan's 250 ps; see the top section for the flat
figure and the restated split. The SRAMs lead the register mean by 110 to
138 ps at SS and 74 to 100 ps at FF after the tree. In the slice alone
(sign-off's SPEF) the SRAM inputs meet hold at FF by 56.7 ps and setup at SS
by 102.9 ps, and the read registers behind the SRAMs meet setup by 452.2 ps,
so the plan now bounds the advance by those slacks (at least 50 ps at FF, at
most 140 ps at SS). These rest on the typical-only SRAM models and are
estimates.

Own checks on the final slice: scan shift through its four chains, outline,
the four-state reset run and the threshold crossing on the RTL pass.

Top
---

The top ran from synthesis on the R11 slice views and did not reach
detailed routing.

- Synthesis gave 40,362 cells (R10: 39,284). The 1,078 more are mostly the
  data selects of the beat registers (class 2).
- The tree step built 327 gate clones and split 26 long leaf nets. The
  slice registers now come 478.9 ps after the port at SS (clock pins at 207
  to 214 ps and 264.6 ps inside), so the top's registers got five delay
  buffers on their root to meet them, for a register mean of 485.7 ps at SS.
  Setup repair after the tree started at -126.7 ps at 1,569 endpoints, the
  worst at ``u_slice3/in_data[69]``, and hold repair added 4,601 buffers
  (2,356 endpoints, not all repaired).
- Global routing needed 29 of its 30 extra passes to clear its overflow
  (R10: 3). Its first pass overflowed at 3,529 places, almost all in the
  north band (y 180 to 226 um), over the spine's north end and the two
  north slices (x 60 to 180 um), where the rasterizer input and its beat
  registers sit.
- Repair at global route then put 113 long wire buffers on routes over the
  slices, which detailed placement could not legalize within its default
  27 um (DPL-0036). With a 100 um search (``grt_pre_top.tcl``) they were
  placed, moving cells by up to 88 um (5% more wire length), and setup
  repair started at -4,572 ps and stood at -1,738 ps at 3,687 endpoints
  after 290 iterations. The run was stopped there.

A probe of the same global route on the tree step's database
(``build/probe``, not kept) gave -957.9 ps before any repair at global route:
the worst path runs from ``u_slice1/out_valid[0]`` through two long wire
buffers placed at the tree step (``wire11704``, 652 ps, and ``wire11701``,
510 ps) on the detoured routes. Repair at global route brought that to
-583.7 ps in the probe, before legalization.

.. image:: depth_arbiter_congestion_R11.png

The picture (``scripts/layout_image.py`` on the tree step's database with
the first pass's congestion report) shows the overflow in orange at the
spine's north end, where the rasterizer port pins stand, spreading over the
two north slices.

The R10 rasterizer input was put back in a scratch copy (``build/probe``,
not kept) and taken with every other R11 change through placement, the
tree step and a first global-route pass:

.. list-table::
   :header-rows: 1

   * - figure
     - R11 rasterizer input
     - R10 rasterizer input
   * - cells at synthesis
     - 40,362
     - 39,292
   * - first-pass overflow at placement
     - 1,170 places, spine centre
     - 750 places, spine centre
   * - hold cells after the tree (north band)
     - 4,601 (3,865)
     - 4,486 (3,631)
   * - setup repair after the tree starts at (placement estimate)
     - -126.7 ps, 1,569 endpoints
     - -139.6 ps, 1,265 endpoints
   * - first-pass overflow after the tree (north band)
     - 3,529 (3,434)
     - 919 (14)

Both versions carry about 3,600 to 3,900 hold cells in the north band. They
pad the rasterizer data inputs, about six ``BUFx2`` (110 ps at FF) per bit:
the ports' minimum delay of 0 ps counts from the port reference register
(301.9 ps at FF), and the skid registers behind their gate clones are
clocked at 394.5 ps. The data selects of the beat registers (1,070 cells)
come on top of them in the same band, and the band then overflows. So the
R11 change to the rasterizer input, not the slice budgets, crowds the top.

For the next top run, judged at global route after the tree: clock the
rasterizer input's gate clones no later than the port reference, which
removes most of those hold cells at their cause, or take the class 2 fix
back out of the RTL and restructure the gate clones instead.

Not done for the top in this run: routing, the ECO, sign-off, flat timing,
the boundary comparison, the hand-off views and the threshold crossing on
its final netlist. Classes 1 and 2 are therefore not judged on a routed top.

