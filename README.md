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

**Status: the slice signs off; the top does not.** Both levels are routed
to GDS (run R10, built at commit 1b11452) and `make signoff` ran in one pass
on those builds: sign-off with every check on each level, then the
project's own checks. `depth_slice` gives SIGNOFF PASS (28 checks). The top
gives SIGNOFF OPEN: 26 checks pass, DRC, LVS, clocks, gate-level
simulation, mutants and the record among them, while setup (-33.6 ps at
SS, 88 endpoints), hold (-6.1 ps at FF, 5 endpoints), data slew (8 pins),
power and IR stand open in `signoff/pending`. Every own check passes except
flat timing across both levels, which fails on setup (-89.5 ps) and hold
(-3.9 ps). Figures come from R10 unless a row says otherwise.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, func, SS and FF, 5% OCV | 909 ps, 27/8 ps uncertainty | slice: setup +7.6 ps, hold +5.0 ps; top: setup -33.6 ps at SS (88 endpoints, rasterizer beat registers to clock gate enables), hold -6.1 ps at FF (5 endpoints); flat across both levels: setup -89.5 ps at SS (780 endpoints), hold -3.9 ps at SS and -3.6 ps at FF | R10 sign-off, `scripts/flat_sta.sh` |
| port register skew | within 5% of the period (45.45 ps) of the mean | slice 26.2 ps, top 36.6 ps (R9: 66.1 ps) | R10 sign-off |
| scan shift | 100 MHz | shift timing clean on both levels; shift simulation passes through every chain on both final netlists (slice: 4 chains, 1,077 cycles; top: 20 chains, 3,115 cycles) | R10 sign-off, `scripts/scan_shift.sh` |
| throughput, bursty four-tile walk | 16.0 samples per cycle | 16.0 | bench run test=workload |
| throughput, one slot | follows `SAMPLES_PER_CYCLE` (8) | 8.0 | bench run test=one_slot |
| early result latency | at most 11 cycles | 10 | bench run test=workload |
| coverage | 90% of lines and branches | 100% and 100% on both levels | R10 sign-off, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | pass on both levels | R10 sign-off |
| reset in four states | no control output unknown after reset | passes on the RTL and on the R10 final netlists | `scripts/reset_x_sim.sh` |
| insertion, flat | at most 595 ps | 560.9 ps at 25,407 sinks; clk port to the slice clock pins 204.4 to 216.3 ps | `scripts/flat_sta.sh` on R10 |
| insertion inside the slice | at most 250 ps (plan) | mean 261.7 ps from the clock pin at SS without derate, over; latest sink 310.7 ps with the late derate in flat timing, over | R10 views, `scripts/flat_sta.sh` |
| SRAM hold, flat (DR11) | no miss at FF | worst 35.7 ps at the SRAM inputs in func | `scripts/flat_sta.sh` on R10 |
| SRAM clock advance | at least 50 ps at FF | at least 76.6 ps at FF, flat; after the tree: slice 75 to 99 ps, top 69 to 78 ps at FF | R10 |
| static IR drop | 0.5% slice, 1.5% top, every rail | slice 0.49%; top not measured (the power run stops on a limit that names a macro inside the slice) | R10 sign-off |
| power (estimate, typical SRAM models) | about 121 mA at 0.7 V for the block (plan) | slice 47.9 mW at TT; top not measured (as IR) | R10 sign-off |
| routing, DRC, LVS | as `signoff` judges | pass on both levels | R10 sign-off |
| clock slew at TT | at most 60 ps (sign-off's ASAP7 rule) | slice 44.1 ps, top 47.3 ps (R9: 80.2 ps at 11 pins) | R10 sign-off |
| global-route overflow in the spine band (DR12) | none | none (no overflow in the die) | `scripts/check_spine_overflow.tcl` on R10 |
| die | near square | 224.478 x 230.04 um (51,639 um2) | R10 |
| slice outline | about 4:3, 54% at first synthesis | 80.19 x 106.65 um (8,552 um2) | R10 |
| channels between slices | at most 12 um | 10.04 um, plain (soft placement blockages); spine 58.05 um | R10 floorplan |
| size, top | 16,000 own placed cells (estimate) | 39,284 at synthesis, 50,525 in the final netlist, far over the plan | R10 sign-off, `scripts/check_slvt.tcl` |
| size, whole block | about 104,000 cells, 23 SRAMs | 164,321 cells, 23 SRAMs | `scripts/check_slvt.tcl` on R10 |
| SLVT share | at most 25% | slice 14.4%, top 7.0%, block 12.1% | `scripts/check_slvt.tcl` on R10 |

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

Two changes have been made since. At commit 1b11452 the order entries of the
slot queues take their index at reset: the four-state reset run failed on
the routed netlists of R8 and R9, because the gate models could not resolve
an unknown head bank in queue 2's `in_valid` (`doc/verification.rst`). At
commit ce4b56f the beat release of the rasterizer input selects the beat
registers' data instead of gating their clock, and the skid gate opens on
every ready cycle: in R10 the release reached the gates' enables from
registers behind those gates and missed setup by 33.6 ps
(`runs/R11_closure.rst`).

## Closed and open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review cases
  DR1 to DR12, SR1 to SR4 and the ordering model findings
  (`doc/design_review.rst`), Murphi models (`make model`).
- RTL of both levels, testbench with eleven runs and the reference model,
  coverage at 100% of lines and branches on both levels, mutant bars.
- `depth_slice` signs off: SIGNOFF PASS with every check, static IR drop
  0.49%, written to `runs/signoff.csv` (R10).
- Clock trees of both levels built below root buffers that the flow places,
  with balanced gated groups and the SRAM clock advance; at the top, compact
  clock gate groups, long leaf nets split, and the slices on a root buffer
  of their own. Port register skew and clock slew pass on both levels.
- Both levels routed to GDS with no router violation, and LVS, routing,
  gate-level simulation, RTL equivalence, structure, crossings, levels and
  mutants passing in sign-off on both (R10).
- Own checks with their failing inputs: scan shift through every chain, the
  four-state reset run on the RTL and the final netlists, SLVT share,
  outline and channels, spine band overflow, flat insertion and the flat
  SRAM clock report. `make signoff` ran in one pass on the R10 builds (13
  of its 14 steps pass; flat timing fails, see below).

Open (figures in `signoff/pending` and
`runs/R10_leaf_split_and_slice_reset.rst`):

- Top timing: setup -33.6 ps at SS at 88 endpoints, from the rasterizer beat
  registers to the enables of clock gate clones, which are clocked one gate
  delay ahead of their registers; hold -6.1 ps at FF at 5 endpoints; data
  slew at 8 pins (worst 377 ps against 320). Flat timing across both
  levels fails: setup -89.5 ps at SS at 780 endpoints, the worst from the
  slot queues' read pointers through the spine to slice 3's input queue,
  where a weak top driver gives 317 ps of slew at the slice pin and the
  slice's hold buffers then slow it further; hold -3.9 ps. The top's
  sign-off, which reads the slice's Liberty view there, gives -21.5 ps at
  the worst slice 3 pin.
- Top power and static drop are unmeasured: the locked limits give a
  `macro_mw` for `fakeregfile_64x64`, which is not a macro of the top's
  layout, and sign-off's power run stops on it. The limit seems to misstate
  the top.
- A timing ECO on the routed top was tried on a copy of R8 and is not in
  the flow: its detailed route of 6,482 changed nets reported over 700,000
  violations in its first pass and was stopped.
- The top's own size (about 39,300 cells at synthesis against 16,000 in the
  plan) and the hold buffers keep the block well over about 104,000 cells.
- The plan's 250 ps for the slice's insertion is missed (261.7 ps mean at
  SS in the views).
- The slice's SRAMs are clocked 99 to 137 ps ahead of the register mean at
  SS, more than the 80 ps asked: with the smaller clock buffer of R10 they
  all hang on the trunk, the earliest tap. Hold and setup at them pass.
- The four-state reset run cannot tell pessimism of the gate models from a
  real unknown, and an RTL pass says little about the netlist. Its R8 and
  R9 failures needed a trace of the cone (`doc/verification.rst`).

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

    make handoff RUN=NAME

writes the views for chip integration into `build/handoff/`: GDS (the top
with the slices merged in), LEF, Liberty at SS, TT and FF, the final
netlists, SPEF, standalone SDC by mode and a manifest, for both levels, with
the sensor's own views (`doc/integration.rst`).

Other targets: `make slice-final`, `make slice-views`, `make top-final`,
`make slice-eco`, `make top-eco` (the post-route ECO, which leaves the
routed database unchanged when nothing fails), `make bump-sources`,
`make model`. Each stage saves its database under `build/` and is redone
only when the content of its inputs changes.
