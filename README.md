# Timpani-PMI

Timpani-PMI is the Type I multi-panel codebook search engine of a 5G handset
modem. It takes the per-subband covariance of 32 CSI-RS ports (four panels,
two polarizations) for up to 18 subbands on a 128-bit stream, searches the
codebook for the rank, beam, layer-2 offset and co-phases with the largest
summed MMSE log-determinant, and sends a two-word report on a 64-bit stream.
An AHB-Lite slave carries configuration and report readback, and an IEEE
1149.1 TAP starts memory BIST. It is one flat ASAP7 block at 680 ps
(1.47 GHz) at SS, 0.63 V, 100 C, with 25 SRAM macros and about 120,000
synthesized cells at two metric lanes.

![Routed layout after the ECO, layout flow12 of commit 1efe0c7](runs/timpani_pmi_small.png)

Routed layout after the ECO (layout flow12, commit 1efe0c7; full size in
runs/timpani_pmi_final.png): covariance banks along the north and south edges,
accumulators and report buffer at the east end.

## Status

Release 1.0 is commit 8b74a21, tagged `v1.0` (doc/release.rst). The release run
`release1` (runs/signoff_release1.rst) built it from a fresh clone with an empty
build folder and ended **SIGNOFF PASS** with `signoff run signoff/timpani_pmi.toml
--release`: 30 checks passed and four had nothing to judge, in all five modes
(func, shift, capture, bist, tap) at SS, TT and FF, with the outline goals, every
committed hand-off view compared with the one just built, and the figures within
the bounds of runs/signoff.csv. `make project-checks` passed on the same layout.
signoff/pending is empty. The fresh build's final DEF was byte for byte that of
layout flow12, on which the whole run `full6` (commit 5e3f480,
runs/signoff_full6.rst) had passed with the same figures and wrote
runs/signoff.csv. Every figure below comes from run release1, from its sign-off
report or, where the row names `project-checks`, from the project's target scripts
in the same run, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup, all modes, SS/TT/FF | >= 0 | +17.4 ps worst | release1 |
| hold, all modes, SS/TT/FF | >= 0 | +8.7 ps worst | release1 |
| input hold at the pins, no driver, min input delay 0 | <= 0 ps need | -13.6 ps largest, every view | release1 project-checks (check_handoff.py) |
| static IR drop per rail | <= 2.4% | 1.71% VDD, 1.43% VSS (bump sources) | release1 |
| core_clk insertion delay, func and capture | <= 380 ps | 359.5 ps at SS | release1 project-checks (check_insertion.tcl) |
| SLVT share of cells | <= 35% | 10.5% of 139,224 | release1 project-checks (vt_share.sh) |
| scan chains within 2% | 16 chains | 1,633 flops each, 5 lockup latches; shift simulation passes | release1 project-checks |
| BIST over 25 macros | < 12,000 cycles | 2,662 cycles | release1 (bench mbist) |
| 18-subband report at two lanes | <= 20,000 cycles | 14,230 cycles | release1 (bench workload) |
| coverage | 90% lines and branches | 99.3%, 98.0% | release1 |
| mutants caught | 85% all, 70% control | 96.7%, 75% | release1 |
| router DRC, deck DRC, LVS | 0, clean | 0, clean (sampled windows; no device LVS in the kit) | release1 |
| die area and aspect | <= 60,263 um2, 1.485 to 1.515 | 60,263 um2, 1.489 | release1 (goals) |
| workload power at TT | | 148.7 mW | release1 |
| hold buffers | | 8,182 (21,353 before the chains were ordered by clock leaf) | runs/pd_6_scan_hold.rst |
| synthesized cells | about 120,000 planned at LANES = 2, the value nearest the asked-for 82,000 | 120,460 | runs/synth_count.rst |

The RTL is frozen (doc/spec.rst, RTL freeze), and the outline is fixed: die
299.592 x 201.150 um (60,263 um2), core 295.272 x 196.830 um.

