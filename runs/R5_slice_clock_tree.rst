R5: slice clock tree, first routed slice
========================================

The placed slice of R3 was taken through the clock tree, routing and GDS.
The clock tree step was run several times on the same placement, each run
judged on the mean register arrival that ``cts_post.tcl`` prints, and the
last was routed.

Clock tree
----------

The stock tree builder put the 15 clock gates on a macro tree of its own,
three ``BUFx24`` levels deep, and padded the free registers with five delay
buffers to match:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 15 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 379 sinks.
     ^ delaybuf_4_clk/Y (BUFx24_ASAP7_75t_L)           158.31
     ^ u_input.u_late.g_slot[1].u_gate.u_cell/GCLK      194.76
     ^ u_input.u_late.g_slot[1].data[54]$_DFF_P_/CLK    304.55
    Register mean arrival: 281.2 ps slow, 168.6 ps fast

Smaller buffers and larger clusters alone left the mean at 281 ps. The tree
is now built below root buffers that the flow places (doc/plan.rst, clock
tree structure). Each change was kept for the reason in its line.

.. list-table::
   :header-rows: 1

   * - step
     - mean arrival at SS, before repair
     - what it showed
   * - stock tree
     - 281 ps
     - gates on a three-level macro tree, free registers padded
   * - root buffers for gates and free registers, ``-clk_nets``
     - 238 ps
     - the gates' root (``BUFx16f``, 57 fF) took 76 ps and ``ICGx1``
       60 ps; the SRAM buffer (``BUFx4``) took 142 ps into 50 fF
   * - ``BUFx24`` roots, ``ICGx4`` gates, ``BUFx16f`` SRAM buffers
     - 225 ps
     - kept

After repair and with the port's driving cell of the sign-off SDC, the mean
is 253 ps at SS and 169 ps at FF. Written without the driving cell, the
views give 241.8 ps at SS, 192.5 ps at TT and 165.2 ps at FF from the slice
clock pin, which is the figure that the top balances to. With the 5% late
derate that is about 254 ps, over the plan's 250 ps for the slice.

The SRAM clock pins hang 86 to 129 ps ahead of the mean at SS and 58 to 83 ps
at FF, against at least 50 ps at FF. Hold repair inserted 3,401 buffers
(4.9% of the area), mostly on scan inputs.

Routed slice
------------

Global route had no overflow (34.7% of the resources used, M3 at 56%).
Detailed routing took 34 minutes on 8 threads and ended with no violation.
``signoff run signoff/depth_slice.toml``:

::

    SIGNOFF FAIL depth_slice (not signed off): 23 passed; failed: structure, ir,
      clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +2.7 / +109.5 / +135.7 ps
   * - hold slack, func SS / TT / FF
     - +23.4 / +14.1 / +6.4 ps
   * - placed cells
     - 28,678
   * - utilization
     - 64.6%
   * - power at TT (estimate: typical SRAM models)
     - 47.9 mW, of which 39.6 mW in the macros
   * - static drop
     - 1.37% (9.6 mV) at the summary macro
   * - port register skew at SS
     - 55.6 ps against 45 ps
   * - DRC, LVS, routing, antenna
     - clean, clean, clean, not applicable (ASAP7 has no antenna rules)

The misses:

- ``structure``: six constant outputs (the slot field of the two result words,
  written by the top) and four unread inputs (the reserved bit 129 of each
  entry, and the type field of the second entry of a pair) had no
  ``[[allow]]``. They are listed now.
- ``clocks``: the 48 registers of the summary write stage arrive 55 ps before
  the mean. Their gate drives only 48 registers, so their tree is one level
  shallower. ``cts_post.tcl`` now delays each gate whose registers are over
  15 ps ahead of the mean.
- ``electrical``: 26 pins at FF and 16 at TT over the 320 ps slew limit by up
  to 33 ps, all on a ``BUFx24`` net with 97 loads that repair at placement left
  inside the slow corner's limit.
- ``ir``: 1.37% against 0.5%, worst at the summary macro.
- ``record``: no row yet in ``runs/signoff.csv``.

R6: gated groups balanced
-------------------------

The slice was taken through the tree again from the same placement, with
``cts_post.tcl`` delaying each gate whose registers run over 15 ps ahead of
the mean. Six gates got delay buffers in the first round and one in the
second:

::

    Gated groups delayed in round 0: 6 (mean 224.9 ps)
    Gated groups delayed in round 1: 1 (mean 225.2 ps)
    Inserted 2915 hold buffers.
    Register mean arrival: 268.5 ps slow, 179.3 ps fast

``signoff run signoff/depth_slice.toml --record``:

::

    SIGNOFF OPEN depth_slice (not signed off): 24 passed; open: ir, electrical

(The run itself printed FAIL, because the pending row for the port skew had
nothing left to cover; the row is removed.)

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - setup slack, func SS / TT / FF
     - +2.7 / +109.5 / +135.7 ps
     - +6.0 / +81.6 / +106.8 ps
   * - hold slack, func SS / TT / FF
     - +23.4 / +14.1 / +6.4 ps
     - +20.6 / +15.4 / +5.8 ps
   * - port register skew at SS (limit 45 ps)
     - 55.6 ps
     - 31.6 ps
   * - mean register arrival at SS, sign-off SDC
     - 251.4 ps
     - 255.0 ps
   * - mean from the clock pin, views (no driving cell)
     - 241.8 ps
     - 245.4 ps
   * - hold buffers
     - 3,401
     - 2,915
   * - placed cells, utilization
     - 28,678, 64.6%
     - 28,001, 64.0%
   * - slew misses at FF
     - 26 pins, up to 33 ps
     - 33 pins, up to 53 ps
   * - static drop
     - 1.37%
     - 1.37%

The slew misses are all on the loads of one ``BUFx24`` net with 97 loads.
The static drop is unchanged, since the grid is. Both stand in
``signoff/pending``. R6 is the slice that the top of R7 is built on.
