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

![routed top](runs/depth_arbiter_route.png)

**Status: not signed off.** Both levels are routed to GDS. The slice's
`signoff run` is OPEN: 26 checks pass and static IR drop stands in
`signoff/pending`. The top was routed in run R8 on a widened spine (58 um)
with no global-route overflow and no detailed-route violation, and has a
GDS. Its `signoff run` has not completed a full pass: the checks listed
below were run with `--only`, and DRC, gate-level simulation, RTL
equivalence and mutants were not run on the top. RTL freeze is declared
(below). Slice figures come from run R8 (commit b756c9b), the top's from
run R8 (commit b756c9b with the top's GDS merge settings of the next commit
and its stop of repair at global route), bench, coverage and mutants from
`make ci` on b756c9b.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, func, SS and FF, 5% OCV | 909 ps, 27/8 ps uncertainty | slice: setup +0.7 ps, hold +4.2 ps, both modes, every corner; top: see top: setup -126.5 ps (SS, 1,748 endpoints), hold -67.1 ps (SS) and -58.2 ps (FF) at scan inputs (open); flat across both levels with the flow's SPEF: setup -203.8 ps at SS, hold -67.1 ps | R8 sign-off |
| scan shift | 100 MHz | slice setup clean in shift; shift simulation passes through all 20 chains on the placed levels | R8 sign-off, `scripts/scan_shift.sh` (CI) |
| throughput, bursty four-tile walk | 16.0 samples per cycle | 16.0 | bench run test=workload |
| throughput, one slot | follows `SAMPLES_PER_CYCLE` (8) | 8.0 | bench run test=one_slot |
| early result latency | at most 11 cycles | 10 | bench run test=workload |
| coverage | 90% of lines and branches | 100% and 100% on both levels | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | pass on both levels | `make ci` |
| insertion, flat | at most 595 ps | 565.2 ps at 25,407 sinks; clk port to the slice clock pins 241 to 243 ps | `scripts/flat_sta.sh` on the R8 flow results |
| insertion inside the slice | at most 250 ps (plan) | mean 246.8 ps from the clock pin at SS without derate; latest sink 304 ps with the late derate in flat timing, over | R8 views, `scripts/flat_sta.sh` |
| SRAM hold, flat (DR11) | no miss at FF | worst 29.1 ps at the SRAM inputs in func | `scripts/flat_sta.sh` on R8 |
| SRAM clock advance | at least 50 ps at FF | top 60.6 to 68.0 ps at FF (tree estimate); slice hold passes at FF in its own sign-off | R8 tree step |
| static IR drop | 0.5% slice, 1.5% top, every rail | slice 1.13% (open); top not measured (the power run stops on a limit that names a macro inside the slice) | R8 sign-off |
| power (estimate, typical SRAM models) | about 121 mA at 0.7 V for the block (plan) | slice 47.9 mW at TT; top not measured (as IR) | R8 sign-off |
| routing, DRC, LVS | as `signoff` judges | slice clean; top routed with 0 violations in the router (7 passes), LVS passes (metal traced to pins), DRC not run | R8 |
| global-route overflow in the spine band (DR12) | none | none (no overflow in the die) | `scripts/check_spine_overflow.tcl` on R8 |
| die | near square | 224.478 x 230.04 um (51,639 um2) | R8 |
| slice outline | about 4:3, 54% at first synthesis | 80.19 x 106.65 um (8,552 um2) | R8 |
| channels between slices | at most 12 um | 10.04 um, plain (soft placement blockages); spine 58.05 um | R8 floorplan |
| size, top | 16,000 own placed cells (estimate) | 39,533 at synthesis, 48,316 placed, far over the plan | R8 sign-off, `scripts/check_slvt.tcl` |
| size, whole block | about 104,000 cells, 23 SRAMs | 161,760 cells, 23 SRAMs | `scripts/check_slvt.tcl` on R8 |
| SLVT share | at most 25% | slice 14.6%, top 6.2%, block 12.1% | `scripts/check_slvt.tcl` on R8 |
| scan shift, top | every chain | 20 chains pass on the final netlists (25,384 flops) | `scripts/scan_shift.sh` on R8 |

Timing and power that rest on the fakeregfile macros are estimates, since
they have a typical view only.

## RTL freeze

RTL freeze is declared at commit b756c9b. The last changes were the pair
valid of the slot queues (from the four-state reset run) and the enables of
the rasterizer beat and skid clock gates, which no longer take `rast_valid`
(from the top's setup miss in R7). The outlines are fixed from the slice's
54% starting utilization: slice 80.19 x 106.65 um (8,552 um2), die
224.478 x 230.04 um (51,639 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Closed and open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review cases
  DR1 to DR12, SR1 to SR4 and the ordering model findings
  (`doc/design_review.rst`), Murphi models (`make model`).
- RTL of both levels, testbench with eleven runs and the reference model,
  coverage at 100% of lines and branches on both levels, mutant bars.
- Clock trees of both levels built below root buffers that the flow places,
  with balanced gated groups, the SRAM clock advance and, at the top, the
  slices on a root buffer of their own, hung ahead by their own insertion.
- The slice through routing, GDS and sign-off (OPEN, 26 checks pass).
- The top through routing and GDS on the 58 um spine: no global-route
  overflow, no detailed-route violation (DR12 closed).
- Own checks with their failing inputs: scan shift through every chain, the
  four-state reset run, SLVT share, outline and channels, spine band
  overflow, flat timing, flat insertion and the flat SRAM clock report.

Open:

- Top sign-off, run with `--only` on every check but DRC, gate-level
  simulation, RTL equivalence, mutants, coverage and bench (the last three
  ran in CI on the same RTL). Passed: lock, placement, size, grid, design,
  equivalence, macros, parasitics, corners, LVS, routing, constrained,
  exceptions, SDC. Failed or open, each with its figure in
  `signoff/pending`: setup -126.5 ps and hold -67.1 ps, slew at the top's
  scan enable pins, clock slew up to 163 ps (60 ps limit) on the nets that
  the clock gate clones drive, four constant dispatch outputs and 24
  unread rasterizer bits without `[[allow]]` entries, the shift-mode reset
  crossing entry, and power and static drop, which stop on the locked
  limits' power entry for `fakeregfile_64x64` (a macro only inside the
  slice). DRC on the top has not run.
- Flat timing (`scripts/flat_sta.sh`, flow SPEF of both levels) fails:
  setup -203.8 ps at SS in func, hold -67.1 ps. The timing misses need an ECO
  repair stage on the routed top; repair at global route was stopped after
  33 minutes in `repair_design`.
- Slice static IR drop (1.13% against 0.5%): the SRAM macro grid's 1 um
  halo removes the core M5 strap beside each macro. A halo of 0 keeps it and
  needs another slice run and a top run after it.
- The top's own size (about 39,000 cells at synthesis against 16,000 in the
  plan) and the hold buffers keep the block well over about 104,000 cells.
- The plan's 250 ps for the slice's insertion is missed by a few ps with the
  late derate.
- `make signoff` as a whole was not run in one pass in this state; its
  pieces were run one at a time as listed in `runs/`.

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
