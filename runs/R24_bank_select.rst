R24: registered bank selects in the slot queues
================================================

From R18 to R22 the worst setup path of the routed top ran from a slot
queue's read position through the order lookup into the slices' entry
ports. In R22 (``runs/R20_eco_wires.rst``)::

    u_slot_queues.g_queue[2].order_read_q[0]$_SDFF_PN0_/QN   634.7
    _43318_ (INVx2) ... _43330_ (AO211x2) ... _43338_ (NAND2x1)   720.9
    place9754 (BUFx6f, 33 loads)                              756.6
    place9753 (BUFx24, 76 loads)                              849.9
    _46772_ (OA211x2) after 196 ps of wire and cell           1046.3
    u_slice2/in_data[43]                                      1201.4   slack -31.7 ps

The read position picks an order entry (2 bits of 4), which is decoded into
the select of a 130-bit mux over the four banks, for the head entry and
again for the entry after it. Every bit of both selects drives 130 loads.
The records R18 to R22 are the reason for this RTL change.

The change (commit 1e6f384)
---------------------------

``slot_queues.sv`` keeps the bank of the read position and of the position
after it as one-hot registers (``head_bank_q``, ``second_bank_q``). They
are loaded every cycle from the next order entries (``order_next``, the
value each order entry will take, with this cycle's writes) at the next
read position, and reset to banks 0 and 1 with the order entries. The bank
mux is an AND-OR of the banks with those registers, and the pair flag and
the bank head and next outputs to the classifier use them as well. Two
assertions hold each register equal, in every cycle out of reset, to the
lookup that it replaces.

Sign-off's function groups on the RTL (``--only design,bench,coverage``
and ``--only mutants,rtl,structure,crossings``, separate output folders):
design, bench (15 runs, 16.0 samples per cycle, early latency 10 cycles),
coverage, structure, crossings and mutants passed. The mutants drawn were
caught as in R22's sign-off, with the same two survivors
(``sync_2ff.sv:14``, a synchronizer stage without reset, and
``slice_issue.sv:155``) and one equivalent. The ``rtl`` group failed there,
as it must, because it compared the new RTL with R22's final netlist.

Global route
------------

R24 ran the top from synthesis to global route at this commit in a scratch
folder, on the same floorplan, clock tree and route settings as R19 (the
stamps of the build folder's place, tree and route stages match the
commit). Against R19, the route that R20 to R23 start from:

.. list-table::
   :header-rows: 1

   * - figure
     - R19
     - R24
   * - setup WNS after the tree step's repair (ps)
     - -21.8 (TNS -2,336.5)
     - +3.8 (TNS 0)
   * - setup endpoints that the global route's repair found
     - 909
     - 119
   * - setup WNS after that repair (ps)
     - -6.4
     - +10.6
   * - run time of that repair
     - 2,562 s
     - 179 s
   * - global route wire length and usage
     - 605,927 um, 35.6%
     - 581,267 um, 34.5%
   * - global route overflow
     - 0
     - 0
   * - detailed route wire length and vias
     - 506,404 um, 653,656
     - 487,436 um, 615,958

The detailed route took 54.5 minutes on 6 threads (20.7 GB).

ECO and final
-------------

The ECO of commit 64fb08f (``runs/R23_path_groups.rst``) on R24's route,
on 8 threads, took 33 minutes with the final stage. It sized 177 cells for
setup (170 in threshold voltage alone) and 10 drivers for slew, put in 4
delay cells (two before inputs on the hold paths of beat registers,
``_45586_/C`` and ``_46007_/C``, with 258 ps of setup through them), and
routed 66 nets again over the kept wires with no router violation. One
hold endpoint was left (``u_rast_input.beat_data[151]``, 40.3 ps of setup
at its only candidate pin) and one slew driver (``_60790_``, no stronger
AOI21). Its record, read back in a session of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - R24 routed
     - R24 after its ECO
     - R22 after its ECO
   * - setup WNS at SS (ps)
     - -38.8
     - -2.3
     - -31.7
   * - setup endpoints at SS
     - 213
     - 2
     - 75
   * - hold WNS at FF (ps)
     - -1.2
     - +3.3
     - -0.4
   * - hold WNS at SS (ps)
     - +15.6
     - -4.3 (5 endpoints)
     - +5.2
   * - pins over their slew limit at SS
     - 38 (worst 411.7 ps)
     - 0
     - 95
   * - pins over their slew limit at FF
     - 26
     - 5
     - 144

