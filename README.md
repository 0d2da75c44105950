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

![Routed layout of layout flow20, commit 092af96](runs/timpani_pmi_small.png)

Routed layout with its spare groups (layout flow20, built from the files of commit 092af96;
full size in runs/timpani_pmi_final.png): covariance banks along the north and south edges,
accumulators and report buffer at the east end. runs/timpani_pmi_spares.png marks the 123
spare groups in red with their 20 um reach.

## Status

After release 1.3's layout (flow19, run full12), seven defects at the ports were shown by
failing tests and mended in the RTL (doc/design_review.rst, P-1 to P-7). cov_ready and
rpt_valid now fall with core_rst_n itself. The covariance port stays open from a request's
first beat to its last, and the core takes no request while a committed set is still to be
sent. The report buffer's read clock keeps running through a core reset, BIST runs while
ahb_rst_n is held, a core reset keeps the BIST pass bits, and readback judges a report not
yet written modulo 2^16 once REPORT_COUNT has wrapped. The block was laid out again with the
1.3 flow as layout flow20 (runs/signoff_full13.rst). The whole run `full13` on flow20 (at
commit 1473be9, with the layout built from the files of commit 092af96) ended
**SIGNOFF PASS** with `--record` (30 passed) and wrote runs/signoff.csv, and `make
project-checks` passed on the same layout. Every figure below comes from run full13, from
its sign-off report or, where the row names `project-checks` or another target, from the
project's own scripts on the same layout; flow19's figure (run full12) stands beside it.
The directed case kept_boundary and the twiddle probe came after full13 and change no RTL
or layout (doc/test.rst, Directed cases).

