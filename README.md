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

![Routed layout of release 1.3, layout flow19 of commit 971717e](runs/timpani_pmi_small.png)

Routed layout of release 1.3 with its spare groups (layout flow19, commit 971717e; full
size in runs/timpani_pmi_final.png): covariance banks along the north and south edges,
accumulators and report buffer at the east end. runs/timpani_pmi_spares.png marks the 131
spare groups in red with their 20 um reach.

## Status

Release 1.3 is a new implementation of release 1.2's frozen RTL for lower power
(runs/pd_10_power.rst, doc/release.rst): the same RTL, function, outline, pins, bumps,
grid and LEF abstract, with every layer laid out again. Placement keeps no timing
buffers of its own, the clock tree's leaves aim at 55 ps at SS with the tree nets that
the moves after the tree loaded sized back, SLVT cells move to LVT and XOR2 and XNOR2 to
the xp5 size where 25 ps of setup slack stays on global routes, and the spare groups are
put back with their count derived again. Workload power at TT fell from 149.167 to
144.315 mW. The whole run `full12` (runs/signoff_full12.rst) on layout flow19 ended
**SIGNOFF PASS** with `--record` (30 passed) and wrote runs/signoff.csv, and `make
project-checks` passed on the same layout. The release run from a fresh clone with an empty build folder has not been made yet, so release 1.3 is not yet released (see Open). Every figure below comes from run
full12, from its sign-off report or, where the row names `project-checks` or another
target, from the project's own scripts on the same layout; release 1.2's figure (run
full10) stands beside it.

| target | limit | 1.3 (full12) | 1.2 (full10) |
|---|---|---|---|
| workload power at TT | at most 144.7 mW (3% under 1.2) | **144.315 mW** | 149.167 mW |
| each class of the power split | at most its 1.2 figure + 0.1 mW | met; spare flops +0.059 mW the most (runs/pd_10_power.rst) | n/a |
| setup, all modes, SS/TT/FF | at least +15 ps (1.2: >= 0) | +20.1 ps worst | +28.0 ps |
| hold, all modes, SS/TT/FF | >= 0 | +7.8 ps worst | +6.7 ps |
| hold buffers and cells in the final layout | at most 3,000 | 2,977 | 2,836 |
| core_clk insertion delay, func and capture, spares counted | at most 370 ps (cap 380) | 247.0 to 357.4 ps at SS (project-checks) | 262.1 to 376.6 ps |
| tree buffers without a load | none | none | 1 |
| clock slew at register clock pins, TT | <= 60 ps | 47.9 ps | 41.1 ps |
| spare reach, every register and logic gate to the nearest group centre and to the nearest flop, clock gate, XOR and AOI | <= 20 um | 18.4 um to a group, 19.4 um to a flop at worst; 131 groups, 2,227 cells, 1.7% of placed cells (project-checks) | 19.2 um, 19.9 um; 123 groups |
| frozen from the ECO's database | no cell moved, resized or removed | 0, 0, 0; 2,227 added | 0, 0, 0; 2,091 added |
| placed cells | | 134,965 | 136,007 |
| input hold at the pins, no driver, min input delay 0 | <= 0 ps need | -14.1 ps at worst (project-checks) | -13.9 ps |
| hand-off views' minimum period | <= clock period | 661.4 ps (core_clk) (project-checks) | 662.9 ps |
| static IR drop per rail | <= 2.4% | 1.49% VDD, 1.21% VSS | 1.72% VDD, 1.39% VSS |
| SLVT share of cells | <= 35% | 6.9% of 134,940 (project-checks) | 12.3% |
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

Closed: the power split of 1.2 by class, part, gate and cause, the 1.3 layout at every
1.3 target above, its whole sign-off with the frozen check from its ECO database, the
hand-off views with the LEF unchanged, and the project's target scripts.

Open, none of it a failing check:

- The release run of 1.3 from a fresh clone with an empty build folder (`make signoff`
  with `--release`) has not been made yet, so 1.3 is not released: the figures come from
  the working clone's run full12, and the GDS, SPEF and netlist hashes in doc/release.rst
  are those of its build. Release 1.2 (f8afdee) stays the last released commit.
- The broadcast gates' lead and floor, read again on the mended tree: 14 of 24 groups keep
  their 20 ps lead over their shadow flops, group 2 is 7.5 ps behind them and group 8 is
  0.8 ps under the 148 ps floor. Eight of the 15 tree nets that the moves loaded could not
  be brought back by sizing their drivers (clknet_leaf_22 31.5 ps late, clknet_leaf_8
  28.2 ps); hold is met at sign-off and the hold cells are 23 under their cap.
