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
     - every stencil operation on each path, state changes with late quads in
       flight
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
       monitor (DR8)
   * - ``+test=sensor``
     - temperature ramp across the threshold to ``throttle_over_temp``, a
       droop event, droop through a sensor reset (DR7), settings during a
       sensor reset (DR9), a reset in each cycle of a settings transfer,
       case SR1, every threshold bit
   * - ``+test=random +seed=7`` and ``+seed=11``
     - random mixes of every word kind

The runs take about 5 s together. RTL assertions are off until the reset has
acted, because the bench also starts from random register contents.

Mutants
-------

``signoff`` draws the mutants. At commit 98b96d1 the bars pass on both
levels (run by ``make ci``). A survivor in a state number record of the top
(``block_counters.sv``, a stuck bit of tag 95's recorded state) was then
caught by running the state-number phase of the late run from two starting
numbers, so every bit is seen set and clear. With that bench the top catches
29 of 30 and 19 of 20 in control logic, the slice 28 of 30 and 18 of 20.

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
       keep-out, supplies, scan chains, routing layers)
     - ``tests/cases/slice_macro_flipped.tcl``, a depth macro turned so that
       its pins face east (``make check-cases``)
   * - ``scripts/check_lef.py`` on the sensor LEF
     - twelve broken copies made by ``tests/test_check_lef.py``
   * - ``tests/contract_violation.sh``: a return with ``depth_written`` 0 for
       a depth-writing quad stops on the reorder buffer's assertion
     - a scratch RTL without the assertion (not kept)
   * - ``make model``: messages and pipeline models
     - nine variants, each with one rule turned off (``make -C models
       mutants``)

Not run yet
-----------

Coverage, gate-level simulation, the scan shift simulation through every
chain, the four-state simulation in Icarus and flat timing across the levels
need the later stages of the flow and are not run. ``make model`` is not in
CI, because the checker comes from a Debian package and takes about two
minutes.
