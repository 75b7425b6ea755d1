R8: wider spine, slice macro grid
=================================

R7 left the top unrouted and the slice with two open sign-off items. R8
changed the top's floorplan and the slice's grid and repair margin, and took
both levels through routing again.

Slice
-----

The static drop of R6 (1.37%) sat at the SRAM supply pins. Each macro draws
about 8 mW in sign-off's power run, and its M4 supply bars met the core's M5
straps (5.4 um pitch) at only one or two straps a rail. The SRAM macro grid
now has its own M5 straps at 1.08 um over each macro, joined to the macro's
M4 bars and the core's M6 straps. With the macros' power alone, OpenROAD's
analysis on the floorplan gave 1.50% before and 0.41% after.

The slew misses of R6 (up to 53 ps on one net of 97 loads) came from repair
at placement judging estimated wires just inside the limit. Repair now keeps
30% clear of it (``SLEW_MARGIN``).

``signoff run signoff/depth_slice.toml`` on R8 is OPEN with 26 checks passed:

::

    PASS  electrical   13 of 14 items passed     (slew: 0 pins over, worst 0.2849 ns of 0.32)
    OPEN  ir           drop/VDD 0.98771 % (at most 0.5), 6.91 mV at clkadv_u_depth2.u_macro (54.162, 32.67)
                       drop/VSS 1.1259 % (at most 0.5), 7.88 mV at clkadv_u_depth2.u_macro (54.162, 32.94)

The worst drop moved from the macros to the cells beside them. The macro
grid's 1 um halo also removes the core's M5 strap that falls within 1 um of
each macro, so the SRAM clock buffer next to depth macro 2 reaches the
nearest M5 strap along about 4 um of 18 nm M1 and M2 rails. A halo of 0
keeps that strap (checked on a floorplan), but needs another slice run and
a top run after it, and was not run in R8.

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R8
   * - setup, worst over corners and modes
     - +6.0 ps
     - +0.7 ps
   * - hold, worst
     - +5.8 ps
     - +4.2 ps
   * - slew misses
     - 33 pins, up to 53 ps
     - 0
   * - static drop
     - 1.37%
     - 1.13% (VSS), 0.99% (VDD)
   * - cell area
     - 3,931 um2
     - 3,975 um2
   * - power at TT (estimate)
     - 47.8 mW
     - 47.9 mW
   * - mean register arrival from the clock pin, views (SS, TT, FF)
     - 245.4, 194.2, 165.5 ps
     - 246.8, 194.3, 164.8 ps

Top floorplan
-------------

R7's top overflowed where the west slices' ports meet the channel between
them. Two causes were found in the placement. The spine held 36,000 cells
(5,826 um2 of the about 9,400 um2 left free by the macros and the sensor,
62%), and another 4,100 cells (590 um2) had been spread into the two
channels, whose nets then ran back through the channel mouths. In front of
the reorder row the north slices' ports had only 3.5 um of spine on each
side. The top's synthesized size (about 39,000 cells) is more than twice the
plan's 16,000, which the 48 um spine was sized for.

The spine is now 58.05 um wide (die 224.478 x 230.04 um, 51,639 um2), which
puts the placed cells at about 54% of the free spine and leaves 8.5 um on
each side of the reorder row. Soft placement blockages keep the channels
plain. Global route, 3 extra passes on the same tree and repair settings:

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow after 3 passes
     - M3 usage
   * - R7, 48 um spine
     - 8,055 edges
     - 55.6%
   * - R8, 58.05 um spine, plain channels
     - 11 edges (none after 7 passes)
     - 47.5%

The 3-pass figure for R8 comes from a trial of the same floorplan on the R6
slice views. The R8 top itself, on the R8 slice views, ran the router's
passes until it reached no overflow, which took 7. The spine band check
(DR12) passes on it.

Top clock tree
--------------

The slice clock pins now hang on their own root buffer, driven by the port
buffer beside the top's two roots. The slices still need their pins about
245 ps ahead of the top's registers, which the top's roots cannot give, so
the top's roots got six delay buffers and its register mean is where R7 left
it:

::

    Slice registers 459.5 ps, top registers 330.8 ps
    ...
    Slice registers 455.3 ps, top registers 450.6 ps
    Register mean arrival: 419.3 ps slow, 287.4 ps fast
    Macro clock u_slice0/clk: 178.8 ps slow, 131.5 ps fast, ahead by 240.5 and 156.0 ps
    worst slack max -54.09
    worst slack min -61.61

With ``rast_valid`` out of the beat and skid gate enables, the top met
setup at placement (+7.6 ps, ideal clocks). After the tree the worst setup
paths end at clock gate enables: the beat gate clones (-51 ps, from the late
counters through ``beat_release``), the slot queue bank gates (-38 ps) and
the result lane fill registers (-33 ps). The gates' clock pins arrive about
90 ps ahead of the registers, and the launching registers of these paths lie
at the late end of the free registers' tree (503 ps against a mean of
419 ps). Hold misses by up to 62 ps at scan inputs after 7,307 hold buffers.

Repair at global route was tried and stopped after 33 minutes still in
``repair_design``, whose every repeater sent its net back through the
router's 3D maze route. The top was routed with the slack of the tree step.

Top routing and sign-off
------------------------

Detailed routing took 7 passes and 99 minutes on 8 threads:

::

    Number of violations = 23244.  3882.  3282.  151.  8.  2.  0.

The GDS merge first stopped because the top's slice and sensor cells had no
layout (the slice GDS was not passed to the merge). The merge now takes the
slice GDS from its views and lets the sensor stay an empty cell.

``signoff run signoff/depth_arbiter.toml --only`` with every check but DRC,
gate-level simulation, RTL equivalence, mutants, coverage and bench:

::

    PASS  lock, placement, size, grid, design, equiv, macros, parasitics, corners, lvs
    FAIL  slack       setup/func/SS -0.12653 ns, block_busy[81] to a slot queue bank gate clone ENA; 1748 of 20569 endpoints
                      hold/func/SS -0.067108 ns at u_shader_return.return_depth[79] SI
    FAIL  electrical  slew/func/SS: 9656 pins over, worst at record_state_q[0] SE, 791.2 ns
    FAIL  structure   4 constant outputs (disp_data[31], [63], [95], [127]), 24 unread inputs
    FAIL  crossings   other/rst_n: matches no crossing that an earlier entry has not taken
    FAIL  clocks      slew/func/TT: 163.07 ps (at most 60), beat_block_row[41] CLK; 1231 of 9198 pins over
    ERROR power, ir   power.macro_mw: fakeregfile_64x64 must be a macro of the layout
    PASS  routing, constrained, exceptions, sdc

Flat timing across both levels (``scripts/flat_sta.sh``, the flow's SPEF of
each level) gives setup -203.8 ps at SS in func and hold -67.1 ps, insertion
565.2 ps from the clk port at 25,407 sinks (at most 595), 241 to 243 ps from
the port to the slice clock pins, 304 ps inside each slice (the plan's
250 ps is missed), and no hold miss at the SRAM inputs (29.1 ps).

On the final netlists and database, the scan shift run passes through all
20 chains (25,384 flops), the SLVT share is 12.1% of the block's 161,760
cells, and the outline script finds 10.04 um channels and a 58.05 um spine.
What was not run on the top: DRC, gate-level simulation, RTL equivalence and
mutants in sign-off, and the four-state run on its final netlist.
