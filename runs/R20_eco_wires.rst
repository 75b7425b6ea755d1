R20 to R22: the ECO keeps the router's wires
============================================

R19's ECO left a database that failed sign-off's routing, DRC and LVS,
although its own detailed router had reported no violation
(``runs/R18_post_route_eco.rst``). R20 and R21 run the ECO stage and the
final stage again on R19's route (R15's tree, the route stage of commit
2e27759), with the ECO of commits 780f627 (R20) and the one named below
(R21, commit 4584565). The slice is R11's in both; its ECO stage, whose hash changed with
``eco.tcl``, ran again and left the routed slice as it was (nothing fails),
and its views came out equal to the old ones (``scripts/keep_views.py``).
Figures are at SS in func mode unless a line says otherwise.

The cause
---------

Sign-off's routing check writes the database's nets to a DEF and reads
them back before it checks the rules. R16's DEF there held 103,943 patch
rectangles (``RECT``), the minimum-area patches that the detailed router
adds; R19's held none, and its Min Area markers (13,912 on M2) sat on those
nets.

Decoding the wires of the first 3,000 nets of R19's routed top
(``build/probe12/rects.tcl`` and ``ext_ops.tcl``, counts of each wire
opcode):

.. list-table::
   :header-rows: 1

   * - database
     - path segments
     - points
     - patch rectangles
     - junctions
     - pin references
   * - routed, as the route stage left it
     - 103,225
     - 145,564
     - 8,680
     - 0
     - 0
   * - the same, after ``extract_parasitics`` in the session (20 s)
     - 3,000
     - 55,336
     - 0
     - 7,562
     - 13,711
   * - R19's ECO result
     - 3,000
     - 55,337
     - 0
     - 7,547
     - 13,710

