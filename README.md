# Depth arbiter

The depth arbiter sits between the rasterizer and shader dispatch of one
shader core of a tile-based GPU. It takes four 2x2 quads a cycle, tests them
against the depth and stencil of four resident 32x32 tiles, decides for each
quad whether the test can run before shading, and keeps every pixel's tests
in rasterization order when a quad must wait for shader depth. The thermal
and droop sensor sits in the same block and drives two throttle flags to the
GPU clock controller.

It is built on ASAP7 at 1.1 GHz (909 ps) in two levels: `depth_slice`, a
hardened partition with five SRAMs placed four times, and `depth_arbiter`,
the top, which holds the classifier, the late counters, the slot queues, the
128-entry reorder buffer, the result lanes and the sensor.

![routed slice](runs/depth_slice_route.png)

**Status: not signed off.** The slice is routed to GDS and its `signoff run` is OPEN: 24
checks pass, and static IR drop and slew stand in `signoff/pending`. The top
is placed and has its clock tree, but its first global route overflowed,
detailed routing was stopped with 16,113 markers after two passes, and it has
no GDS or sign-off run yet. Flat timing across the levels is not run,
since it needs the routed top. RTL freeze is not declared (below). The slice
figures come from run R6 on commit 85871d7 (`runs/`), the top's from run R7
on commit f285fb5, bench, coverage and mutants from `make ci` on the same
RTL.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, func, SS and FF, 5% OCV | 909 ps, 27/8 ps uncertainty | slice: setup +6.0 ps (SS), hold +5.8 ps (FF), both modes clean; top after the tree, estimated wires: setup -70 ps, hold -74 ps | R6 sign-off, R7 |
| scan shift | 100 MHz | slice setup +4,958 ps; shift simulation passes through all 20 chains (4 x 4 slice chains and 4 top chains) | R6, `scripts/scan_shift.sh` on the placed levels |
| throughput, bursty four-tile walk | 16.0 samples per cycle | 16.0 | bench run test=workload |
| throughput, one slot | follows `SAMPLES_PER_CYCLE` (8) | 8.0 | bench run test=one_slot |
| early result latency | at most 11 cycles | 10 | bench run test=workload |
| coverage | 90% of lines and branches | 100% and 100% on both levels | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30, 19/20; slice 28/30, 18/20 | `make ci` |
| insertion, flat | at most 595 ps | flat estimate 528.3 ps (routed slice, top after its tree with estimated wires), port to slice pins 157 to 211 ps; after the top's tree (estimated wires, mean at SS): slice pins 146 to 196 ps, slice registers 245 ps behind their pin, top registers 415 ps | R6 views, R7 |
| insertion inside the slice | at most 250 ps (plan) | mean 245.4 ps from the clock pin at SS, without derate; latest sink 302 to 304 ps with the late derate in a flat estimate, over | R6 views; `scripts/flat_sta.sh` on R6 and the R7 tree (estimated top wires) |
| SRAM clock advance | at least 50 ps at FF | slice 58 to 106 ps, top 53 to 82 ps (tree estimate) | R6, R7 |
| port register skew | 45 ps (5% of the period) | slice 31.6 ps | R6 sign-off |
| static IR drop | 0.5% slice, 1.5% top, every rail | slice 1.37% (open); top not run | R6 sign-off |
| power (estimate, typical SRAM models) | about 121 mA at 0.7 V for the block (plan) | slice 47.8 mW at TT, 39.6 mW of it in the macros | R6 sign-off |
| routing, DRC, LVS | as `signoff` judges | slice clean; top: global route overflowed (8,055 edges after 3 passes), detailed route stopped at 16,113 markers | R6, R7 |
| size, slice | 22,000 placed cells (estimate) | 28,001 placed (2,915 hold buffers), 24,645 at synthesis | R6 |
| size, top | 16,000 own placed cells (estimate) | 47,377 after the tree (6,599 hold buffers), 39,183 at synthesis | R7 |
| size, whole block | about 104,000 cells, 23 SRAMs | 159,381 cells, 23 SRAMs | R6, R7, `scripts/check_slvt.tcl` |
| SLVT share | at most 25% | slice 14.7%, top 6.8%, block 12.4% | `scripts/check_slvt.tcl` |
| slice outline | about 4:3, 54% at first synthesis | 80.19 x 106.65 um (8,552 um2), height over width 1.33, 63.3% routed | `scripts/check_outline.tcl` on R6 |
| die | near square | 214.434 x 230.04 um (49,328 um2) | R7 |
| channels between slices | at most 12 um | 10.04 um (spine 48.01 um) | `scripts/check_outline.tcl` on R7 |
| spine band overflow (DR12) | none | 77 overflowing cells in the band after 10 passes (open) | `scripts/check_spine_overflow.tcl` on R7 |