- 269 of the 393 spare clock pins sit on leaves behind a functional clock gate, where no
  free-running leaf has a sink within 10 um.
- Clock gating inferred by synthesis was not tried; the flops (39.3 mW) are now the largest
  share of the standard cells' power. No power estimate of our own was built: each change
  was judged on a power-only sign-off run of a routed trial, one trial a change.
- The macros have typical timing only, so paths through them are estimates at SS and FF.
  LVS runs without devices, and the deck DRC on sampled windows. Six mutants survive, each
  with the reason in doc/test.rst that no input at the ports shows it.
- CI has not been timed on a fresh clone of a 1.3 commit; it took 51.7 to 56.3 minutes on
  1.2 (runs ci13 and ci14), above its aim of 30.
- No limit misstates the requirements, and signoff/pending lists nothing.

Release 1.2, 1.1 and 1.0 stay buildable from their commits: `git checkout f8afdee` (1.2),
`git checkout 792c37a` (1.1) or `git checkout 8b74a21` (1.0), then `make signoff
NUM_CORES=8 SIGNOFF_ARGS="--release -j 10"` in a clone with an empty build folder, as runs
release3, release2 and release1 did (runs/signoff_release3.rst, runs/signoff_release2.rst,
runs/signoff_release1.rst). The landed repository holds no tags; each release is named by
its commit.

## Documents

- doc/spec.rst: the specification, with sizing, floorplan, clocking and power
- doc/interface.rst: ports, registers, TAP, BIST, resets, and the outcome where
  requests meet
- doc/numerics.rst: every width, rounding and tie of the arithmetic
- doc/datapath.rst, doc/lane.rst, doc/control.rst: unit notes
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the modem top needs
- doc/release.rst: releases 1.3, 1.2, 1.1 and 1.0, their views, targets and open items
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
twin, and the hold split summary, the power split, the power classes and the hold margin
script each on its bad inputs. The other runs the flow at full size to the final routed layout
with its ECO, spare groups and GDS, and then the early sign-off check, the floorplan and
scan check, the layout sign-off subsets (routing, and constraints, placement, macros, grid
and slack), equivalence of the final netlist, the scan shift simulation with its
failing twin, and the spare report and GDS date script on their bad inputs. A subset
fails on anything that signoff/pending does not list. `make ci` passed through .ci/run
on a fresh clone of commit be97228 (release 1.2 with its records) with an empty build
folder and an empty HOME in 3,102 s (51.7 minutes, run ci13), 2,456 s of it in the
sign-off command's constraint and SDC audit of the routed layout; no other run shared the
machine. At commit 9f97612 (with the power comparison) it passed in 3,380 s (56.3 minutes,
run ci14), 2,620 s of it in that audit, with only short scripts beside it. At commit ee7f037 (release 1.1) it took 3,887 s (run ci12) while other runs shared
the machine, and earlier clean-clone runs took 52.6 and 62 minutes.

`make signoff` builds the final layout and the hand-off views, runs the whole
sign-off (57 minutes with `SIGNOFF_ARGS="--record -j 10"` in run full12) and then
`make project-checks`, the project's own target scripts on the
same layout: floorplan and scan chains, core_clk insertion delay, SLVT share, static IR
drop with the bumps, the four-state reset check, the scan shift simulation,
equivalence, the hand-off views (every minimum period within its clock's, the flat
SDCs on the `.ref` registers) and the spare report (count, area, reach), each with a
target that shows it failing on a bad input (`checks-bad`, `xcheck-bad`, `scan-sim-bad`,
`handoff-check-bad`, `spares-bad`, and `gds-dates-bad` for the GDS date script). It fails if
either part fails. `make handoff` writes the views for the modem top into
build/handoff, and `make handoff-commit` copies the text views into handoff/, which
every whole run compares with the views just built (doc/integration.rst). `make
power-split POWER_RUN=build/signoff/NAME` splits a whole run's workload power by kind of
cell, and with `POWER_BASE=build/signoff/full8` (a run without spares) puts the spares'
leaf load into their line; `make power-delta POWER_RUN=... POWER_BASE=...` compares two runs
cell by cell and by cause (runs/pd_9_spares.rst, Power), and `make power-classes
POWER_RUN=...` splits a run further: the clock tree above and below the gates with each
gate's open share, flops by cell, repair buffers by cause, the parts of power, each VT,
and the largest cells and nets (runs/pd_10_power.rst). `make hold-margin` measures the hold repair margin on a layout and a sign-off run,
and `make scan-hold-split` and `make clock-group-arrivals` split the hold padding by cause
(runs/pd_8_gram_copies.rst).
