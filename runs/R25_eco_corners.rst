R25: the ECO at every corner on R24's route
============================================

R25 runs the ECO of commit 7671e44 and the final stage on R24's route (a
copy of R24's scratch work folder; ``runs/R24_bank_select.rst``), on 6
threads. Against R24's ECO, this one reads hold at every corner, reads and
mends slew and capacitance at SS and FF, and sizes for setup to 5 ps above
zero. The route, the netlist before the ECO and the slice are R24's.

ECO
---

The ECO took 35 minutes with the final stage. It sized 161 cells for setup
and 14 drivers for slew (among them ``place7712`` and ``place9386`` to
``BUFx24``), put in 2 delay cells, and routed 81 nets again over the kept
wires in 23.7 minutes with no router violation. It left two drivers, each
already the strongest of its family (``place7665``, a BUF, and
``_60790_``, an AOI21). Its record, read back in a session of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - R24's route
     - R24 after its ECO
     - R25 after its ECO
   * - setup WNS at SS (ps)
     - -38.8 (213 endpoints)
     - -2.3 (2)
     - +4.0 (0)
   * - hold WNS at SS (ps)
     - +15.6
     - -4.3 (5)
     - +5.4
   * - hold WNS at FF (ps)
     - -1.2 (1)
     - +3.3
     - +4.1
   * - pins over their slew limit at SS
     - 38
     - 0
     - 0
   * - pins over their slew limit at FF
     - 26
     - 5
     - 1 (65.7 ps against 55 ps)

R25 at sign-off
---------------

``signoff run`` on R25's final database (scratch copy of
``signoff/depth_arbiter.toml`` pointing at the scratch folder,
``--record``), after the slice's sign-off had been run again at the same
commit (``levels`` in R24's sign-off had failed on the slice's report,
older than the change to ``rtl/top/slot_queues.sv``; the slice gave
SIGNOFF PASS again, with the same figures as R11). Its last line::

    SIGNOFF FAIL depth_arbiter (not signed off): 26 passed; failed: levels; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes in both modes at every corner (42 of 42 items), and routing,
DRC, LVS, static IR drop (1.10% VDD, 1.03% VSS, 0.03% VDD_SENSOR), gate
simulation, equivalence, the RTL proof against the final netlist and the
mutants pass. Open under their rows in ``signoff/pending``::

    fail slew/func/FF: 1 pins over; worst u_slice2/in_data[33] 0.06574 ns (at most 0.055)
    fail slew/shift/FF: 1 pins over; worst u_slice2/in_data[33] 0.06574 ns (at most 0.055)
    fail port_skew/func/SS/clk: 0.048192 ns (at most 0.04545)

Failed::

    fail depth_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top reads the slice's GDS view (``build/depth_slice/out/depth_slice.gds``),
and the slice's sign-off judged ``6_final.gds``. When the slice's final
stage ran again on the new hash of ``eco.tcl`` (the ECO left the slice as it
was), it wrote ``6_final.gds`` anew with other header dates, and
``scripts/keep_views.py`` kept the view as it was, so the two files differ
in their dates alone (``keep_views.py --same`` passes on them). The
slice's configuration now names the view as its GDS, and the slice was
signed off again on it (SIGNOFF PASS, 28 groups); ``signoff run --only
levels`` on R25 (own output folder) then passed: ``PASS  levels  1 of 1
items passed``. A second full sign-off of R25 (``--record``) then ended::

    SIGNOFF OPEN depth_arbiter (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with the same slack, slew and skew figures, the block's power at 237.8 mW
with the slices counted, and ``runs/signoff.csv`` written from it. With the levels group failed, sign-off left the
slices out of the top's power (46.8 mW).

Own checks on R25's final netlists and database: scan shift through the
top's 20 chains, the four-state reset run, the threshold crossing with the
sensor connected, SLVT share (top 13.1%, block 14.7% of 152,034 cells),
cell classes, outline and channels, and the spine band pass.

Cells of the top by class (``scripts/cell_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - R22
     - R25
   * - synthesized logic
     - 36,781
     - 34,546
   * - clock tree
     - 1,064
     - 1,177
   * - repair buffers
     - 5,433
     - 5,029
   * - hold cells (from the ECO)
     - 4,539 (110)
     - 4,360 (2)
   * - tie cells
     - 294
     - 294
   * - taps
     - 3,207
     - 3,207

Flat timing across both levels (``scripts/flat_sta.sh`` on the two
sign-off folders) fails:

- Hold at FF, -7.6 ps at 29 endpoints in func and shift, from the slot
  queues' bank registers (``stored_q``) through the bank mux into the
  slices' queue registers, as in R24. The top sees those paths through
  the slices' views with at least 3.3 ps to spare.
- Setup at SS, -4.0 ps at two endpoints, ``rast_data[418]`` and
  ``rast_data[161]`` into the beat registers. In the flat run the input
  delay of 410 ps counts from a register inside a slice
  (``u_slice0/u_states.g_entry[3].data[19]``, 531.7 ps), where the top's
  sign-off counts the same budget from the top's own registers and passes
  these paths; the flat script's choice of that reference has not been
  read further.

The boundary comparison (``scripts/boundary_compare.sh``) gives R24's
figures again: into the slices flat minus top is +5.1 to +17.2 ps for
setup at SS and -21.1 to -26.7 ps for hold at FF at the 20 worst pins, out
of the slices -5.3 to +21.2 ps and -8.9 to -10.7 ps.

Hold at SS passes flat (+5.4 ps), setup at FF too; flat insertion is
562.8 ps at 25,487 sinks (clk to the slice clock pins 249.2 to 251.7 ps,
311.0 ps inside), the SRAM clock advance at least 60.8 ps at FF and the
SRAM input hold at least 16.8 ps.

Hand-off
--------

``scripts/handoff.sh --run R25`` on a folder laid out as ``make`` builds
it (links to the slice's build folder, R25's scratch folder and both
sign-off folders) wrote 40 files and passed its own checks (HANDOFF
PASSED). It ran by hand, not by ``make handoff``, at commit 7671e44 with
uncommitted documents (its manifest says so). Comparing its LEF with the
R16 hand-off's pin by pin, 794 of the 818 pins of the top moved: the pin
placer places them anew within the edges that
``flow/scripts/top_pins.tcl`` gives, and R24 placed a new netlist.

Next
----

- Flat hold at the slices' inputs: give the top's ECO a hold margin at the
  slice pins of the boundary difference (26.7 ps in R24), or write the
  slices' views with hold arcs timed at the fast edges the top delivers.
- Slew at FF: let the ECO buffer a net whose driver is already the
  strongest of its family (``u_slice2/in_data[33]``).
- Port register skew: read why R24's tree puts the rasterizer skid
  registers 48 ps before the port registers' mean, and balance port
  registers in the tree step.
- Fix the top's pins for release, from the chosen run's placement.
- Run R24 and R25 again by make in the build folder (the current commit
  rebuilds the top from synthesis), and sign off with ``levels`` passing.
