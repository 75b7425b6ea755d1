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

**Status: not signed off.** Both levels are routed to GDS (run R9) and
`signoff run` was run with every check on each. The slice is OPEN: 25
checks pass, and setup (-30.0 ps from `rst_n` to clock gate enables),
static IR drop (1.01%) and the record of its slack stand in
`signoff/pending`. The top FAILS: 23 checks pass, DRC, LVS, routing,
gate-level simulation, RTL equivalence and mutants among them; clocks fail
(rasterizer port register skew, clock slew at 11 pins), the record had no
row (a later `--record` run without DRC, mutants and gate-level simulation
wrote it to `runs/signoff.csv`), and setup, hold, data slew, power, IR and levels are open in
`signoff/pending`. RTL freeze is declared (below). Figures come from run
R9: the slice built at commit 2617fbf, the top at aa29a68 (the same flow
files plus the top's hold step), sign-off and own checks on those builds;
bench, coverage and mutants also pass in `make ci` on aa29a68.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, func, SS and FF, 5% OCV | 909 ps, 27/8 ps uncertainty | slice: setup -30.0 ps (49 endpoints, `rst_n` to clock gate enables), hold +6.1 ps; top: setup -199.6 ps at SS (263 endpoints, from the rasterizer data ports), hold -5.8 ps at FF (2 endpoints); flat across both levels: setup -189.2 ps at SS, hold -6.7 ps at FF | R9 sign-off, `scripts/flat_sta.sh` |
| scan shift | 100 MHz | shift timing clean on both levels; shift simulation passes through every chain on both final netlists (top: 20 chains, 3,115 cycles) | R9 sign-off, `scripts/scan_shift.sh` |
| throughput, bursty four-tile walk | 16.0 samples per cycle | 16.0 | bench run test=workload |
| throughput, one slot | follows `SAMPLES_PER_CYCLE` (8) | 8.0 | bench run test=one_slot |
| early result latency | at most 11 cycles | 10 | bench run test=workload |
| coverage | 90% of lines and branches | 100% and 100% on both levels | `make ci`, R9 sign-off |
| mutants | 26 of 30, 14 of 20 in control | pass on both levels | R9 sign-off |
| insertion, flat | at most 595 ps | 561.8 ps at 25,407 sinks; clk port to the slice clock pins 187.4 to 211.0 ps | `scripts/flat_sta.sh` on R9 |
| insertion inside the slice | at most 250 ps (plan) | mean 247.9 ps from the clock pin at SS without derate; latest sink 300.1 ps with the late derate in flat timing, over | R9 views, `scripts/flat_sta.sh` |
| SRAM hold, flat (DR11) | no miss at FF | worst 18.6 ps at the SRAM inputs in func | `scripts/flat_sta.sh` on R9 |
| SRAM clock advance | at least 50 ps at FF | at least 52.5 ps at FF, flat; top 56.7 to 60.2 ps at FF after the tree | R9 |
| static IR drop | 0.5% slice, 1.5% top, every rail | slice 1.01% (open); top not measured (the power run stops on a limit that names a macro inside the slice) | R9 sign-off |
| power (estimate, typical SRAM models) | about 121 mA at 0.7 V for the block (plan) | slice 47.9 mW at TT; top not measured (as IR) | R9 sign-off |
| routing, DRC, LVS | as `signoff` judges | pass on both levels | R9 sign-off |
| clock slew at TT | at most 60 ps (sign-off's ASAP7 rule) | slice clean; top 80.2 ps at 11 of 9,198 pins (R8: 163 ps at 1,231) | R9 sign-off |
| global-route overflow in the spine band (DR12) | none | none (no overflow in the die) | `scripts/check_spine_overflow.tcl` on R9 |
| die | near square | 224.478 x 230.04 um (51,639 um2) | R9 |
| slice outline | about 4:3, 54% at first synthesis | 80.19 x 106.65 um (8,552 um2) | R9 |
| channels between slices | at most 12 um | 10.04 um, plain (soft placement blockages); spine 58.05 um | R9 floorplan |
| size, top | 16,000 own placed cells (estimate) | 39,533 at synthesis, 50,712 in the final netlist, far over the plan | R9 sign-off, `scripts/check_slvt.tcl` |
| size, whole block | about 104,000 cells, 23 SRAMs | 164,868 cells, 23 SRAMs | `scripts/check_slvt.tcl` on R9 |
| SLVT share | at most 25% | slice 14.5%, top 7.1%, block 12.2% | `scripts/check_slvt.tcl` on R9 |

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
  with balanced gated groups and the SRAM clock advance; at the top, compact
  clock gate groups (at most 20 registers within 30 um, gate at the centre)
  and the slices on a root buffer of their own.
- Both levels routed to GDS with no router violation, and DRC, LVS,
  routing, gate-level simulation, RTL equivalence, structure, crossings and
  mutants passing in sign-off on both (R9).
- Own checks with their failing inputs: scan shift through every chain, the
  four-state reset run on the RTL, SLVT share, outline and channels, spine
  band overflow, flat timing, flat insertion and the flat SRAM clock report.

Open (figures in `signoff/pending` and `runs/R9_clock_gates_and_repair.rst`):

- Top timing: setup -199.6 ps at SS from the rasterizer data ports, where
  hold repair padded the input paths because the port registers are clocked
  up to 66 ps after the register mean (sign-off's port skew fails); hold
  -5.8 ps at FF at two endpoints; clock slew 80.2 ps at 11 pins; data slew
  at 4 pins. Flat timing fails likewise (setup -189.2 ps, hold -6.7 ps).
- Slice: setup -30.0 ps on `rst_n` to the write stage's clock gate enables
  (placement built a deeper reset tree in R9), and static IR drop 1.01%
  against 0.5% at the SRAM clock buffers; the slice's record fails on the
  slack.
- Top power and static drop are unmeasured: the locked limits give a
  `macro_mw` for `fakeregfile_64x64`, which is not a macro of the top's
  layout, and sign-off's power run stops on it. The limit seems to misstate
  the top.
- The four-state reset run fails on the R9 final netlists
  (`u_slice2.in_valid` unknown in 330 samples after reset, results
  complete); it passed on the RTL and on R8's netlists. Not yet traced.
- A timing ECO on the routed top was tried on a copy of R8 and is not in
  the flow: its detailed route of 6,482 changed nets reported over 700,000
  violations in its first pass and was stopped.
- The top's own size (about 39,500 cells at synthesis against 16,000 in the
  plan) and the hold buffers keep the block well over about 104,000 cells.
- The plan's 250 ps for the slice's insertion is missed with the late
  derate (300 ps flat).
- `make signoff` as a whole was not run in one pass; R9's builds, sign-off
  runs and own checks were run one at a time, as `runs/` lists.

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
