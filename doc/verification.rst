Verification
============

The top-level testbench (``tb/``) is written from the interface specification
and checks every result against the reference model (``model/``), which
processes the quads in arrival order and runs late tests in classification
order. Results are matched by slot and quad id on any lane, and the order is
checked within each lane and slot. The slice is tested where it stands in the
top, as ``dut.u_slice0`` to ``dut.u_slice3``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``+test=workload``
     - bursty four-tile walk of early quads with dispatch ready, figures
       ``samples_per_cycle``, ``early_latency_cycles`` and ``cycles``, case DR5
   * - ``+test=one_slot``
     - quads of slot 0 alone in pairs, figure ``samples_per_cycle_one_slot``,
       case SR4
   * - ``+test=late``
     - late-heavy traffic with returns out of order, stray returns, state
       numbers with all 128 tags out, cases DR2, DR6 (strays) and SR3
   * - ``+test=bounded``
     - bounded and culled quads, summary merges on all eight lanes, case DR3
   * - ``+test=stencil``
     - every stencil operation on each path in every sample lane, from each
       start value and its complement, state changes with late quads in flight
   * - ``+test=clear``
     - tile clears, partial writes after a clear (DR1), quad, clear and quad on
       one word at every spacing from 0 to 4 cycles (DR4)
   * - ``+test=backpressure``
     - random ``disp_ready``, a shader core with room for 3 quads and with all
       128 tags held, case SR2
   * - ``+test=reset +seed=3`` (random start)
     - each reset alone and both together in mid-traffic at the minimum
       lengths, an access in the first cycle after each reset, 100 tags out
       at a reset (DR6), resets at random points in a cycle with a port
       monitor (DR8), and a reset in test mode, where ``shd_ready`` must rise
       two edges sooner than in function because the synchronizers are
       bypassed
   * - ``+test=sensor``
     - temperature ramp across the threshold to ``throttle_over_temp``, a
       droop event, droop through a sensor reset (DR7), settings during a
       sensor reset (DR9), a reset in each cycle of a settings transfer,
       case SR1, every threshold bit
   * - ``+test=random +seed=7`` and ``+seed=11``
     - random mixes of every word kind, including configuration words of the
       ignored indices 4 to 255 with random values
   * - ``+test=idle_lanes,lane_lending,sensor_reset_words``
     - an idle lane holding a quad or a state word after a beat, next to a
       valid word of the next beat (no phantom pair, every slice applies the
       state); pairs of two slots in every beat for each of the six pairs of
       slots and three slots in turn, figure ``samples_per_cycle_lent_lanes``
       (at least 15.95); two sensor words with ``sensor_rst_n`` falling at
       each of the first 160 cycles of a transfer, and words taken between a
       sensor reset's fall and its first ``sensor_clk`` edge

The driver fills every idle lane of every beat, with the lane's last word
three times in four and random data otherwise. The runs take about 6 s
together (``rtl_simulation_s`` 6.3 s at commit fd96f59). RTL assertions
are off until the reset has acted, because the bench also starts from random
register contents.

Coverage
--------

Line and branch coverage of all twelve runs together comes from
``signoff run signoff/depth_slice.toml --only coverage`` and the same run of
``signoff/depth_arbiter.toml``. The slice is measured where it stands in the
top's bench. No ``[[coverage.exclude]]`` entry is used.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``depth_slice``
     - 100% (370 of 370)
     - 100% (122 of 122)
   * - ``depth_arbiter``
     - 100% (929 of 929)
     - 100% (319 of 319)

The top first reached 903 of 905 lines and 307 of 309 branches. The
configuration decode had never seen an ignored register index, and the
test-mode arm of the reset synchronizer was never taken because the bench
held ``test_mode`` at 0. The random runs now send words of indices 4 to 255
with random values, and the reset run ends with a reset in test mode. Test
mode is entered and left only while ``rst_n`` is low, and a reset in function
mode follows it, because open clock gates load data registers without their
enables. Each new check was seen to fail on a scratch copy of the RTL (not
kept): a decode that reads only the low two index bits fails both random
runs, and a synchronizer without the bypass fails the reset run.

