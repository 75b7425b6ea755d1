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

![placed top](runs/depth_arbiter_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size on their designed floorplans, and the testbench, mutants, ordering
models and constraint checks pass. Nothing has a clock tree, routing or GDS
yet, so no full `signoff run` has been made. The figures below come from
commit 98b96d1 (placement runs R3 and R4 in `runs/`, bench and mutants from
`make ci` on the same RTL).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, slow corner, func | 909 ps, 27/8 ps uncertainty, 5% OCV | placed setup slack, ideal clocks: slice +74.9 ps, top +5.3 ps | R3, R4 |
| throughput, bursty four-tile walk | 16.0 samples per cycle | 16.0 | bench run test=workload |
| throughput, one slot | follows `SAMPLES_PER_CYCLE` (set to 8) | 8.0 | bench run test=one_slot |
| early result latency | at most 11 cycles | 10 worst in the workload, 9 alone | bench run test=workload |
| size, slice | 22,000 placed cells (estimate) | 24,342 placed, 24,645 at synthesis | R3 |
| size, top | 16,000 own placed cells (estimate) | 40,050 placed, 39,156 at synthesis | R4 |
| size, whole block | about 104,000 cells, 23 SRAMs | about 137,400 cells, 23 SRAMs | R3, R4 |
| synthesized cells against the limits | 1.5 x 44,000 and 1.5 x 32,000 | 24,645 and 39,156 | R3, R4 |
| SLVT share | at most 25% | 16.7% slice, 7.3% top (placed) | R3, R4 |
| slice outline | about 4:3, taller than wide, 54% at first synthesis | 80.19 x 106.65 um die, 53.9%, 59.0% placed | R1, R3 |
| die | near square | 214.434 x 230.04 um (49,328 um2) | R4 |
| channels between slices | at most 12 um | 10.04 um | R4 floorplan check |
| sensor keep-out | no cell within 4 um, no routing below M6 | nothing within 4 um, M1 to M5 blocked | R4 floorplan check |
| port budgets and exceptions | limits of both levels | `signoff --early`: sdc, constrained, exceptions pass | `make ci` |
| insertion delay | at most 595 ps, flat | not measured (no clock tree) | |
| static IR drop | 0.5% slice, 1.5% top, every rail | not measured | |
| routing, DRC, LVS, antennas | as `signoff` judges | not run | |

The size figures are over the plan's estimates, and the plan now takes the
measured ones (`doc/plan.rst`, Measured sizes). Timing that rests on the
fakeregfile macros is an estimate, since they have a typical view only.

## Closed and open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table
  with the cases DR1 to DR12, SR1 to SR4 and the ordering model findings
  (`doc/design_review.rst`).
- Murphi models of the messages and of the slice pipeline (`make model`,
  about a minute each, outside CI).
- RTL of both levels, with `SAMPLES_PER_CYCLE` set to 8 from the cell counts.
- Testbench with eleven runs and the reference model; every run passes on
  both levels. Mutant bars pass on both levels.
- Sensor views (LEF, Liberty at SS, TT and FF, model), constraints by mode,
  sign-off configurations with the locked limits.
- The reset path that closes `rast_ready`, `shd_ready` and `disp_valid`
  (DR8) is timed through the synchronizers' clear arcs: +19.8 ps against its
  909 ps bound on the placed top of R4.
- Both levels placed at full size with scan swapped in and stitched, the
  power grid with its own VDD_SENSOR straps, and placed setup met at the slow
  corner.

Open:

- Clock trees, routing, GDS, hand-off views and every full `signoff run`.
  Insertion delay, hold (including the SRAM clock advance of DR11), IR drop,
  DRC, LVS and global-route overflow in the band past the sensor (DR12) are
  therefore not measured.
- Coverage is not in CI yet.
- Mutant survivors that the bars allow and no test catches yet are listed in
  `doc/verification.rst`.
- The top's own size is 2.5 times its estimate.
- RTL freeze is not declared, and the outlines are not yet in the limits.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (field package, SRAM, clock gate and synchronizer wrappers), `slice/`, `top/` |
| `tb/`, `model/` | self-checking testbench, SRAM and sensor models, reference model |
| `models/` | Murphi ordering models (`make model`) |
| `views/` | LEF and Liberty of the thermal and droop sensor |
| `constraints/` | SDC by level and mode (func, shift), in ps and fF |
| `flow/` | ORFS configuration and Tcl hooks of both levels |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification (`plan.rst`), interface, design review, ordering models |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator and, for `make model`, the Debian package
`rumur`.

## Commands

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, takes
the slice through global placement with its constraint, macro and supply
checks, runs `signoff run --early` on the placed slice and on the top's
netlist, runs the floorplan and scan check (and shows it failing on a bad
input), the sensor LEF check and the contract check of the shader return.

Other targets: `make slice-place`, `make slice-views`, `make top-place`,
`make model`. Each stage saves its database under `build/` and is redone
only when the content of its inputs changes.