Timing and power that rest on the fakeregfile macros are estimates, since
they have a typical view only.

## Closed and open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review cases
  DR1 to DR12, SR1 to SR4 and the ordering model findings
  (`doc/design_review.rst`), Murphi models (`make model`).
- RTL of both levels, testbench with eleven runs and the reference model,
  coverage at 100% of lines and branches on both levels, mutant bars.
- Clock trees of both levels built below root buffers that the flow places,
  with balanced gated groups, the SRAM clock advance and, at the top, the
  slices hung ahead by their own insertion (`doc/plan.rst`, Clock tree
  structure).
- The slice through routing, GDS and sign-off: placement, grid, macros,
  structure, equivalence, LVS, DRC, routing, crossings, slack in both modes
  at every corner, port skew, power, gate-level simulation, coverage and
  mutants pass.
- Own checks with their failing inputs: scan shift through every chain, the
  four-state reset run (which found an unknown pair valid from unreset order
  registers, now fixed in `slot_queues.sv`), SLVT share, outline and
  channels, spine band overflow. Flat timing, flat insertion and the flat
  SRAM clock report are written and have run on the slice alone.

Open:

- The top has no routed database, GDS or sign-off run. Its first global
  route overflowed where the west slices' ports meet the channel between
  them, beside the sensor's keep-out, and 77 overflowing cells lie in the
  spine band (DR12). The next floorplan moves the sensor or those pins. The
  overflow, the top's setup miss of 70 ps at the enable of the rasterizer
  beat gate and its 74 ps hold miss at a scan input are described in
  `runs/R7_top_first_route.rst`.
- Flat timing, flat insertion and the flat SRAM hold and offset report
  (DR11) need the routed top. DR7's crossings and timing check on the top
  waits for it too.
- Slice static IR drop (1.37% against 0.5%) and slew on one high-fanout net
  stand in `signoff/pending`.
- The plan's 250 ps for the slice's insertion is missed by about 8 ps with
  the late derate.
- The block is 159,381 cells against about 104,000, mostly from the top's
  own size and the hold buffers.
- RTL freeze is not declared. The top's setup miss at the rasterizer beat
  gate enable calls for an RTL change: the gate's enable should come from
  registered state rather than from `rast_valid`. The outlines stand as
  measured above (slice 80.19 x 106.65 um, die 214.434 x 230.04 um, 49,328
  um2) and are not yet in the limits.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (field package, SRAM, clock gate and synchronizer wrappers), `slice/`, `top/` |
| `tb/`, `model/` | self-checking testbench, SRAM and sensor models, reference model, own scan and reset benches (`tb/own/`) |
| `models/` | Murphi ordering models (`make model`) |
| `views/` | LEF and Liberty of the thermal and droop sensor |
| `constraints/` | SDC by level and mode (func, shift), in ps and fF |
| `flow/` | ORFS configuration and Tcl hooks of both levels: macros, pins, grid, scan, clock tree |
| `signoff/`, `designs/` | sign-off configurations, locked limits, bump sources, open items (`signoff/pending`) |
| `scripts/`, `tests/` | the project's own checks, CI and sign-off drivers, and their test inputs |
| `doc/` | specification (`plan.rst`), interface, design review, ordering models, verification |
| `runs/` | table of runs, run records, layout pictures, `signoff.csv` |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, `tclsh` and, for
`make model`, the Debian package `rumur`.

## Commands

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, takes the slice through placement with its constraint, macro and
supply checks, runs `signoff run --early` on the placed slice and on the
top's netlist, the scan shift and four-state reset simulations on the slice
and the top (each also on its bad inputs), the floorplan and scan check (and
shows it failing on a bad input), the sensor LEF check and the contract
check of the shader return.

    make signoff

builds both levels to GDS, writes the slice views from the routed slice,
runs `signoff run` on both levels, then the project's own checks: scan shift
through every chain on the final netlists, the four-state reset run, flat
timing across both levels in both modes at SS and FF, flat insertion delay,
the SRAM clock offset and flat SRAM hold (DR11), the SLVT share, the outline
and channels, and global-route overflow in the spine band (DR12). It takes
about three hours on 8 cores.

Other targets: `make slice-final`, `make slice-views`, `make top-final`,
`make bump-sources`, `make model`. Each stage saves its database under
`build/` and is redone only when the content of its inputs changes.