Closed: the whole sign-off with the outline goals, the project's target scripts,
the scan link hold fix (runs/pd_6_scan_hold.rst), input hold at the pins, the
hand-off views for every mode and corner (committed under handoff/ and compared
by every whole run), the integration notes (doc/integration.rst), RTL freeze, the
outline, and release 1.0 with its notes (doc/release.rst).

Open, none of it a failing check: the macros have typical timing only, so paths
through them are estimates at SS and FF. Six mutants survive, each with the reason
in doc/test.rst that no input at the ports shows it. About 7,800 hold buffers remain
on functional paths. Split after the release (runs/pd_7_func_hold.rst), 5,062 of them
pad the 2,885 shadow-to-broadcast copies of the Gram register. These copies have no
logic and cross between two clock gates, where the clock derate below the shared clock
path and the local skew come to 14.5 ps of effective skew at FF. The fixes named there
were not tried, since the layout is released. The bist view at SS gives core_clk
a minimum_period of 681.2 ps, over the 680 ps clock, though sign-off met setup there;
`make handoff-trace` traced it to the read clock mux's gating check, which meets
setup by 13.7 ps and which the view writer counts into the period (666.8 ps without
it; runs/signoff_release1.rst). The flat SDCs are written with the input drivers, so
their core_clk reference register at SS differs from the views' `.ref` files. CI
takes 53 to 62 minutes on a clean clone, above its aim of 30, because the sign-off
command's constraint audit of the routed layout alone takes 45 to 52.

## Documents

- doc/spec.rst: the specification, with sizing, floorplan, clocking and power
- doc/interface.rst: ports, registers, TAP, BIST, resets, and the outcome where
  requests meet
- doc/numerics.rst: every width, rounding and tie of the arithmetic
- doc/datapath.rst, doc/lane.rst, doc/control.rst: unit notes
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the modem top needs
- doc/release.rst: release 1.0, its views, targets and open items
- runs/: run records and the table of runs
- tools/README.rst: the tools, their versions and which runs each step

## Tools needed

The sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD, Verilator, Python 3, GNU
make, and the team's synthesis, layout, simulation and equivalence tools
listed in tools/README.rst.

## Test

The test command, which CI runs through .ci/run, is:

    make ci

It runs two halves side by side. One runs the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check with its failing
twin, and the hold split summary on its two bad inputs. The other runs the flow at full size to the final routed layout with its ECO and
GDS, and then the early sign-off check, the floorplan and scan check, the layout
sign-off subsets (routing, and constraints, placement, macros, grid and slack),
equivalence of the final netlist, and the scan shift simulation with its failing twin.
A subset fails on anything that signoff/pending does not list. `make ci` passed on
fresh clones with an empty build folder and an empty HOME: in 52.6 minutes at commit
4920470 and in 62 minutes at commit b6306c9. Most of that time is the sign-off
command's constraint audit of the routed layout, whose subset took 2,690 s and 3,104 s
in the two runs. Both fresh builds' final DEFs were byte for byte that of layout
flow12, signed off in runs full6 and release1.

`make signoff` builds the final layout and the hand-off views, runs the whole
sign-off (56 minutes with `SIGNOFF_ARGS="--release -j 10"` in run release1) and then `make
project-checks` (27 minutes in run release1), the project's own target scripts on the
same layout: floorplan and scan chains, core_clk insertion delay, SLVT share, static IR
drop with the bumps, the four-state reset check, the scan shift simulation,
equivalence and the hand-off views, each with a target that shows it failing on a bad
input (`checks-bad`, `xcheck-bad`, `scan-sim-bad`, `handoff-check-bad`). It fails if
either part fails. `make handoff` writes the views for the modem top into
build/handoff, and `make handoff-commit` copies the text views into handoff/, which
every whole run compares with the views just built (doc/integration.rst).