| target | limit | flow20 (full13) | flow19 (full12) |
|---|---|---|---|
| workload power at TT | at most 144.7 mW (3% under 1.2's 149.167) | **143.864 mW** | 144.315 mW |
| each class of the power split | at most its 1.2 figure + 0.1 mW | met but flops: 39.577 mW, 0.144 mW over (runs/signoff_full13.rst) | met |
| setup, all modes, SS/TT/FF | at least +15 ps | +25.2 ps worst | +20.1 ps |
| hold, all modes, SS/TT/FF | >= 0 | +6.1 ps worst | +7.8 ps |
| hold buffers and cells in the final layout | at most 3,000 | 2,198 | 2,977 |
| core_clk insertion delay, func and capture, spares counted | at most 370 ps (cap 380) | 198.1 to 347.9 ps at SS (project-checks) | 247.0 to 357.4 ps |
| tree buffers without a load | none | none (1,416 tree buffers, each with a load, read from the final DEF) | none |
| clock slew at register clock pins, TT | <= 60 ps | 45.7 ps | 47.9 ps |
| port register skew, core_clk, SS | <= 34 ps | 26.3 ps | not recorded |
| spare reach, every register and logic gate to the nearest group centre and to the nearest flop, clock gate, XOR and AOI | <= 20 um | 18.6 um to a group, 19.0 um to a flop or clock gate at worst; 123 groups, 2,091 cells, 1.55% of placed cells (project-checks) | 18.4 um, 19.4 um; 131 groups |
| frozen from the ECO's database | no cell moved, resized or removed | 0, 0, 0; 2,091 added | 0, 0, 0; 2,227 added |
| placed cells, sign-off's count | | 134,616 | 134,940 |
| input hold at the pins, no driver, min input delay 0 | <= 0 ps need | -12.4 ps at worst (project-checks) | -14.1 ps |
| hand-off views' minimum period | <= clock period | 662.2 ps (core_clk) (project-checks) | 661.4 ps |
| static IR drop per rail | <= 2.4% | 1.50% VDD, 1.26% VSS | 1.49% VDD, 1.21% VSS |
| SLVT share of cells | <= 35% | 6.0% of 134,616 (project-checks) | 6.9% |
| scan chains within 2% | 16 chains | 1,631 to 1,637 flops, shift simulation passes (project-checks) | 16 x 1,633 |
| BIST over 25 macros | < 12,000 cycles | 2,662 cycles | same |
| 18-subband report at two lanes | <= 20,000 cycles | 14,230 cycles | same |
| coverage | 90% lines and branches | 99.2%, 97.9% | 99.3%, 98.0% |
| mutants caught | 85% all, 70% control | 96.7%, 75% | same |
| router DRC, deck DRC, LVS | 0, clean | 0, clean (sampled windows; no device LVS in the kit) | same |
| die area and aspect | <= 60,263 um2, 1.485 to 1.515 | 60,263 um2, 1.489 | same |
| synthesized cells | about 120,000 planned at LANES = 2 | 121,167 | 120,460 |

The RTL was frozen for the first whole sign-off run, and every change since is a mend
entered in doc/design_review.rst with the test that shows it (doc/spec.rst, RTL freeze).
The outline is fixed in the floorplan script: die 299.592 x 201.150 um (60,263 um2), core
295.272 x 196.830 um.

Closed: the seven port defects, each with a test in the project's testbench that failed
before its mend and passes after it; flow20 at every target above but the flop class; its
whole sign-off with the frozen check from its ECO database; the hand-off views with the LEF
unchanged; and the project's target scripts.

Open:

- No release run from a fresh clone with an empty build folder was made on flow20, nor on
  1.3's flow19, so release 1.2 (f8afdee) stays the last released commit. The figures come
  from the working clone's runs.
- The flop class of the power split is 0.144 mW over its 1.3 bar (1.2's figure plus
  0.1 mW): 11 more flops from the mends, and 0.213 mW more on the same 24,120 gated flops on
  the tree built again; the rise was not split further. The total is under its target.
- tb/units/run_control.sh fails its lint of report_buf on two unused-bit warnings in the
  locked macro model tb/models/fakeregfile_64x64.sv, which the locked script does not
  allow; both files are locked. Every unit testbench passes.
- The broadcast gates' lead and floor on flow20's tree: 22 of 24 gates were brought
  forward, 9 of 24 groups keep their 20 ps lead over their shadow flops and none is under
  the 148 ps floor. 15 of the 20 tree nets that the moves loaded could not be brought back
  within 1 ps by sizing their drivers (clknet_leaf_81 17.3 ps late). Hold is met at
  sign-off with 802 hold cells under the cap.
- 228 of the 369 spare clock pins sit on leaves behind a functional clock gate, where no
  free-running leaf has a sink within 10 um.
- Clock gating inferred by synthesis was not tried, and no power estimate of our own was
  built: each 1.3 change was judged on a power-only sign-off run of a routed trial.
- The macros have typical timing only, so paths through them are estimates at SS and FF.
  LVS runs without devices, and the deck DRC on sampled windows. Six mutants survive, each
  with the reason in doc/test.rst that no input at the ports shows it.
- The beam pass's twiddle constants are pinned only in part. The directed case
  kept_boundary catches mutant twiddle_15137 (15137 weighed as 15649), which every run of
  design.json passes, but by the model 39 of the 62 one-digit changes of 16384, 15137,
  11585 and 6270 change no report of any case (runs/twiddle_probe.txt, from
  model/twiddle_probe.py); no RTL mutant or case was built for those 39.
- CI takes over its aim of 30 minutes: `make ci` passed through .ci/run on a fresh clone
  of commit 3e855a0 (with the directed cases) with an empty build folder and HOME in
  4,821 s (80.4 minutes, run ci16), 3,760 s of it in the sign-off command's constraint and
  SDC audit of the routed layout, against 3,955 s and 2,966 s at commit 5857e26 (run ci15).
  The directed cases take about 4 minutes of the other half; what lengthened the audit
  was not traced.
- No limit misstates the requirements, and signoff/pending lists nothing.

Release 1.2, 1.1 and 1.0 stay buildable from their commits: `git checkout f8afdee` (1.2),
`git checkout 792c37a` (1.1) or `git checkout 8b74a21` (1.0), then `make signoff
NUM_CORES=8 SIGNOFF_ARGS="--release -j 10"` in a clone with an empty build folder, as runs
release3, release2 and release1 did (runs/signoff_release3.rst, runs/signoff_release2.rst,
runs/signoff_release1.rst). The landed repository holds no tags; each release is named by
its commit. Release 1.3's layout flow19 rebuilds byte for byte with `make final NUM_CORES=8`
at commit 0054503 (final DEF MD5 d153486eea1c18a0775e64d3d382001a, run rebuild19); its
release run was never made.

## Documents

- doc/spec.rst: the specification, with sizing, floorplan, clocking and power
- doc/interface.rst: ports, registers, TAP, BIST, resets, and the outcome where
  requests meet
- doc/numerics.rst: every width, rounding and tie of the arithmetic
- doc/datapath.rst, doc/lane.rst, doc/control.rst: unit notes
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the modem top needs
- doc/release.rst: the port mends after 1.3 (not released), releases 1.3, 1.2, 1.1 and 1.0, their views, targets and open items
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
lock,design,bench,coverage,mutants`, the directed cases on the RTL and on the mutant they
were made for (`make directed-cases`, doc/test.rst), the four-state reset check with its
failing twin, and the hold split summary, the power split, the power classes and the hold margin
script each on its bad inputs. The other runs the flow at full size to the final routed layout
with its ECO, spare groups and GDS, and then the early sign-off check, the floorplan and
scan check, the layout sign-off subsets (routing, and constraints, placement, macros, grid
and slack), equivalence of the final netlist, the scan shift simulation with its
failing twin, and the spare report and GDS date script on their bad inputs. A subset
fails on anything that signoff/pending does not list. `make ci` passed through .ci/run
on a fresh clone of commit 3e855a0 (with the directed cases) with an empty build folder and
an empty HOME in 4,821 s (80.4 minutes, run ci16), 3,760 s of it in the sign-off
command's constraint and SDC audit, with no other run on the machine. On a fresh clone of
commit 5857e26 (layout flow20 with its records) with an empty build
folder and an empty HOME in 3,955 s (65.9 minutes, run ci15), 2,966 s of it in the
sign-off command's constraint and SDC audit, with `make clock-insertion` beside it for its
first 25 minutes. On a fresh clone of commit be97228 (release 1.2 with its records) it
passed in 3,102 s (51.7 minutes, run ci13), 2,456 s of it in that audit, with no other run
on the machine. At commit 9f97612 (with the power comparison) it passed in 3,380 s (56.3 minutes,
run ci14), 2,620 s of it in that audit, with only short scripts beside it. At commit ee7f037 (release 1.1) it took 3,887 s (run ci12) while other runs shared
the machine, and earlier clean-clone runs took 52.6 and 62 minutes.

`make signoff` builds the final layout and the hand-off views, runs the whole
sign-off (69 minutes with `SIGNOFF_ARGS="--record -j 10"` in run full13) and then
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
