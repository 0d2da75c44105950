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

![Routed layout with the spare groups, layout flow17 of commit 8bd1a07](runs/timpani_pmi_small.png)

Routed layout with the spare groups (layout flow17, commit 8bd1a07; full size in
runs/timpani_pmi_final.png): covariance banks along the north and south edges,
accumulators and report buffer at the east end. runs/timpani_pmi_spares.png marks the 123
spare groups in red with their 20 um reach.

## Status

Release 1.2 is commit f8afdee (doc/release.rst). It is release 1.1's layout with 123 spare
groups of 17 cells in its base layers, put into free sites of the routed database after
the last ECO, so that a logic fix after the masks are made needs new metal only
(runs/pd_9_spares.rst). The RTL, testbench, outline, pins, bumps, LEF abstract, scan
chains, clock tree and hold repair are 1.1's: the flow rebuilt 1.1's ECO database byte for
byte, and sign-off's frozen check from it found 2,091 cells added and none moved, resized
or removed. The whole run `full10` (runs/signoff_full10.rst) on layout flow17 ended
**SIGNOFF PASS** with `--record` (30 passed) and wrote runs/signoff.csv; `make
project-checks` passed on the same layout. The release run `release3`
(runs/signoff_release3.rst) built commit f8afdee from a fresh clone with an empty build
folder, with the final DEF byte for byte flow17's and the GDS, SPEF and netlist of the same
SHA-256, and ended **SIGNOFF PASS** with `--release` (30 passed, the record compared),
and its project-checks passed; signoff/pending lists nothing. Every figure below comes
from run full10, from its sign-off report or, where the row names `project-checks`, from
the project's target scripts in the same run; release 1.1's figure (run full8) stands
beside it.

| target | limit | 1.2 (full10) | 1.1 (full8) |
|---|---|---|---|
| setup, all modes, SS/TT/FF | >= 0 | +28.0 ps worst | +28.8 ps |
| hold, all modes, SS/TT/FF | >= 0 | +6.7 ps worst | +6.6 ps |
| spare reach, every register and logic gate to the nearest group centre and to the nearest flop, clock gate, XOR and AOI | <= 20 um | 19.2 um to a group, 19.9 um to a clock gate at worst; 123 groups, 2,091 cells, 1.5% of placed cells (project-checks) | no spares |
| frozen from the ECO's database | no cell moved, resized or removed | 0, 0, 0; 2,091 added | n/a |
| hold buffers and cells in the final layout | at most 3,000 | 2,836 | 2,836 |
| placed cells | | 136,007 | 133,916 |
| workload power at TT | 1.1's 148.614 mW plus the spare line | **149.167 mW against 148.614 + 0.542 = 149.156 mW, missed by 0.011 mW** | 148.614 mW |
| other classes of the power split | within 0.1 mW of 1.1's | +0.007 mW at most (flops and latches) | |
| input hold at the pins, no driver, min input delay 0 | <= 0 ps need | -13.9 ps largest, every view (project-checks) | -13.8 ps |
| hand-off views' minimum period | <= clock period | core_clk 662.9 ps at most (project-checks) | 661.2 ps |
| static IR drop per rail | <= 2.4% | 1.72% VDD, 1.39% VSS | 1.71%, 1.38% |
| core_clk insertion delay, func and capture, spares counted | <= 380 ps | 262.1 to 376.6 ps at SS (project-checks) | 262.1 to 376.6 ps |
| SLVT share of cells | <= 35% | 12.3% of 136,007 (project-checks) | 12.5% |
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

Closed: the whole sign-off with the spares and the frozen check, the project's target
scripts with the spare report, every target of 1.1, the trace of 1.1's latest core_clk
sink and worst hold (runs/pd_9_spares.rst), a GDS stream that repeats byte for byte, the
CI time measured on a fresh clone, and release 1.2 with its notes.

Open, none of it a failing check:

- Workload power misses its 1.2 bar by 0.011 mW (0.007%). The spare line carries the
  spares' own cells and the rise of their leaf drivers (0.542 mW). Runs power16 and power17
  (power only, flow16 and flow17, `make power-delta`) put the other 10.4 uW on the slower
  clock edge at the other 2,874 clock pins of the spare leaf nets (5.8 uW) and on switching
  of nets whose capacitance the spares' new wires raised by coupling or rerouting
  (5.7 uW, 85.7 fF on 21,499 nets). Both come from the load and wire that the spares add,
  so no placement of them takes the rise to zero; no second layout was built for it
  (runs/pd_9_spares.rst, Power).
- The latest core_clk sink (376.6 ps, 3.4 ps under the cap) and the worst hold (+6.7 ps)
  are traced to the 1.1 clock change and the 9 ps repair margin. A fix (one tree buffer
  sized up, four hold cells, one dead tree buffer removed) was tried on a copy of flow16
  and gave 355.6 ps and +8.8 ps, but setup fell to +13.9 ps at a bank macro whose timing is
  typical only; it was not built, since this release keeps 1.1's closure.
- The macros have typical timing only, so paths through them are estimates at SS and FF.
  Six mutants survive, each with the reason in doc/test.rst that no input at the ports
  shows it.
- 321 of the 369 spare clock pins sit on leaves behind a functional clock gate, as most
  flops do; a fix that needs a free-running clock moves the pin in metal. The worst clock
  slew at TT is now 41.1 ps at a spare flop (24.5 ps in 1.1, limit 60 ps).
- CI takes 51.7 to 56.3 minutes on a fresh clone (runs ci13 and ci14), above its aim of
  30, most of it in the sign-off command's constraint audit of the routed layout.

Release 1.1 and 1.0 stay buildable from their commits: `git checkout 792c37a` (1.1) or
`git checkout 8b74a21` (1.0), then `make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j
10"` in a clone with an empty build folder, as runs release2 and release1 did
(runs/signoff_release2.rst, runs/signoff_release1.rst). The landed repository holds no
tags; each release is named by its commit.

## Documents

- doc/spec.rst: the specification, with sizing, floorplan, clocking and power
- doc/interface.rst: ports, registers, TAP, BIST, resets, and the outcome where
  requests meet
- doc/numerics.rst: every width, rounding and tie of the arithmetic
- doc/datapath.rst, doc/lane.rst, doc/control.rst: unit notes
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the modem top needs
- doc/release.rst: releases 1.2, 1.1 and 1.0, their views, targets and open items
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
its bad inputs. The other runs the flow at full size to the final routed layout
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
sign-off (55 minutes with `SIGNOFF_ARGS="--record -j 10"` in run full10) and then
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
cell by cell and by cause (runs/pd_9_spares.rst, Power). `make hold-margin` measures the hold repair margin on a layout and a sign-off run,
and `make scan-hold-split` and `make clock-group-arrivals` split the hold padding by cause
(runs/pd_8_gram_copies.rst).
