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

The design is **signed off** at its targets: the whole sign-off run `full6`
(runs/signoff_full6.rst) at commit 5e3f480 ended **SIGNOFF PASS**, with 29 checks
passing and five not applicable, on the routed full-size layout flow12 in all five
modes (func, shift, capture, bist, tap) at SS, TT and FF, including the outline goals
and the committed hand-off views. signoff/pending is empty, and the run's figures
stand in runs/signoff.csv. Every figure below comes from that run on that layout, or
from the project's target scripts on the same layout where the run names
`project-checks`.

| target | limit | measured | run |
|---|---|---|---|
| setup, all modes, SS/TT/FF | >= 0 | +17.4 ps worst | signoff full6 |
| hold, all modes, SS/TT/FF | >= 0 | +8.7 ps worst | signoff full6 |
| input hold at the pins, no driver, min input delay 0 | <= 0 ps need | -13.6 ps largest, every view | project-checks (check_handoff.py) |
| static IR drop per rail | <= 2.4% | 1.71% VDD, 1.43% VSS (bump sources) | signoff full6 |
| core_clk insertion delay, func and capture | <= 380 ps | 359.5 ps at SS | project-checks (check_insertion.tcl) |
| SLVT share of cells | <= 35% | 10.5% of 139,224 | project-checks (vt_share.sh) |
| scan chains within 2% | 16 chains | 1,633 flops each, 5 lockup latches; shift simulation passes | project-checks |
| BIST over 25 macros | < 12,000 cycles | 2,662 cycles | bench mbist, signoff full6 |
| 18-subband report at two lanes | <= 20,000 cycles | 14,230 cycles | bench workload, signoff full6 |
| coverage | 90% lines and branches | 99.3%, 98.0% | signoff full6 |
| mutants caught | 85% all, 70% control | 96.7%, 75% | signoff full6 |
| router DRC, deck DRC, LVS | 0, clean | 0, clean (sampled windows; no device LVS in the kit) | signoff full6 |
| die area and aspect | <= 60,263 um2, 1.485 to 1.515 | 60,263 um2, 1.489 | signoff full6 (goals) |
| workload power at TT | | 148.7 mW | signoff full6 |
| hold buffers | | 8,182 (21,353 before the chains were ordered by clock leaf) | runs/pd_6_scan_hold.rst |
| synthesized cells | about 120,000 planned at LANES = 2, the value nearest the asked-for 82,000 | 120,460 | runs/synth_count.rst |

The RTL is frozen (doc/spec.rst, RTL freeze), and the outline is fixed: die
299.592 x 201.150 um (60,263 um2), core 295.272 x 196.830 um.

Closed: the whole sign-off with the outline goals, the project's target scripts,
the scan link hold fix (runs/pd_6_scan_hold.rst), input hold at the pins, the
hand-off views for every mode and corner (committed under handoff/ and compared
by every whole run), RTL freeze and the outline.

Open, none of it a failing check: the macros have typical timing only, so paths
through them are estimates at SS and FF. Six mutants survive, each with the reason
in doc/test.rst that no input at the ports shows it. About 7,800 hold buffers remain
on functional paths and were not split by cause. CI takes about 42 minutes, above
its aim of 30, because the sign-off command's constraint audit of the routed layout
alone takes about 35.

## Documents

- doc/spec.rst: the specification, with sizing, floorplan, clocking and power
- doc/interface.rst: ports, registers, TAP, BIST, resets, and the outcome where
  requests meet
- doc/numerics.rst: every width, rounding and tie of the arithmetic
- doc/datapath.rst, doc/lane.rst, doc/control.rst: unit notes
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the modem top needs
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
lock,design,bench,coverage,mutants`, and the four-state reset check with its failing
twin. The other runs the flow at full size to the final routed layout with its ECO and
GDS, and then the early sign-off check, the floorplan and scan check, the layout
sign-off subsets (routing, and constraints, placement, macros, grid and slack),
equivalence of the final netlist, and the scan shift simulation with its failing twin.
A subset fails on anything that signoff/pending does not list. `make ci` passed on a
fresh clone of commit 3f67b39 with an empty build folder and an empty HOME in 42.5
minutes, and the fresh build's final DEF was byte for byte the one signed off in run
full4.

`make signoff` builds the final layout and the hand-off views, runs the whole
sign-off (55 minutes with `SIGNOFF_ARGS=-j10` in run full6) and then `make
project-checks` (about 30 minutes), the project's own target scripts on the
same layout: floorplan and scan chains, core_clk insertion delay, SLVT share, static IR
drop with the bumps, the four-state reset check, the scan shift simulation,
equivalence and the hand-off views, each with a target that shows it failing on a bad
input (`checks-bad`, `xcheck-bad`, `scan-sim-bad`, `handoff-check-bad`). It fails if
either part fails. `make handoff` writes the views for the modem top into
build/handoff, and `make handoff-commit` copies the text views into handoff/, which
every whole run compares with the views just built (doc/integration.rst).
