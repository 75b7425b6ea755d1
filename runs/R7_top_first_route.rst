R7: first routed top
====================

The top was synthesized again on the slice views of R6 (mean register
arrival 245.4 ps at SS behind the slice clock pin) and taken through the
clock tree, routing and GDS.

Clock tree
----------

The first attempt built a tree below each of the 221 clock gates, as in the
slice. The gates with hundreds of registers had trees three levels deep, and
their registers came up to 130 ps after the mean of 457 ps. Setup repair
after the tree took 25 minutes, and hold repair then stopped:

::

    [INFO RSZ-0046] Found 6097 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -124.432 | -139412.188 | u_rast_input.skid_lanes_q[1]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 9108 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The misses ran from the rasterizer inputs, which count from the mean clock
arrival with a minimum delay of 0, into skid and beat registers clocked late.
Every gate with more than 24 registers is now cloned, one clone for each
group of nearby registers, so that each gate drives its registers directly
and the tree is built above the 444 gates (``flow/scripts/cts_pre_top.tcl``).
Repair after the tree stops after 300 iterations, and legalization may move a
cell up to 100 um, because the hold buffers beside the rasterizer ports found
no site within the default 27 um (DPL-0036).

::

    Clock gate clones: 223
    Free registers 291.9 ps, gated registers 317.3 ps
    Gated groups delayed in round 0: 87 (mean 314.0 ps)
    Slice registers 442.8 ps, top registers 417.6 ps
    Slice registers 425.1 ps, top registers 457.0 ps
    Register mean arrival: 414.6 ps slow, 303.5 ps fast
    worst slack max -70.17
    worst slack min -74.02

Hanging the four slice clock buffers on the trunk added about 100 ps to the
top's own registers, since the trunk then reaches all four corners of the
die. A separate branch from the port buffer for the slices is the next step.
Setup misses by 70 ps at the enable of the rasterizer beat gate's clones,
whose enable comes from ``rast_valid`` with its 410 ps input budget. Hold
misses by 74 ps at the scan input of the first register of a top chain,
which no hold buffer reached.

Global route
------------

With the router's 30 extra passes the top still overflowed after 18 passes,
at about a minute a pass. After 10 passes it had 4,406 overflowing edges;
the run kept here has 3 passes and 8,055:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              364291        155240           42.61%             5 /  1 / 3988
    M3              498501        277158           55.60%             1 /  7 / 2475
    M4              385376        162324           42.12%             3 /  0 / 979
    Total          2107381        902842           42.84%            12 / 15 / 8055

Of the 3,448 overflowing cells of the 10-pass report, 1,126 lie in the 20 um
square at x 60 to 80 um, y 100 to 120 um, and about 2,500 within x 40 to
100 um, y 80 to 140 um. That is the east edge of the west slices, where
their ports face the spine, and the 10 um channel between the north and south
west slices. The spine band past the sensor (x 83.2 to 131.2 um, y 75.5 to
119.7 um) holds 77 of them (``scripts/check_spine_overflow.tcl``, DR12).

``depth_arbiter_congestion.png`` draws those cells (orange) over the placed
top. They gather where the port edges of the two west slices meet the
channel between them, right beside the sensor. The sensor and its keep-out
(no routing below M6) sit on the west side of the spine at that height, so
the nets of the west slices' ports near the channel and the channel's own
nets all pass a corridor that the keep-out narrows. The next floorplan moves
the sensor off the channel's height, or the west slices' pins away from it.

The top is routed through with the overflow left for detailed routing, which
stops after 20 passes.

Detailed routing
----------------

With antenna repair left out (ASAP7 has no antenna rules, and repair on the
overflowed routes broke the parasitic estimate that follows, EST-0005), the
3-pass global route went on to detailed routing:

::

    [INFO DRT-0199]   Number of violations = 52514.
    [INFO DRT-0199]   Number of violations = 16113.

The run was stopped in the third pass, at about 7 minutes a pass with 21 GB,
so the top has no routed database, GDS or sign-off run. What failed or was
not checked:

- no ``signoff run`` on the top, so DR7's crossings and timing check on the
  top, the top's IR drop, DRC and LVS are not run;
- flat timing, flat insertion and the flat SRAM report need the routed top;
- the setup miss at the beat gate enable and the hold miss at the scan input
  come from the tree step's estimate and were not repaired further.
