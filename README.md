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

![Routed layout after the ECO, layout flow16 of commit c80d79a](runs/timpani_pmi_small.png)

Routed layout after the ECO (layout flow16, commit c80d79a; full size in
runs/timpani_pmi_final.png): covariance banks along the north and south edges,
accumulators and report buffer at the east end.

## Status

Release 1.1 is commit 792c37a (doc/release.rst). It keeps release 1.0's RTL,
testbench, outline, pins and bumps, and changes the clock tree and the hold repair:
the Gram register's broadcast clock gates are brought forward on the tree, hold
repair uses the kit's hold cells HB2xp67 to HB4xp67, the repair margin is measured
(9 ps), and the read clock mux's enable register is clocked from an early tree net
(runs/pd_8_gram_copies.rst). The whole run `full8` (runs/signoff_full8.rst) on
layout flow16 ended **SIGNOFF PASS** with `--record` and wrote runs/signoff.csv;
`make project-checks` passed on the same layout. The release run `release2`
(runs/signoff_release2.rst) built commit 792c37a from a fresh clone with an empty build
folder, with the final DEF byte for byte flow16's, and ended **SIGNOFF PASS** with
`--release` (30 passed, the record compared), and its project-checks passed;
signoff/pending lists nothing. Every
figure below comes from run full8, from its sign-off report or, where the row
names `project-checks`, from the project's target scripts in the same run, unless
the row names another run; release 1.0's figure (run release1) stands beside it.

| target | limit | 1.1 (full8) | 1.0 (release1) |
|---|---|---|---|
| setup, all modes, SS/TT/FF | >= 0 | +28.8 ps worst | +17.4 ps |
| hold, all modes, SS/TT/FF | >= 0 | +6.6 ps worst | +8.7 ps |
| hold buffers and cells in the final layout | at most 3,000 | 2,836 | 8,182 |
| placed cells | | 133,916 | 139,224 |
| workload power at TT | not above 148.7 mW | 148.6 mW | 148.7 mW |
| input hold at the pins, no driver, min input delay 0 | <= 0 ps need | -13.8 ps largest, every view (project-checks) | -13.6 ps |
| hand-off views' minimum period | <= clock period | core_clk 661.2 ps at most (project-checks) | 681.2 ps in bist at SS |
| static IR drop per rail | <= 2.4% | 1.71% VDD, 1.38% VSS | 1.71%, 1.43% |
| core_clk insertion delay, func and capture | <= 380 ps | 262.1 to 376.6 ps at SS (project-checks) | 304.6 to 359.5 ps |
| SLVT share of cells | <= 35% | 12.5% of 133,916 (project-checks) | 10.5% |
| scan chains within 2% | 16 chains | 16 x 1,633, shift simulation passes (project-checks) | same |
| BIST over 25 macros | < 12,000 cycles | 2,662 cycles | same |
| 18-subband report at two lanes | <= 20,000 cycles | 14,230 cycles | same |
| coverage | 90% lines and branches | 99.3%, 98.0% | same |
| mutants caught | 85% all, 70% control | 96.7%, 75% | same |
| router DRC, deck DRC, LVS | 0, clean | 0, clean (sampled windows; no device LVS in the kit) | same |
| die area and aspect | <= 60,263 um2, 1.485 to 1.515 | 60,263 um2, 1.489 | same |
| synthesized cells | about 120,000 planned at LANES = 2 | 120,460 | same |

The RTL is frozen (doc/spec.rst, RTL freeze), and the outline is fixed in the
floorplan script: die 299.592 x 201.150 um (60,263 um2), core 295.272 x 196.830 um.

Closed: the whole sign-off with the outline goals, the project's target scripts,
the hold-buffer target (2,836 against at most 3,000), workload power not above
1.0's, the measured repair margin, hand-off views with no minimum period above the
clock's and flat SDCs on the `.ref` files' reference registers, and release 1.1
with its notes.

Open, none of it a failing check: the macros have typical timing only, so paths
through them are estimates at SS and FF. Six mutants survive, each with the reason
in doc/test.rst that no input at the ports shows it. Hold slack fell from +8.7 to
+6.6 ps and the latest core_clk sink is 17.1 ps later than in 1.0 (376.6 ps against
the 380 ps cap); neither was traced to its cause. 152 Gram copies and 239 new
broadcast-to-lane ends still take hold cells (runs/pd_8_gram_copies.rst). CI takes
53 to 62 minutes on a clean clone (release 1.0's figure; not measured again), above
its aim of 30, because the sign-off command's constraint audit of the routed layout
alone takes 45 to 52.

Release 1.0 stays buildable from its commit: `git checkout 8b74a21`, then `make
signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 10"` in a clone with an empty build
folder, as run release1 did (runs/signoff_release1.rst). The landed repository
holds no tags; each release is named by its commit.

## Documents

- doc/spec.rst: the specification, with sizing, floorplan, clocking and power
- doc/interface.rst: ports, registers, TAP, BIST, resets, and the outcome where
  requests meet
- doc/numerics.rst: every width, rounding and tie of the arithmetic
- doc/datapath.rst, doc/lane.rst, doc/control.rst: unit notes
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the modem top needs
- doc/release.rst: releases 1.1 and 1.0, their views, targets and open items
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
twin, and the hold split summary, the power split and the hold margin script each on
its two bad inputs. The other runs the flow at full size to the final routed layout
with its ECO and GDS, and then the early sign-off check, the floorplan and scan check,
the layout sign-off subsets (routing, and constraints, placement, macros, grid and
slack), equivalence of the final netlist, and the scan shift simulation with its
failing twin. A subset fails on anything that signoff/pending does not list. `make ci`
passed on fresh clones of release 1.0-era commits with an empty build folder and an
empty HOME, in 52.6 minutes at commit 4920470 and in 62 minutes at commit b6306c9,
most of it in the sign-off command's constraint audit of the routed layout (2,690 s
and 3,104 s). It was not run again on a fresh clone for release 1.1; the release run
release2 built the same layout from a fresh clone (doc/release.rst).

`make signoff` builds the final layout and the hand-off views, runs the whole
sign-off (56 minutes with `SIGNOFF_ARGS="--record -j 10"` in run full8) and then
`make project-checks` (16 minutes in run full8), the project's own target scripts on the
same layout: floorplan and scan chains, core_clk insertion delay, SLVT share, static IR
drop with the bumps, the four-state reset check, the scan shift simulation,
equivalence and the hand-off views (every minimum period within its clock's, the flat
SDCs on the `.ref` registers), each with a target that shows it failing on a bad
input (`checks-bad`, `xcheck-bad`, `scan-sim-bad`, `handoff-check-bad`). It fails if
either part fails. `make handoff` writes the views for the modem top into
build/handoff, and `make handoff-commit` copies the text views into handoff/, which
every whole run compares with the views just built (doc/integration.rst). `make
power-split POWER_RUN=build/signoff/NAME` splits a whole run's workload power by kind of
cell, `make hold-margin` measures the hold repair margin on a layout and a sign-off run,
and `make scan-hold-split` and `make clock-group-arrivals` split the hold padding by cause
(runs/pd_8_gram_copies.rst).