Mutants
-------

``signoff`` draws the mutants. At commit 98b96d1 the bars pass on both
levels (run by ``make ci``). A survivor in a state number record of the top
(``block_counters.sv``, a stuck bit of tag 95's recorded state) was then
caught by running the state-number phase of the late run from two starting
numbers, so every bit is seen set and clear.

The new random traffic let a stuck input bit of the INVERT operation on the
depth fail path of one sample lane (``stencil_operation.sv`` line 24) survive.
The old random seed had caught it by chance, while the stencil operations
phase had started slot 0 from stencil 0x00 only and used a random write mask
for a quarter of the operations. That phase now runs a second round from the
complemented start values with the full write mask. With the present bench,
``signoff run ... --only bench,mutants`` gives (the top's row at commit
fd96f59, with the same two survivors as before):

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control logic
   * - ``depth_arbiter``
     - 29 of 30
     - 19 of 20
   * - ``depth_slice``
     - 28 of 30
     - 18 of 20

The survivors left are listed here as weaknesses of the bench. Each was read
against the RTL, and no test at the ports can catch it under the interface
specification:

- Top, ``sync_2ff.sv`` stage 2 of the over-temperature synchronizer never
  reset. ``throttle_over_temp`` then falls one edge later after ``rst_n``,
  still inside the three edges that the interface allows and the port
  monitor checks.
- Top, ``slice_issue.sv`` line 155, ``~s0_late`` stuck at 1 in the clear
  decode. A late entry always enters S0 with the quad type, so the term is
  redundant.
- Slice, extra reads of the summary and depth macros (``sram_64x64.sv`` read
  enable, ``slice_issue.sv`` line 320). Read data are used only in the cycle
  after the read, and a read never changes the memory.
- Slice, the S3 clock gate held open (``slice_test.sv`` line 172). Every use
  of S3 data is qualified by ``s3_valid``, so only power changes.
- Slice, the summary written on every tested quad (``slice_test.sv`` line
  101). Without a depth write the merged summary equals the one the quad
  read, so the write puts back the same value.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - seen to fail on
   * - ``scripts/check_floorplan.tcl`` (outline, utilization, macros, pins,
       keep-out, supplies, scan chains, routing layers), on the placed slice
       in CI, on the placed top in CI and in ``make signoff``, and on the
       final top in ``make signoff``
     - ``tests/cases/slice_macro_flipped.tcl``, a depth macro turned so that
       its pins face east (``make check-cases``).
       ``tests/cases/top_eco_cell_near_sensor.tcl``, a buffer added 1 um
       east of the sensor (on the placed top in CI and on the final top),
       and ``top_clock_buffer_near_sensor.tcl``, a clock tree buffer moved
       there (final top), both by ``make top-check-cases``
   * - ``scripts/check_lef.py`` on the sensor LEF
     - twelve broken copies made by ``tests/test_check_lef.py``
   * - ``tests/contract_violation.sh``: a return with ``depth_written`` 0 for
       a depth-writing quad stops on the reorder buffer's assertion
     - a scratch RTL without the assertion (not kept)
   * - ``make model``: messages and pipeline models
     - nine variants, each with one rule turned off (``make -C models
       mutants``)
   * - ``scripts/threshold_crossing.sh``: the sensor's temperature code
       ramps across a threshold set by a configuration packet, and both
       throttle flags must rise within 4 ``clk`` edges and not before
     - ``tests/cases/threshold_unprogrammed.args`` (no settings packet) and
       ``threshold_above_ramp.args`` (a threshold the ramp never reaches)
   * - ``scripts/cell_classes.tcl``: every cell of a database falls in one
       class
     - ``tests/cases/cell_classes_unknown_name.tcl``, a cell of no known
       class
   * - ``scripts/check_handoff.py`` and ``scripts/handoff_sdc_check.tcl``
       (``make handoff``)
     - the seven ``tests/cases/handoff_*`` cases, among them a missing view,
       an empty or stale slice layout and a standalone SDC with an ideal
       clock
   * - ``flow/scripts/eco.tcl`` through ``scripts/eco_case.sh`` on a copy of
       the routed slice
     - ``tests/cases/eco_hold_over_limit.sdc``, where 340 endpoints fail
       and the ECO must leave the database as routed. The case
       ``eco_hold_few.sdc`` must mend every failing endpoint, and
       ``eco_hold_path.sdc`` must put the delay cell of an endpoint whose
       own pin has no setup to spare on that endpoint's hold path. Both
       are run by hand; the ``hold_path`` line was seen to fail on
       ``eco_hold_few``'s record, where that endpoint's cell drives its pin.
       ``eco_hold_few`` passed again at commit 65f4883, with the route
       split into ``eco_route.tcl`` (three resumed sessions, each with
       nothing to resume; 3b4ae82 changes only a part that the case does
       not reach). No case on the slice makes the router stop on a
       pin without an access point; the resumed route was run on the top
       (R27) alone

Not run yet
-----------

``make model`` is not in CI, because the checker comes from a Debian package
and takes about two minutes.

Own simulations
---------------

Two short Icarus Verilog runs cover what the bench does not: every scan chain
of a netlist must shift, and no control signal may be unknown once reset has
acted. Both take their cell models from the kit's typical Liberty files
through yosys ``read_liberty`` (``scripts/scan/cell_models.tcl``). The clock
gates are modeled by hand in the same script, because ``read_liberty`` skips
their state table. Icarus 12.0 (Debian package ``iverilog``) and 13.0 both run
them, and they also need ``tclsh`` (package ``tcl8.6``) and ``patch``.

Scan shift
~~~~~~~~~~

``scripts/scan/trace_chains.tcl`` reads the netlist and walks every chain back
from ``scan_out[N]`` to ``scan_in[N]`` through scan flops, buffers, inverters
and, at the top, the slice netlist. It fails on any other cell on the way, on
a chain that starts at another input and on a scan flop that is on no chain.
The SDFH flops have only ``QN``, so a chain comes out inverted when its flops
and inverters are odd in number. At the top, chain c of slice s must be chain
4s + c.

The bench (``tb/own/scan_checker.sv``) holds shift mode: ``scan_en`` and
``test_mode`` at 1, both resets at 1, function inputs at 0 and both clocks at
10 ns. ``sensor_clk`` lags ``clk`` by a quarter period, so that a chain
passing from ``clk`` into ``sensor_clk`` flops would lose a stage. Each chain
gets 64 pseudo-random bits and then zeros, and its output is sampled at the
falling edge. From the traced length on, every output bit must equal the input
bit of that many edges earlier with the traced polarity. An unknown bit, a
wrong bit or another length fails the run, and a mismatch is reported with the
length and polarity at which the output does match. The zeros keep the
function logic quiet, which cut the slice run from 23 s to 5 s of simulation.

The script takes a Verilog netlist or a placed or routed database, which it
writes out with OpenROAD ``write_verilog`` first. The final netlists do not
exist yet, so we ran it on the placed databases (``3_place.odb``) of both
levels, where the chains are already stitched:

.. list-table::
   :header-rows: 1

   * - level
     - chains and flops
     - result
     - run time
   * - ``depth_slice``
     - 0 to 3: 1012, 1013, 1012, 1013 (1 and 3 inverted)
     - pass, 1077 cycles
     - 14 s
   * - ``depth_arbiter``
     - 0 to 15: the slice chains through ``u_slice0`` to ``u_slice3``. 16 and
       17: 3050, 18: 3051 (inverted), 19 on ``sensor_clk``: 33 (inverted)
     - pass, 3115 cycles
     - 106 s

All 4050 scan flops of the slice and 9184 of the top are on a chain, and every
slice chain is reached from the top's ports.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

``scripts/reset_x_sim.sh`` runs ``tb/own/reset_x_tb.sv`` on the top's RTL.
The slice RTL does not elaborate in Icarus 12 or 13, which reject a variable
index into the outer dimension of a packed array when a further select
follows: ``order[first][second]`` and ``order[sample][other]`` in
``slice_issue.sv`` (lines 241 and 258 to 262), ``s0_entry[group][...]`` in the
same file (lines 417 to 419) and ``order[lane][other]`` in
``summary_merge.sv`` (lines 37 to 41). The slices are therefore a netlist, and
with a second netlist argument the top is one too.

Every register starts unknown. Both resets fall before the first edge and are
held for their minimum lengths. The run idles for 300 cycles, through the
settings transfer that follows the ``clk`` reset, and then sends a sensor
settings word (enabled, temperature threshold 250 against the model's code
300), a depth state (LESS with writes) and 16 beats of four quads on all
slots, four of them with may-discard quads. A shader model returns every shade
result in order. After the drain, ``rst_n`` alone and then ``sensor_rst_n``
alone are pulsed at their minimum lengths in mid-traffic. Besides the checks
below, the run fails unless every quad before the first of these pulses gets
its final result, every shade result is returned and ``throttle_over_temp``
rises.

Every signal below is sampled at each falling edge of ``clk`` and must be 0
or 1. Data words and ``scan_out`` are not checked. The slice ports are
included because the slice port contract of the interface specification
defines them.

.. list-table::
   :header-rows: 1

   * - signals
     - checked from
   * - ``rast_ready``, ``shd_ready``, ``disp_valid``
     - the first falling edge after ``rst_n`` falls
   * - ``throttle_over_temp``, ``throttle_droop``
     - the third rising edge after ``rst_n`` falls
   * - ``rst_n``, ``in_valid``, ``in_ready``, ``late_valid``, ``late_ready``,
       ``out_valid`` and ``out_credit`` of each slice, the settings request
       register (RTL only)
     - the eighth rising edge
   * - ``enable`` and ``droop_threshold`` of the sensor, the acknowledge
       register (RTL only)
     - the second rising edge of ``sensor_clk``

.. list-table::
   :header-rows: 1

   * - top
     - slices
     - result
     - run time
   * - RTL before the fix below
     - ``1_2_yosys.v``
     - fail: ``in_valid`` bit 1 of every slice unknown in 330 samples, from
       11.8 to 314.0 ns
     - 20 s
   * - RTL
     - ``1_2_yosys.v``
     - pass, 1355 cycles, 37 control signals
     - 29 s
   * - ``1_2_yosys.v``
     - ``1_2_yosys.v``
     - pass, 1355 cycles
     - 36 s
   * - netlist of ``3_place.odb``
     - netlist of ``3_place.odb``
     - pass, 1355 cycles
     - 46 s
   * - ``6_final.v`` of run R10
     - ``6_final.v`` of run R10
     - pass, 1355 cycles
     - 49 s

The failure comes from ``slot_queues.sv``. ``pair`` reads ``bank_pair`` and
``occupied_q`` at ``head_bank``, which comes from ``order_entry_q``. Those
registers have no reset, so after reset the index is unknown and the read is
unknown, although every bit of ``occupied_q`` is 0 and the hardware gives 0.
The netlists show no unknown there. The value clears once the four order
entries of each queue have been written. Gating bit 1 with bit 0
(``assign in_valid[2*queue+1] = in_valid[2*queue] && pair &&
in_ready[2*queue+1];``) removes it and leaves two-state behaviour as it is,
because a pair needs an occupied head. The RTL now has that line, and the run
passes on it.

The routed netlists of runs R8 and R9 still failed (``u_slice2.in_valid``
unknown in 330 samples, from 11.8 to 314 ns). Synthesis drops the gating
term as redundant, and in queue 2 the gates merge the unknown head bank
last: an OR2 receives the unknown select and its complement, so its model
gives X where the hardware gives 1. Evaluating that queue's 30-cell cone over
all 2,048 values of its unreset bits, with ``occupied_q`` at 0, gave 0 for
every value of ``order_read_q``, so the failure is pessimism of the gate
models and not an unknown in silicon. Queues 0, 1 and 3 map differently and
resolve to 0. The order entries now take their index at reset, so the head
bank is known while a queue is empty and the netlist run no longer depends on
how synthesis orders the gates.

Since the third change after the RTL freeze, the head bank and the bank
after it are one-hot registers of their own (``head_bank_q`` and
``second_bank_q``), loaded from the next order and read position and reset
with the order entries, so the entry mux to the slices no longer reads
``order_entry_q`` through ``order_read_q``. Two assertions in
``slot_queues.sv`` hold each register equal to the order lookup that it
replaces in every cycle out of reset; the bench's runs pass with them. The
four-state reset run has not been repeated on a netlist with these
registers.

Bad inputs
~~~~~~~~~~

With ``--case`` each script edits a copy of its input and passes only when
the check then fails with the text on the case's ``expect:`` line.

.. list-table::
   :header-rows: 1

   * - case
     - command
     - seen
   * - ``tests/cases/scan_gate_closed.tcl``, test enable of the first clock
       gate tied low
     - ``scripts/scan_shift.sh --case tests/cases/scan_gate_closed.tcl slice
       SLICE_NETLIST``
     - all four slice chains unknown from their length on
   * - ``tests/cases/scan_chain_cut.tcl``, scan input of the first scan flop
       tied low
     - ``scripts/scan_shift.sh --case tests/cases/scan_chain_cut.tcl slice
       SLICE_NETLIST``
     - the walk of chain 2 stops at the constant
   * - ``tests/cases/reset_x_dispatch_valid_unreset.patch``, the dispatch lane
       valid registers without reset
     - ``scripts/reset_x_sim.sh --case
       tests/cases/reset_x_dispatch_valid_unreset.patch SLICE_NETLIST``
     - ``disp_valid`` unknown from the end of reset, then ``rast_ready`` and
       the slice ports, and a time-out at 4000 cycles

Neither run has covered scan capture or the final netlists yet, and neither
covers timing, since both simulate with zero delay.

Own timing and layout checks
----------------------------

Sign-off times each level on its own, with the slices as Liberty views at the
top, so paths across the slice edge and the clock tree as a whole are only
seen flat. The scripts below time the assembled block flat and measure the
targets that sign-off does not: the insertion delay and its split, the SRAM
clock advance, the SLVT share, the slice outline and the channels between the
slices. Each prints ``FAIL:`` lines and exits non-zero when a limit is missed
or when it cannot read its inputs.

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - limit
   * - ``scripts/flat_timing.tcl``
     - worst setup and hold slack, flat, each mode and corner
     - 0 ps or more
   * - ``scripts/flat_insertion.tcl``
     - late arrival of ``clk`` at every flop and SRAM clock pin, func at the
       slow corner
     - 595 ps from the port, 300 ps from the port to each slice clock pin,
       250 ps from the slice clock pin to its sinks
   * - ``scripts/sram_clock.tcl``
     - SRAM clock advance over the mean flop arrival of its level
     - 50 ps or more at the fast corner, reported at the slow corner
   * - ``scripts/sram_clock.tcl``
     - hold at every input of each SRAM, func at the fast corner
     - 0 ps or more
   * - ``scripts/check_slvt.tcl``
     - SLVT cells over all standard cells, each level and the whole block
     - 25% or less
   * - ``scripts/check_outline.tcl``
     - slice die and core against the slice's flow configuration, height over
       width, and the plain channels between slices at the top
     - as configured, 1.30 to 1.37, 12 um or less

Flat sessions
~~~~~~~~~~~~~

``scripts/flat_sta.sh SLICE TOP REPORTS`` takes each level from a sign-off
output folder (``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``) or
from a flow results folder (``6_final.v``, ``6_final.spef``). It runs OpenSTA
once for each mode and corner, two sessions at a time:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - scripts
   * - func
     - slow
     - ``flat_timing.tcl``, ``flat_insertion.tcl``, ``sram_clock.tcl``
   * - func
     - fast
     - ``flat_timing.tcl``, ``sram_clock.tcl``
   * - shift
     - slow and fast
     - ``flat_timing.tcl``

Each session (``scripts/flat_design.tcl``) reads the platform's WC or BC
libraries for LVT, RVT and SLVT, the fakeregfile views and the sensor view of
its corner, links ``depth_arbiter`` from both netlists, reads the parasitics
and the top's SDC of its mode, and propagates the clocks. Three points differ
from a plain session:

- The top's SPEF and the slice SPEF are joined into one file first
  (``scripts/flat_spef.py``). Read with ``read_spef -path u_sliceN``, a net
  that crosses the slice edge keeps two networks, and OpenSTA uses only the
  driver's part. On the placed databases that left 1,575 drivers partly
  annotated, ``clk`` into every slice among them. In the joined file the
  slice part hangs on the top net at the slice pin, and none is left.
- The kit's clock gates have conditional CLK to GCLK arcs that only fall.
  With ``test_mode`` at 1, OpenSTA takes those arcs and passes no rising
  edge, so in shift 4,357 endpoints of the routed slice had no constraint.
  The session reads run-time copies of the SEQ libraries (``REPORTS/liberty``)
  without those arcs, and the unconditional arc then times every gate.
- The port budgets of the SDC count from the mean arrival over every ``clk``
  register of the block, slices included. Sign-off at the top counts the
  top's own registers.

A session stops and fails when a file is missing, a cell has no timing view,
a loaded net has no parasitics, a register has no clock or an endpoint has no
constraint.

The sinks of the insertion check are every register clock pin that ``clk``
reaches and both clock pins of the 23 SRAMs. Arrivals are late arrivals of
the rising edge, with the SDC's late derate. A hierarchical pin has no timing
node, so the arrival at a slice clock pin is taken at the inputs of the first
cells inside the slice, and the wire from the pin to them counts on the port
side. For the SRAM clock advance, each arrival is taken midway between its
early and late arrival, and a level is one slice instance or the top's own
flops.

``scripts/flat_sta.sh SLICE - REPORTS`` times the slice alone with its own
SDC in the same sessions. On the routed slice its figures match the slice's
sign-off run on the same layout:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup here (ps)
     - setup, sign-off (ps)
     - hold here (ps)
     - hold, sign-off (ps)
   * - func, slow
     - 2.7
     - 2.7
     - 23.4
     - 23.4
   * - func, fast
     - 135.7
     - 135.7
     - 6.4
     - 6.4
   * - shift, slow
     - 4964.1
     - 4966.2
     - 23.4
     - 23.4
   * - shift, fast
     - 5076.7
     - 5076.7
     - 6.4
     - 6.4

SLVT share and outline
~~~~~~~~~~~~~~~~~~~~~~

``tclsh scripts/check_slvt.tcl SLICE_NETLIST TOP_NETLIST`` counts the
standard cells of each netlist by threshold voltage. Tap, filler and decap
cells are left out and tie cells count, so a netlist written with or without
its physical cells gives the same share. The whole block is the top's own
cells and four times the slice.

``CHECK_ODB=DATABASE openroad -exit scripts/check_outline.tcl`` reads one
level's database. For the slice it compares the die and core with
``DIE_AREA`` and ``CORE_AREA`` of ``flow/depth_slice/config.mk`` and reports
the utilization (standard cells and macros over the core, tap, filler and
decap cells left out), which has no limit after placement. For the top it
compares the slice outline in the top's database with the same figures and
measures the gap between every two slices that face each other. The gap that
contains the die center is the spine, and every other one is a plain channel.

Clock slew
~~~~~~~~~~

No SDC in ``constraints/`` limits the slew on clock paths
(``set_max_transition -clock_path``), so the project has no clock slew check
of its own. Sign-off holds the clock pin slew at the typical corner.

Bad inputs
~~~~~~~~~~

With ``--case`` (``CHECK_CASE`` for the outline check), each script applies
the case to its input and passes only when the check then fails with the text
on the case's ``expect:`` line.

.. list-table::
   :header-rows: 1

   * - case
     - command
   * - ``tests/cases/flat_late_slice_clock.tcl``, 400 ps on the wire from the
       top's tree into ``u_slice0``
     - ``scripts/flat_sta.sh --case tests/cases/flat_late_slice_clock.tcl
       SLICE TOP REPORTS``
   * - ``tests/cases/flat_late_sram_clock.tcl``, 100 ps on the wire to one
       SRAM read clock
     - ``scripts/flat_sta.sh --case tests/cases/flat_late_sram_clock.tcl
       SLICE TOP REPORTS``
   * - ``tests/cases/slvt_over_share.tcl``, every other LVT and RVT cell of
       the slice made SLVT
     - ``tclsh scripts/check_slvt.tcl --case tests/cases/slvt_over_share.tcl
       SLICE_NETLIST TOP_NETLIST``
   * - ``tests/cases/outline_wide_channel.tcl``, ``u_slice0`` moved 3 um north
     - ``CHECK_CASE=tests/cases/outline_wide_channel.tcl CHECK_ODB=TOP_DATABASE
       openroad -exit scripts/check_outline.tcl``

Runs so far
~~~~~~~~~~~

The top was not routed while these checks were written. We ran them on the
routed slice (flow results, ``6_final``) and the top after its clock tree
(``4_cts.odb``), whose parasitics are the placement estimate of OpenROAD
(``estimate_parasitics -placement``). The top's figures below are therefore
estimates, and the SRAM figures rest on the typical-only fakeregfile views.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - insertion, port to the latest sink (func, slow)
     - 528.3 ps, at 25,407 sinks
     - 595 ps
   * - port to the slice clock pins
     - 156.6, 159.1, 210.6 and 206.0 ps (``u_slice0`` to ``u_slice3``)
     - 300 ps
   * - slice clock pin to its latest sink
     - 302.2 to 303.6 ps, fails (median sink 274 ps in ``u_slice0``)
     - 250 ps
   * - least SRAM clock advance (func, fast)
     - 53.3 ps, ``u_reorder_c`` write clock
     - 50 ps
   * - worst hold at an SRAM input (func, fast)
     - 31.2 ps
     - 0 ps
   * - worst setup, flat (func slow, func fast, shift slow, shift fast)
     - -70.2, 121.1, 646.8 and 776.1 ps
     - 0 ps
   * - worst hold, flat (same order)
     - -56.5, -74.0, -56.5 and -74.0 ps
     - 0 ps
   * - SLVT share (routed slice, top after its tree)
     - slice 14.7%, top 6.8%, whole block 12.4%
     - 25%
   * - routed slice outline and utilization
     - 80.19 x 106.65 um die as configured, 63.9% utilization
     - as configured
   * - channels between the slices (top after its tree)
     - 10.04 um in both columns, spine 48.01 um
     - 12 um

Each flat run took about 5 minutes on two cores. The slice's own tree gives
the excess inside the slice, since its sinks come 100 to 300 ps after the
slice clock pin. The flat setup and hold misses are left to the routed top,
because the top's wires are still estimated.

Every bad case above failed as its expect line says. With
``flat_late_slice_clock.tcl`` on the inputs of the table, the port to
``u_slice0`` read 576.2 ps and the insertion 878.4 ps. With
``flat_late_sram_clock.tcl`` on an earlier routed slice and the placed top,
the advance of ``u_slice0/u_depth0.u_macro/rclk`` read -29.8 ps at the fast
corner, against 66.4 ps without the case. The SLVT case read 58.4% for the
slice and the outline case a channel of 13.04 um.