So extraction rewrites every wire of the database in memory, in an order of
its own, and drops the patches. The ECO extracted at its start (for the
figures before) and again at its end, before it wrote its database: the
written wires had lost their patches (routing's Min Area markers), and the
rewritten paths gave the corner spacing, V1 enclosure and missing wires
that DRC and LVS read. The same start explains R18's router blow-up
(958,439 violations a third of the way through the first pass): it routed
over kept wires that extraction had already stripped, while the probes that
kept the wires without extracting first (``drt_test.tcl``,
``drt_test2.tcl``) stayed sane.

The fix (commit 780f627)
------------------------

- The ECO runs in three sessions (``Makefile``'s ``eco_sessions``, also in
  ``scripts/eco_case.sh``): with ``ECO_EXTRACT=1`` the kept database is
  extracted to ``eco_before.spef`` (and the hash of that database noted);
  the repair session reads that SPEF for each corner, never extracts before
  it writes, and writes its database before it extracts for the figures
  after; the third session measures the result as before.
- The repair session removes the wires of the nets on changed cells alone
  and routes those again over the kept wires, in place of R19's full
  reroute.

The slice case ``tests/cases/eco_hold_few.sdc`` (``scripts/eco_case.sh`` on
a copy of the routed slice, 3 threads) ran with it: 128 delay cells, 234
nets routed again over the kept wires, no router violation (19.5 minutes),
and no hold endpoint failing at FF when measured in a session of its own
(worst +2.2 ps).

R20: ECO and final at commit 780f627
------------------------------------

``make slice-views NUM_CORES=8`` and then ``make top-final NUM_CORES=12``.
The ECO stage took 3,226 s; its router routed 1,065 nets again over the
kept wires in 12.7 minutes with no violation at the end (5,015 at 80% of
its first pass). Its record (``eco.rpt``; the figures read back in a
session of their own were the same):

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - R19 after its ECO (full reroute)
     - R20 after its ECO
   * - setup WNS at SS (ps)
     - -79.7
     - -50.0
     - -57.4
   * - setup TNS at SS (ps)
     - -13,058.5
     - -1,361.7
     - -1,973.5
   * - setup endpoints at SS
     - 813
     - 93
     - 120
   * - hold WNS at FF (ps)
     - -5.9
     - -4.2
     - -6.3
   * - hold endpoints at FF
     - 37
     - 3
     - 1
   * - pins over their slew limit at SS
     - 182 (worst 1,204 ps)
     - 125 (809 ps)
     - 156 (764 ps)

R20 at sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/depth_arbiter.toml --record -j 10`` on R20's final
database. Routing, LVS and DRC now find nothing: each failed only on its
R19 row in ``signoff/pending`` ("nothing fails under the pending row:
remove the row"), and those four rows were removed::

    FAIL  lvs          7 of 8 items passed, 350 s
            fail pending/gds/wires: nothing fails under the pending row depth_arbiter:lvs:gds/wires: remove the row
    FAIL  routing      6 of 7 items passed, 460 s
            fail pending/rules/*: nothing fails under the pending row depth_arbiter:routing:rules/*: remove the row
    FAIL  drc          3 of 5 items passed, 1122 s
            fail pending/rule/*: nothing fails under the pending row depth_arbiter:drc:rule/*: remove the row
            fail pending/gds/wires: nothing fails under the pending row depth_arbiter:drc:gds/wires: remove the row

Its last line::

    SIGNOFF FAIL depth_arbiter (not signed off): 24 passed; failed: routing, drc, lvs; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup -57.4 ps at SS (120 endpoints), hold -6.3 ps at FF (one
endpoint) and 156 pins over their slew limit, as the ECO had measured. Its
figures went to ``runs/signoff.csv`` (``--record``) and were replaced by
R21's.

Flat timing across both levels (``scripts/flat_sta.sh`` on the two
sign-off folders): setup -49.6 ps at SS (125 endpoints, TNS -1,987.8 ps),
hold +11.7 ps at SS and -6.3 ps at FF (one endpoint) in func and shift;
insertion 574.6 ps at 25,407 sinks, clk to the slice clock pins 241.2 to
250.1 ps and 310.8 to 311.1 ps inside; SRAM clock advance at least 67.0 ps
and SRAM input hold at least 48.5 ps at FF. Scan shift, four-state reset,
threshold crossing, SLVT share, cell classes, outline and spine band passed
on R20's netlists and database (``build/own``).

Where R20 lost setup
~~~~~~~~~~~~~~~~~~~~

R20 routed fewer nets than R19 and still ended worse. The 40 worst failing
endpoints, timed twice with the flow's SDC (``build/probe12/cmp.tcl``): on
the kept routed database with the ECO's cell changes applied and its
extracted parasitics (what the resizer worked on), and on R20's result with
its own:

- ``u_slice2/in_data[194]``: -17.1 ps before routing again, -57.4 ps after;
  ``u_slice2/in_data[154]`` -10.8 and -56.3; every one of the 40 lost 25 to
  45 ps.
- Along the worst path, the wire from ``place9729`` (BUFx6f, 62 loads) to
  ``_47465_/C`` took 80.9 ps before and 101.0 ps after, and the OA211 behind
  it 132.9 and 147.1 ps on the slower edge. ``place9729`` had only been
  swapped from L to SL threshold voltage, yet every net on it lost its
  wires and was routed again.

Of the 269 cells that the ECO sized for setup, 206 changed threshold
voltage alone. A threshold voltage flavour has the same outline, pins and
routing obstructions (only its implant layers differ), so its nets need no
new wires.

The one hold miss, ``u_reorder_buffer.beat_copy_q[0][64]`` at -6.3 ps at FF
(the same in flat timing), runs through ``_37622_``, an INVx1 that the
setup sizing swapped from L to SL. The ECO had read its hold endpoints
before that sizing, so it never saw this one.

R21: ECO and final with the wires kept for swaps
------------------------------------------------

The ECO of commit 4584565:

- keeps each cell's master, place and pin connections from before its
  edits, and removes a net's wires only where a cell on it is new, moved or
  of another outline, pins or routing obstructions, or where a pin changed
  net (a delay cell put before it, a pin swap of the resizer). Cells swapped
  in threshold voltage alone stay locked in place and keep their wires;
- reads the hold endpoints after the setup sizing.

``make slice-views NUM_CORES=6`` (its ECO again left the slice as it was,
and its views came out equal) and ``make top-final NUM_CORES=8``. The ECO
stage took 3,808 s. Of 416 changed cells (269 sized for setup, 38 slew
drivers, 109 delay cells), 206 were swapped in threshold voltage alone and
kept their wires; 514 nets lost theirs (R20: 1,065), and the router took
them back over the kept wires in 21.3 minutes with no violation at the end
(6,408 after its first pass).

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - R20 after its ECO
     - R21 after its ECO
   * - setup WNS at SS (ps)
     - -79.7
     - -57.4
     - -58.5
   * - setup TNS at SS (ps)
     - -13,058.5
     - -1,973.5
     - -1,521.4
   * - setup endpoints at SS
     - 813
     - 120
     - 131
   * - hold WNS at FF (ps)
     - -5.9
     - -6.3
     - -4.3
   * - hold endpoints at FF
     - 37
     - 1
     - 9
   * - pins over their slew limit at SS
     - 182 (worst 1,204 ps)
     - 156 (764 ps)
     - 152 (777 ps)

The worst path is the same as in R20 and lost the same 41 ps between the
resizer's parasitics and the routed result (``cmp.tcl`` again): the
select net of ``place9729`` was routed again after all, because the
resizer had swapped the B and C pins of four OA211 gates among its 62
loads (``_47450_``, ``_47470_``, ``_47496_``, ``_47648_``), and its wire
delay to ``_47465_/C`` rose from 80.9 to 102.9 ps. Of the 514 nets routed
again, 22 have ten or more pins; 16 of those are leaf nets of the register
clock tree, routed again because registers on them were sized up
(``build/probe12/hf_*.tcl``). Hold at FF now misses at 9 endpoints by up to
4.3 ps (``u_slot_queues.g_queue[0].g_lane[3].stored_q[2]`` the worst).

R21 at sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/depth_arbiter.toml --record -j 10`` on R21's final
database:

::

    SIGNOFF OPEN depth_arbiter (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.058459 ns (at least 0), u_slot_queues.g_queue[2].g_order[3].order_entry_q[1]$_SDFFE_PP1P_/QN to u_slice2/in_data[194]; 131 of 20673 endpoints miss, by 1.521 ns in all
    fail hold/func/FF: -0.004295 ns (at least 0), u_rast_input.beat_data[384]$_DFFE_PP_/QN to u_slot_queues.g_queue[0].g_lane[3].stored_q[2]$_DFF_P_/D; 9 of 20666 endpoints miss, by 0.009966 ns in all
    fail slew/func/SS: 152 pins over; worst u_slice1/late_data[95] 0.7765 ns (at most 0.1), _62949_/A1 0.7851 ns (at most 0.32)

Routing, DRC (111 of the die's 552 windows, as sign-off draws them), LVS,
static IR drop (1.22% VDD, 1.13% VSS, 0.03% VDD_SENSOR), power (237.8 mW at
TT for the block, each slice at its own run's 47.8 mW), the clocks and
every other group pass. Setup, hold and slew are open under their rows in
``signoff/pending``, which were then stated with R21's figures.
``--record`` wrote its figures to ``runs/signoff.csv``; R22's replaced
them.

Flat timing across both levels: setup -51.1 ps at SS (139 endpoints, TNS
-1,587.7 ps), hold +14.8 ps at SS and -4.3 ps at FF (9 endpoints) in func
and shift; insertion 579.2 ps at 25,407 sinks, clk to the slice clock pins
241.2 to 250.2 ps and 310.8 to 311.1 ps inside; SRAM clock advance at least
68.3 ps and SRAM input hold at least 48.5 ps at FF. Scan shift, four-state
reset, threshold crossing, SLVT share (slice 15.5%, top 11.0%, block 14.1%
of 154,738 cells), cell classes, outline and spine band passed on R21's
netlists and database (``build/own``).

Cells by class on R21's final top (``scripts/cell_classes.tcl``): 36,781
synthesized logic, 1,064 clock tree, 5,433 repair buffers, 4,538 hold cells
(109 of them the ECO's), 294 tie cells, 3,207 taps.

The slew misses
---------------

The 156 pins over their limit in R20 lie on 13 nets
(``build/probe12/slewnets.tcl`` on R20's sign-off database, guides as the
global route left them):

- four select nets of 44 to 114 loads (``net9748`` 77, ``net9724`` 63,
  ``net9675`` 44, ``net10415`` 114), whose pins all sit within a few um but
  which carry 200 to 290 um of guide each; these give the many pins at
  0.36 to 0.38 ns against 0.32 ns;
- nine two- and three-pin nets of 40 to 127 um of half perimeter whose
  guides run 330 to 546 um. ``net10654`` (``place10659``, a BUFx24, to
  ``u_slice1/late_data[95]`` on slice 1's west edge, 62 um of half
  perimeter) runs east on M4 from x = 117 um to the die's east edge at
  221.7 um, north along that edge on M3 to y = 224 um, west along the north
  edge on M2 to x = 140 um, and down to the pin at (141.3, 149.6) um; the
  direct way, 24 um east and 34 um north through the spine to slice 1's
  west edge, was not taken.

The slices block M1 to M6 (``MAX_ROUTING_LAYER = M6`` in the slice), so the
top crosses them on M7 alone, and every net to a slice pin must reach that
pin's edge through the channels and the spine. The detours come from the
global route at the slices' pin edges, where hundreds of ``in_data`` and
``late_data`` nets converge on M4 pins; no driver size mends a 546 um wire,
which is why the ECO's BUFx24 drivers leave them over the limit.

R22: no pin swaps, registers keep their masters
-----------------------------------------------

The ECO of commit 7b80a41 sizes for setup with ``-skip_pin_swap`` and
holds every register and clock gate (9,754 cells, ``all_registers`` and
the ICG clones) with ``set_dont_touch`` while it does, so that the sizing
takes no pin of a high-fanout select or of a clock leaf net to another
shape. Run in a scratch work folder (``build/probe12/r22.sh``): a copy of
R19's routed top (``5_route_pre_eco.odb`` of the build folder as its
``5_route.odb``), the ECO's three sessions on 6 threads as the Makefile
runs them, then ``do-finish do-gds`` with the slice's GDS merged. The
build folder keeps R21 under the make stamps.

Its resizer ended at -0.39 ps on one endpoint (325 cells resized, no pin
swap) on the kept wires. It sized 295 cells for setup, 257 of them in
threshold voltage alone; with 38 slew drivers and 110 delay cells, 186
cells changed shape or were new, and 393 nets lost their wires (R21: 514).
The router took them back in 24.1 minutes (28.5 in the record with its
setup) with no violation; the repair session took 70 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - R21 after its ECO
     - R22 after its ECO
   * - setup WNS at SS (ps)
     - -79.7
     - -58.5
     - -31.7
   * - setup TNS at SS (ps)
     - -13,058.5
     - -1,521.4
     - -728.2
   * - setup endpoints at SS
     - 813
     - 131
     - 75
   * - hold WNS at FF (ps)
     - -5.9
     - -4.3
     - -0.4
   * - hold endpoints at FF
     - 37
     - 9
     - 1
   * - pins over their slew limit at SS
     - 182 (worst 1,204 ps)
     - 152 (777 ps)
     - 95 (779 ps)

The figures read back in a session of their own were the same.

R22's 75 failing endpoints by startpoint (``build/probe12/paths22.tcl`` on
its sign-off database, as ``paths19.tcl`` did for R19): 25 from the slot
queues' ``order_read_q`` into the slices' ``in_data`` (23 into slice 2,
worst -31.7 ps) and 50 from ``u_block_counters.block_busy`` into the
rasterizer beat registers (worst -24.4 ps). The latter had been mended in
R19 to R21 by sizing the ``block_busy`` registers up, which R22's ECO no
longer does.

R22 at sign-off
~~~~~~~~~~~~~~~

``signoff run build/probe12/r22cfg/depth_arbiter.toml --record --out
build/probe12/r22_signoff -j 11``, a copy of ``signoff/depth_arbiter.toml``
whose ``[files]`` name R22's scratch folder:

::

    SIGNOFF OPEN depth_arbiter (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.031709 ns (at least 0), u_slot_queues.g_queue[2].order_read_q[0]$_SDFF_PN0_/QN to u_slice2/in_data[43]; 75 of 20673 endpoints miss, by 0.7282 ns in all
    fail hold/func/FF: -0.000403 ns (at least 0), u_rast_input.beat_data[384]$_DFFE_PP_/QN to u_slot_queues.g_queue[0].g_lane[3].stored_q[2]$_DFF_P_/D; 1 of 20666 endpoints miss, by 0.000403 ns in all
    fail slew/func/SS: 95 pins over; worst u_slice1/late_data[95] 0.7794 ns (at most 0.1), _62949_/A1 0.7682 ns (at most 0.32)

Routing, DRC (111 of 552 windows), LVS, static IR drop (1.22% VDD, 1.13%
VSS, 0.03% VDD_SENSOR), power (237.8 mW at TT), the clocks and every other
group pass; setup, hold and slew are open under their rows in
``signoff/pending``, now stated with R22's figures. ``--record`` wrote its
figures to ``runs/signoff.csv``, replacing R21's.

Flat timing across both levels (``scripts/flat_sta.sh`` on the slice's R11
and R22's sign-off folders): setup -24.4 ps at SS (80 endpoints, TNS
-593.6 ps), hold +13.8 ps at SS and -0.4 ps at FF (one endpoint) in func
and shift; insertion 574.5 ps at 25,407 sinks, clk to the slice clock pins
240.7 to 249.9 ps and 310.8 to 311.1 ps inside; SRAM clock advance at
least 67.0 ps and SRAM input hold at least 48.6 ps at FF. Scan shift,
four-state reset, threshold crossing, SLVT share (slice 15.5%, top 11.1%,
block 14.1% of 154,739 cells), cell classes and outline passed on R22's
netlists and database (``build/probe12/r22_own``); the spine band check
reads the route stage's files, which R22 shares with R21. The boundary comparison
(``scripts/boundary_compare.sh``) passed on R20, R21 and R22 (largest
difference 11.1 ps each).

Cells by class on R22's final top: 36,781 synthesized logic, 1,064 clock
tree, 5,433 repair buffers, 4,539 hold cells (110 of them the ECO's), 294
tie cells, 3,207 taps.

Next
----

- The build folder holds R21 under the make stamps; ``make top-final``
  runs the ECO of the current commit again on R19's route (about 70
  minutes on 6 to 8 threads). The resizer's steps repeated exactly on the
  same input in R19, R20 and R21, but the router's result may differ with
  the thread count, so that run has to be signed off again; it has not
  been run.
- Setup: the misses left are the slot queues' order registers into the
  slices' ``in_data`` through high-fanout selects. A registered bank select
  (``order_read_q`` picks the bank number, which selects 120 bits of each
  bank) takes the order lookup off these paths; it is an RTL change, and
  the records R18 to R22 are its reason.
- Slew: the four select nets are the same selects; the nine detoured nets
  need the congestion in the spine at the slices' pin edges addressed at
  the floorplan or the global route.
- Hold: one endpoint at -0.4 ps at FF in R22
  (``u_slot_queues.g_queue[0].g_lane[3].stored_q[2]``), which stood more
  than 3 ps clear when the ECO read its endpoints.