The slew misses of R20 to R22 went with the order lookup: its four select
nets and the detoured nets at the slices' pin edges no longer appear.

R24 at sign-off
~~~~~~~~~~~~~~~

``signoff run`` (scratch copy of ``signoff/depth_arbiter.toml`` pointing at
the scratch folder, ``--record``): the rtl group proves the new RTL equal
to R24's final netlist, and bench, coverage, mutants, gate simulation,
equivalence, power, IR, routing and LVS pass. Open::

    fail setup/func/SS: -0.002264 ns (at least 0), u_classifier.done_q[1]$_SDFF_PP0_/QN to u_slot_queues.g_queue[1].g_lane[3].stored_q[31]$_DFF_P_/D; 2 of 20827 endpoints miss
    fail hold/func/SS: -0.004298 ns (at least 0), u_rast_input.skid_data_q[277]$_DFF_P_/QN to u_rast_input.beat_data[277]$_DFFE_PP_/D; 5 of 20820 endpoints miss
    fail slew/func/FF: 5 pins over; worst u_slice2/in_data[58] 0.06757 ns (at most 0.055)

Each is a fault of the ECO, mended for R25 (commits b61cc14 and 7671e44):

- Hold at SS: the setup sizing sped up the skid-to-beat paths, whose
  capture clock (behind the beat gate clones, 560.9 ps) comes 127 ps after
  the skid registers' (433.7 ps) at SS, and the ECO read hold at FF alone.
  It now reads every corner.
- Setup: the sizing ended at +0.02 ps on the kept wires, and the 66 nets
  routed again cost 2.3 ps. It now aims 5 ps above zero.
- Slew at FF: the slices' views allow 100 ps at their inputs at SS and
  55 ps at FF; the ECO read SS alone. It now reads both.

Own checks on R24 (``scripts/*`` on the scratch folder): scan shift, the
four-state reset run on the final netlists (new registers included),
threshold crossing, SLVT share (top 13.1%, block 14.8% of 152,036 cells),
cell classes, outline and spine band pass. Flat timing fails: setup
-4.2 ps at SS (8 endpoints), hold -4.3 ps at SS (the top's five) and
-7.6 ps at FF at 29 endpoints, all from the slot queues' bank registers
(``stored_q``) through the new AND-OR mux to the slices' queue registers
(``u_slice1/u_input.u_queue.g_slot[0].data[232]`` at -7.6 ps). The top,
reading the slices' views, sees those paths at +3.3 ps or more, so the
views are at least 10.9 ps optimistic there, about the largest difference
of the boundary comparisons of R20 to R22 (11.1 ps).

Flat insertion: 562.8 ps at 25,487 sinks, clk to the slice clock pins 249.2
to 251.7 ps and 311.0 ps inside.

Boundary comparison (``scripts/boundary_compare.sh``, the 20 worst slice
pins each way in the top's view, timed again flat):

.. list-table::
   :header-rows: 1

   * - check
     - largest difference, flat minus top (ps)
     - R20 to R22
   * - setup at SS into the slices
     - +17.1 (flat better at every pin, +3.7 to +17.1)
     - within 11.1
   * - setup at SS out of the slices
     - -5.3 to +21.3
     - within 11.1
   * - hold at FF into the slices
     - -26.7 (flat worse at every pin, -23.1 to -26.7)
     - within 11.1
   * - hold at FF out of the slices
     - -10.7
     - within 11.1

Into the slices the views are pessimistic for setup and optimistic for
hold at every one of the 20 pins, which is what input pins timed at a
slower edge than they get would show: the slices' views carry the 100 ps
input slew budget, and the slot queues' new AND-OR drivers deliver far
sharper edges at FF. That reading has not been checked against the views'
tables. Either way the views do not let the top see these hold misses.
