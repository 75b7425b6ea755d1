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

![routed top, R33](runs/depth_arbiter_route.png)

**Status: `depth_slice` signs off at the present RTL and constraints; the
top does not, and the block is not signed off.** The slice gives SIGNOFF
PASS with every check on R30's layout (`runs/R30_scan_enable_and_route_mend.rst`,
recorded at commit 5b5a44e), and again in R32 (from an empty build folder)
and R33, with the recorded figures. R33 is `make signoff` of commit
cabb084 run to its end (`runs/R33_signoff_of_main.rst`); it gives SIGNOFF
FAIL on the top for the pending row of IR drop, under which nothing
failed, and for port register skew, which no row listed. The misses, each
in `signoff/pending` with its R33 figure: setup -88.3 ps at SS
in func (335 endpoints, the worst from the slot queues' bank selects into
`u_slice2/in_data`), hold -13.4 ps at FF in func (223 endpoints), shift
setup -4.8 ns at SS from `scan_en` into the sensor domain's scan enables
(33 endpoints) and shift hold -23.7 ps at FF (226 endpoints), port
register skew 47.3 ps at SS (34 of 1,545 over 45.45 ps), slew (41 pins,
40 of them on one net behind a placement buffer), and the record (R25's).
Static IR drop passes (1.18% VDD, 1.13% VSS), as do routing, DRC, LVS,
crossings, power and the rest. With the rows written from R33 (commit 7809c41,
where no input of a layout stage differs from cabb084's), the top's
sign-off on R33's layout gives SIGNOFF OPEN: every failing item stands
under a row of `signoff/pending`, and no row is empty.
The top's best sign-off is still R25 (SIGNOFF OPEN, of the RTL before
commit fd96f59), where slack passed in both modes at every corner. Each
figure below names its run, and `runs/runs.rst` gives each run's commit.

Release 1.0 has not been made.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock, func, SS and FF, 5% OCV | 909 ps, 27/8 ps uncertainty | slice (R30): setup +23.8 ps at SS, hold +5.0 ps at FF (R11: +16.8 ps, +2.0 ps); top (R33, present RTL): setup -88.3 ps at SS (335 endpoints), hold -13.4 ps at FF (223 endpoints); flat across both levels on R33: setup -79.0 ps at SS (359 endpoints), hold -13.4 ps at FF (223); top (R31): setup -332.6 ps at SS (454 endpoints, 11 of them behind five looped global routes and the rest at -62.2 ps or better), hold -11.5 ps at FF (241 endpoints); top (R25): setup +4.0 ps at SS, hold +5.4 ps at SS and +4.1 ps at FF (R22: setup -31.7 ps at 75 endpoints); flat across both levels on R25: setup -4.0 ps at SS (two `rast_data` port paths; +1.6 ps with the flat script's reference of commit 625835f), hold +5.4 ps at SS and -7.6 ps at FF (29 endpoints at the slices' queue registers); R26 (make, no ECO): setup -38.1 ps at 249 endpoints, hold +1.4 ps at FF, flat hold -1.3 ps at FF (4 endpoints); R27's ECO on R26's route without the clock repair (scratch, ECO's own extraction): setup -32.0 ps at 38 endpoints; R28 (make, no ECO): setup -52.3 ps at SS (253 endpoints), hold -15.7 ps at FF (91), flat the same | R11, R25, R26, R28, R30, R31 and R33 sign-off, `scripts/flat_sta.sh` on R25, R26, R28 and R33, R27 ECO record |
| port register skew | within 5% of the period (45.45 ps) of the mean | slice 22.4 ps at SS (R30; R11 25.7 ps); top R33 47.3 ps at SS (34 of 1,545 over), 42.6 ps at TT, 41.8 ps at FF; top R31 47.4 ps at SS (32 of 1,545 over), 40.4 ps at FF; top 48.2 ps at SS on R24's tree, which R25 shares (27 of 1,478 port registers over, open); R26 49.2 ps (4 over); R27's ECO tries 48.3 to 49.4 ps (3 to 20 over, ECO's own figure); 41.5 ps on R15's tree (R22); R28 39.8 ps, none over (sign-off passes port skew) | R11, R22, R24, R26, R28, R30, R31 and R33 sign-off, R27 and R28 ECO records |
| scan shift | 100 MHz | slice (R30, `scan_en` timed): shift hold +28.9 ps at SS and +5.0 ps at FF, setup +4.1 ns; top (R33, `scan_en` timed): setup -4.8 ns at SS at the 33 scan enables of the sensor domain (the 909 ps bound from clk to sensor_clk counts the port's 4 ns input delay), hold -23.7 ps at FF (226 endpoints) from `scan_en`; top (R31, `scan_en` timed): setup -90.3 ns at SS at every scan enable (unbuffered), hold -11.5 ps at FF (the func misses); top (R25, `scan_en` held) shift setup and hold clean; shift simulation passes through every chain on both final netlists (slice: 4 chains, 1,077 cycles; top: 20 chains) | R25, R30 and R33 sign-off, `scripts/scan_shift.sh` on R11, R25, R30 (slice) and R33 |
| throughput, bursty four-tile walk | 16.0 samples per cycle | 16.0 | bench run test=workload |
| throughput, one slot | follows `SAMPLES_PER_CYCLE` (8) | 8.0 | bench run test=one_slot |
| throughput, pairs of two slots in every beat | 16.0 samples per cycle | 16.0 for each of the six pairs of slots and for three slots in turn (12.0 and 13.6 before commit fd96f59) | bench run test=lane_lending |
| mean clock arrival at the registers (integration lines it up with 595 ps) | (no figure) | top, routed R33 (not signed off): 471.1 ps at SS, 368.1 ps at TT, 308.4 ps at FF; R31 480.0, 375.8 and 315.5 ps; no released layout yet. Slice alone (R30, routed): 281.6 ps at SS, 194.6 ps at FF from its clock pin | R33, R31 and R30 sign-off (port skew items) |
| early result latency | at most 11 cycles to `disp_valid` high | 8 for an isolated quad (9 to its transfer; 10 to the transfer in the bursty walk, figure `early_latency_cycles`) | bench run test=workload at commit 735cafb |
| coverage | 90% of lines and branches | 100% and 100% on both levels (top 929 lines, 319 branches at commit fd96f59) | R11 and R25 sign-off, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | pass on both levels | R11 and R25 sign-off |
| reset in four states | no control output unknown after reset | passes on the RTL and on the R11 slice and R25 top final netlists | `scripts/reset_x_sim.sh` |
| insertion, flat | at most 595 ps | R33 590.7 ps at 25,487 sinks, clk port to the slice clock pins 206.0 to 212.6 ps; R31 591.5 ps at 25,487 sinks, clk port to the slice clock pins 238.7 to 242.3 ps; R25 562.8 ps at 25,487 sinks; clk port to the slice clock pins 249.2 to 251.7 ps (R25); R26 549.0 ps, 236.9 to 238.0 ps; R28 574.2 ps, 257.5 to 262.7 ps | `scripts/flat_sta.sh` on R25, R26, R28, R31 and R33 |
| insertion split | at most 260 ps to the slice clock pins and 320 ps inside the slice, derated (plan, restated from the built slice; first 300 and 250) | R33 flat: 206.0 to 212.6 ps and 320.6 to 320.8 ps (0.8 ps over, the slice of R30); R31 flat: 238.7 to 242.3 ps and 320.5 to 320.6 ps (0.6 ps over, the slice of R30); R25 flat: 249.2 to 251.7 ps and 311.0 ps; R28 flat: 257.5 to 262.7 ps (two slices over 260) and 311.0 ps; slice mean 264.6 ps at SS without derate (R11 views) | `scripts/flat_sta.sh` on R25, R28, R31 and R33, R11 views |
| SRAM hold, flat (DR11) | no miss at FF | worst 58.0 ps at the SRAM inputs in func (R33); 16.8 ps (R25) | `scripts/flat_sta.sh` on R25 and R33 |
| SRAM clock advance | at least 50 ps at FF, at most 140 ps at SS (plan, from the slice's slacks) | slice after the tree (R11): 74 to 100 ps at FF, 110 to 138 ps at SS, SRAM input hold +56.7 ps at FF and setup +102.9 ps at SS; flat: at least 88.6 ps at FF (R33), 60.8 ps (R25) | R11, R25, R33 |
| static IR drop | 0.5% slice, 1.5% top, every rail | slice 0.47% VDD, 0.42% VSS (R30; R11 0.46% and 0.42%); top 1.18% VDD, 1.13% VSS, 0.03% VDD_SENSOR (R33, the branch buffers and their dummy loads out of the macro channels); 2.26% VDD, 1.94% VSS with the gates' tree first-level buffer in the reorder SRAMs' channel (the clean build of aaceb68; R31 2.28% and 1.96% there); top 1.10% VDD, 1.03% VSS, 0.03% VDD_SENSOR (R25; R16 to R22 1.22% and 1.13%; R15 2.07% and 2.19%, before the branch buffers left the macro channels) | R11, R16 to R22, R25, R30, R31, R33 and the clean build of aaceb68 |
| power (estimate, typical SRAM models) | about 121 mA at 0.7 V for the block (plan) | slice 47.8 mW at TT (R11 and R30); whole block 239.2 mW at TT (R33), 239.1 mW (R31); whole block 237.8 mW at TT (R25, each slice counted at its own run's 47.8 mW; R16 and R19 to R22 alike) | R11, R16, R19 to R22, R25, R31 and R33 sign-off |
| routing, DRC, LVS | as `signoff` judges | slice pass (R11, R30); top pass (R33, no router violation at the end of detailed route, no ECO applied); top pass (R31, no router violation after the 7th pass of detailed route); top pass (R20 to R25, the ECO's databases); R19 failed them (27,651 routing markers) through the ECO's extraction, now mended | R11, R20 to R22, R24, R25, R31 and R33 sign-off |
| clock slew at TT | at most 60 ps (sign-off's ASAP7 rule) | slice 43.4 ps (R30; R11 46.4 ps), top 37.7 ps (R33), 35.4 ps (R31), 37.1 ps (R25) | R11, R25, R30, R31 and R33 sign-off |
| global-route overflow in the spine band (DR12) | none | none (no overflow in the die) | `scripts/check_spine_overflow.tcl` on R25 (R24's route) |
| die | near square | 224.478 x 230.04 um (51,639 um2) | R10 |
| slice outline | about 4:3, 54% at first synthesis | 80.19 x 106.65 um (8,552 um2) | R10 |
| channels between slices | at most 12 um | 10.04 um, plain (soft placement blockages); spine 58.05 um | R10 floorplan |
| size, top | 16,000 own placed cells (estimate) | 37,897 at synthesis, 45,406 in the final netlist without taps (R25: 34,546 synthesized logic, 1,177 clock, 5,029 repair, 4,360 hold cells of which 2 from the ECO, 294 tie cells), far over the plan | `scripts/cell_classes.tcl` on R25 |
| size, slice by class | (no figure) | R30: 22,259 synthesized, 409 clock, 1,988 repair (2 of them at `scan_en`), 2,259 hold, 90 tie cells; R11: 2,156 repair, 1,743 hold | `scripts/cell_classes.tcl` on R11 and R30 |
| size, whole block | about 104,000 cells, 23 SRAMs | 152,034 cells, 23 SRAMs | `scripts/check_slvt.tcl` on R25 |
| SLVT share | at most 25% | slice 15.5%, top 13.1%, block 14.7% | `scripts/check_slvt.tcl` on R25 |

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

Three changes have been made since. At commit 1b11452 the order entries of the
slot queues take their index at reset: the four-state reset run failed on
the routed netlists of R8 and R9, because the gate models could not resolve
an unknown head bank in queue 2's `in_valid` (`doc/verification.rst`). At
commit ce4b56f the beat release of the rasterizer input selects the beat
registers' data instead of gating their clock, and the skid gate opens on
every ready cycle: in R10 the release reached the gates' enables from
registers behind those gates and missed setup by 33.6 ps
(`runs/R11_closure.rst`).

A third change makes the slot queues' head bank and the bank after it
one-hot registers, loaded from the next order and read position, so that
the entry mux to the slices starts at a register: from R18 to R22 the
order lookup (`order_read_q` to `order_entry_q` to the 130-bit bank mux)
into the slices' `in_data` was the worst setup path of the routed top
(`runs/R20_eco_wires.rst`).

Commit fd96f59 mends three faults, each shown first by a bench test that
fails on the RTL before it (commit 44d508f, run
`+test=idle_lanes,lane_lending,sensor_reset_words`): an idle rasterizer lane
whose stale data looked like a quad or a state word completed a pair in the
slot queues (a phantom result, a lost state change, a depth written in the
wrong place); a lent dispatch lane could be lent again only every other
cycle (12.0 samples per cycle for pairs in two slots); and the check on the
held sensor settings fired on a write while the sensor domain was in reset.

## Closed and open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review cases
  DR1 to DR12, SR1 to SR4 and the ordering model findings
  (`doc/design_review.rst`), Murphi models (`make model`).
- RTL of both levels, testbench with twelve runs and the reference model,
  coverage at 100% of lines and branches on both levels, mutant bars (the
  R11 RTL change included).
- `depth_slice` signs off at the present RTL and constraints: SIGNOFF PASS
  with every check on R30's layout, with `scan_en` timed in `shift` (two
  buffers at its pin, hold repair on it), static IR drop 0.47%, written to
  `runs/signoff.csv` at commit 5b5a44e. R11's layout of the RTL before
  fd96f59 had signed off with `scan_en` held.
- Slice boundary budgets: minimum input delays from the top's fastest
  arrivals and a 100 ps input slew budget carried in the slice's views as
  `max_transition` (`doc/plan.rst`). The slice's hold cells halved (1,743
  against 3,470).
- The ECO's route after a pin without an access point (DRT-1231): the
  stuck nets lose their wires and the database is routed in a session of
  its own; on R26's route that took 8 minutes to no violation, where a
  second route in the same session had stopped at 1,117 and 1,193
  (`flow/scripts/eco_route.tcl`, `runs/R27_eco_route.rst`).
- A post-route ECO stage on both levels (`flow/scripts/eco.tcl`): no change
  when nothing fails (the R11 slice), no change when too much fails, and a
  case of six failing endpoints mended with no router violation
  (`runs/R11_closure.rst`).
- Top slack: R25 passes setup and hold in both modes at every corner at
  sign-off. The registered bank selects (commit 1e6f384) took the order
  lookup off the slices' `in_data` paths, and with them the select nets and
  detoured wires that had held R20 to R22 at -24 to -58 ps and 95 or more
  slew misses (`runs/R24_bank_select.rst`). The ECO now reads each
  endpoint's worst path group (R22 had read the reset path delay's and
  delayed 50 `block_busy` paths into failing), puts a hold delay cell on
  the hold path where the endpoint's own pin has no setup to spare, reads
  hold, slew and capacitance at every corner, and sizes for setup to 5 ps
  above zero (`runs/R23_path_groups.rst`, `runs/R25_eco_corners.rst`).
- The ECO's database passes routing, DRC and LVS (R20 to R25): it extracts
  in a session of its own, writes its database before it measures, and
  routes again only the nets whose pins changed shape, place or net, over
  the kept wires (81 nets in R25, no router violation). Before, extraction
  in its session had rewritten every wire and dropped the router's
  minimum-area patches (R19: 27,651 routing markers, 28,223 V1 enclosure
  errors).
- Static IR drop on the top: R15's 2.07% VDD and 2.19% VSS came from the
  gates' tree branch buffer standing in the 8 um channel between two
  reorder macros. Branch clock buffers now move out of such channels before
  the global route (`flow/scripts/grt_clock_channels_top.tcl`), and R16
  drops 1.22% and 1.12% against 1.5%. Dummy loads of the tree move with
  their buffer: R33 drops 1.18% VDD and 1.13% VSS, where the clean build
  of aaceb68, with a buffer and its dummy load left in a channel, dropped
  2.26% and 1.94%.
- The slices' clock against the top's registers: balanced at global route
  (`flow/scripts/grt_slice_clock_top.tcl`), so that R16's slices' registers
  come 8 ps after the top's on extracted parasitics, where R15's came
  38.6 ps before.
- Hand-off: `scripts/handoff.sh` writes the views with the flat timing
  reports beside them (`flat_timing/`, in the manifest). It passed its own
  checks on R25's layouts (40 files), run by hand on the scratch folder;
  R26's `make signoff` ran it through `make handoff`. The top's hand-off
  Liberty views carry the same measured hold constraints as the slice's.
  The pin table of `doc/integration.rst` is generated from a hand-off LEF
  (`scripts/pin_table.py`, R25's).
- Boundary between the levels: the slice views' hold constraints are the
  larger of the model's and the view session's own at a sharp edge
  (`flow/scripts/view_hold.tcl`); on R25's database the top's view and flat
  timing then agree within 0.2 to 5.8 ps at the 20 worst slice pins (21 to
  27 ps before), and in R26 the top's sign-off and flat timing differ by
  2.7 ps in hold at FF.
- Flat timing reads the top's port budgets from the top's own registers, as
  the top's sign-off does (R25's flat setup at SS: -4.0 to +1.6 ps).
- The RTL mends of commit fd96f59, each with its bench test that fails on
  the RTL before it (idle lanes, lane lending at 16.0 samples per cycle,
  the settings check under a sensor reset); bench, coverage and mutant bars
  pass.
- The top's floorplan check (keep-out, pins, macros, spine, supplies,
  chains) runs in CI on the placed top and in `make signoff` on the placed
  and final top, with two bad cases in the sensor keep-out; R29's placed
  top and CI's (commit 3addcb5) pass it. The crossing into the sensor
  reset flag's synchronizer names its source register
  (`u_sensor_control.sensor_ready_q`); R33's crossings check passes it
  in both modes, with its other nine items.
- Own checks with their failing inputs: scan shift, the four-state reset
  run, the threshold crossing, SLVT share, outline and channels, spine band
  overflow, flat insertion and SRAM clock, cell classes, the hand-off checks
  and the ECO cases.

Open (figures in `signoff/pending`, `runs/R24_bank_select.rst`,
`runs/R25_eco_corners.rst`, `runs/R29_rtl_mends.rst`,
`runs/R30_scan_enable_and_route_mend.rst`, `runs/R31_top_route.rst` and
`runs/R33_signoff_of_main.rst`):

- The slice views carry no `scan_en` timing, so at the top the switch of
  `scan_en` into the slices is timed only by flat timing.
- The top of the present RTL does not sign off. In R33 (`make signoff`
  of commit cabb084, `runs/R33_signoff_of_main.rst`): setup -88.3 ps at SS
  in func (335 of 20,818 endpoints, -3.956 ns in all; worst
  `u_slot_queues.g_queue[2].second_bank_q[2]` to `u_slice2/in_data[193]`),
  hold -13.4 ps at FF in func (223 endpoints; worst
  `u_config_decode.depth_state[22]` to
  `u_slot_queues.g_queue[0].g_lane[3].stored_q[26]`), shift setup -4.8 ns
  at SS, -4.4 ns at TT and -4.2 ns at FF at the 33 scan enables of the
  sensor domain (the shift SDC's 909 ps bound from clk to sensor_clk
  covers `scan_en`, whose input delay is 4 ns), shift hold -6.6, -14.3 and
  -23.7 ps at SS, TT and FF from `scan_en` (3, 3 and 226 endpoints), port
  register skew 47.3 ps at SS (34 of 1,545 over), slew (41 pins at SS: 40
  on `net10805`, which the placement buffer `place10810` drives with 78
  loads, up to 419.3 ps against 320 ps; at FF also four slice input pins,
  up to 76.7 ps against the views' 55 ps), and the record (R25's). The ECO
  was over its limit and left the route as it was. None of these paths
  has been analysed further.
- Flat timing on R33 puts each slice's clock pin 320.6 to 320.8 ps from
  its sinks at SS, 0.8 ps over the plan's 320 ps (R30's slice, which signs
  off alone).
- Hold at the top's tree stage: before repair, about 2,200 endpoints miss
  hold at FF with the 10 ps margin in both R29 and R30 (70.6 ns of
  shortfall in R30), and each tree stage puts in about 4,000 hold buffers
  (R29 3,991 and 1,603 more at global route; R30 4,161). Half the
  shortfall and about 1,000 endpoints are the `rast_data` port paths into
  the skid registers, whose gate clusters hang on the gates' tree root
  behind delay buffers and capture 34 to 51 ps after the register mean at
  FF (R30). The tree step aims port clusters 15 ps ahead of the mean at SS
  and does not check them again after its last pass, in which R30 hung 36
  other clusters again; it also places every cluster against the mean at
  SS alone, and clusters on the gates' tree nets come 11 to 17 ps later
  against it at FF. No fix has been tried
  (`runs/R30_scan_enable_and_route_mend.rst`).
- The block's mean clock arrival, which integration must line up with the
  neighbours' 595 ps (`doc/integration.rst`, Clocks), is known from R33's
  routed top (471.1 ps at SS, 308.4 ps at FF), which does not sign off;
  the figure of a released layout is open.
- The top's tree stage took 3 h 39 min on 12 threads in R30 (89 minutes in
  R29), most of it in its passes over the gates and clusters (68 clusters
  against R29's 45) and in setup repair (32 minutes). It ended at -14.2 ps
  of setup and -20.0 ps of hold on estimates, with 4,161 hold buffers, and
  clocks the SRAM `u_reorder_b` 165.6 ps ahead of the register mean at SS
  (the plan allows 140 ps).

- Slew at FF: `u_slice2/in_data[33]` at 65.7 ps against the slice view's
  55 ps (R25). Its drivers are the strongest of their families; the ECO
  now puts a repeater at such a pin (five in R27's try, which left 2 pins
  over at SS and none at FF on its own extraction), but no applied ECO has
  used it yet.
- The tree step (R28): judged again after every cluster hangs, it brings
  the port registers within the window (none over once routed), but it
  hangs clusters on both clock trees (20 of 35 on leaves of the gates'
  tree), and the route moves the gates' tree's taps 20 to 46 ps later
  against the register tree's than the placement estimates said; the
  misses of R28 (setup -52.3 ps, hold -15.7 ps at FF) run between clusters
  of the two trees (`runs/R28_gate_passes.rst`). The stage also takes an
  hour longer than R26's. The tree step now takes its taps from the gates'
  tree above its leaves; that has not been built to a route yet.
- Port register skew: 48.2 ps from the mean at SS against 45.45 ps in R25
  (27 of 1,478 over), 49.2 ps in R26 (4 over, the registers of two beat
  gate clones on one leaf of the gates' tree); 39.8 ps in R28, none over
  (sign-off passes it), on a tree whose timing fails. The ECO now puts a delay
  buffer before such a clone's clock input (one clone mended in R27's
  tries: 4 to 3 over); the other clone's registers would keep 4.6 ps of
  hold, under the 10 ps margin, and the clock moves that R27 also tried
  left 20 over (`runs/R27_eco_route.rst`).
- The ECO's setup sizing on R26's route: at the end of the sizing, on the
  extracted parasitics, setup at SS stood at +5.0 ps; after the route and
  a new extraction it stood at -38.8 ps (46 endpoints), so the ECO was not
  applied and the top misses setup by 38.1 ps at 249 endpoints
  (`runs/R27_eco_route.rst`).
- Flat timing across both levels fails: R33 on func setup (-79.0 ps at
  SS, 359 endpoints), func hold (-13.4 ps at FF) and shift (-4,813.3 ps
  setup at SS, -23.6 ps hold at FF), as its top does; R25 on hold at FF (-7.6 ps at 29
  endpoints, before the view fix), R26 on setup (-42.1 ps, no ECO) and on
  hold at FF (-1.3 ps at 4 endpoints behind a slice pin that the ECO had
  mended).
- Pin positions of the top are not fixed from run to run: the pin placer
  works within the edges of `flow/scripts/top_pins.tcl` (R25's LEF has 794
  of 818 pins elsewhere than R16's). The port tables of
  `doc/integration.rst` give edges; the generated pin table is R25's.
- R24 and R25 ran in scratch work folders and are not reproduced by make;
  R26, built by make at a later commit, differs from them.
- Release 1.0: a `make signoff` from an empty build folder with its
  record; not run. R29 started from an empty folder on 12 threads: the
  slice to its views in 37 minutes, the top to the end of its tree stage in
  1 h 50 min, global route 31 minutes, and a detailed route stopped after
  2 h 18 min at one violation.
- The top's own size (37,897 cells at synthesis in R24 against 16,000 in
  the plan) keeps the block well over about 104,000 cells.
- The four-state reset run cannot tell pessimism of the gate models from a
  real unknown (`doc/verification.rst`).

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
levels, takes the slice through placement and the top through placement
(against the placed slice's views), each with its constraint, floorplan
(macros, pins, keep-out, supplies, scan chains) and scan checks, shows the
floorplan check failing on a bad input of each level, runs
`signoff run --early` on both placed databases, the scan shift and
four-state reset simulations on the slice (each also on its bad inputs),
the sensor LEF check and the contract check of the shader return.

    make signoff

builds both levels to GDS, writes the slice views from the routed slice,
runs `signoff run` on both levels, then the project's own checks: scan shift
through every chain on the final netlists, the four-state reset run, flat
timing across both levels in both modes at SS and FF, flat insertion delay,
the SRAM clock offset and flat SRAM hold (DR11), the SLVT share, the outline
and channels, the top's floorplan check on its placed and final databases
(and on two bad cases, a buffer and a clock buffer in the sensor's
keep-out), and global-route overflow in the spine band (DR12), and
writes the hand-off views. The slice's sign-off and own checks run beside
the top's layout, the top's own checks beside its sign-off, and the
boundary comparison beside the hand-off; the top's sign-off starts once
the slice's has ended, since its levels group reads the slice's report.
From an empty build folder it runs to its end (the clean build of commit
aaceb68, whose time is not known here). R33 (commit cabb084, on 12
threads, from the top's route stage) took 2 h 6 min for the top's route,
ECO and final stages (global route stage 79 minutes, detailed route 38
minutes to no violation), 55 minutes for the top's sign-off, 4 for
flat timing, 15 for the hand-off and 46 for the boundary comparison
beside it: 3 h 55 min for the whole `make signoff`. R29 on 12
threads took 37 minutes for the slice to its views, 10 minutes for the
top's synthesis to placement, 89 minutes for the top's tree stage and 31
minutes for its global route; its detailed route was stopped after 2 h 18
min at one violation. The top's detailed route now ends at its 20th pass,
and a session of its own then moves the cells at any markers left and
routes again (`flow/scripts/drt_mend_top.tcl`). R32, from an empty build
folder on 12 threads, took 37 minutes for the
slice to its views, 12 minutes for the top's synthesis to placement and
3 h 4 min for the top's tree stage. R30 took 41 minutes for the
slice from its tree stage to its views and 3 h 39 min for the top's tree
stage. R31 took 2 h 47 min for the top's route stage (global route
35 minutes, detailed route 77 minutes to no violation, then about
50 minutes of antenna checks on one thread, of which only the closing
check is left), 27 minutes for the ECO, 5 for the final stage and
50 for the top's sign-off. Earlier figures: the top's route stage 58
minutes in R26 and 76 minutes in R28, the ECO and final stage about 40
minutes, the top's sign-off 21 to 42 minutes after the slice's, then flat
timing, the boundary comparison and the hand-off (about an hour in R28).
`NUM_CORES` sets the threads; R26's route ran on 10 and its `make signoff`
on 12.

    make handoff RUN=NAME

writes the views for chip integration into `build/handoff/`: GDS (the top
with the slices merged in), LEF, Liberty at SS, TT and FF, the final
netlists, SPEF, standalone SDC by mode and a manifest, for both levels, with
the sensor's own views and the reports of flat timing across both levels
(`flat_timing/`, `doc/integration.rst`).

Other targets: `make slice-final`, `make slice-views`, `make top-final`,
`make slice-eco`, `make top-eco` (the post-route ECO, which leaves the
routed database unchanged when nothing fails), `make bump-sources`,
`make model`. Each stage saves its database under `build/` and is redone
only when the content of its inputs changes.
