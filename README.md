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

![Routed layout, run flow8 at commit ab733bd](runs/timpani_pmi_small.png)

Routed layout (run flow8, commit ab733bd): covariance banks along the north and
south edges, accumulators and report buffer at the east end.

## Status

The design is **not signed off**. The first whole sign-off run (runs/signoff_full2.rst,
RTL at commit ab733bd, layout run flow8) ended SIGNOFF FAIL: setup is met in every
mode and corner, and the misses are hold in the shift and bist test modes, scan output
buffers, the mutant score and one crossing entry. Every open item stands in
signoff/pending with its figure. RTL freeze is not declared yet.

| target | limit | measured | run |
|---|---|---|---|
| setup, all modes, SS/TT/FF | >= 0 | +15.8 ps worst | signoff_full2 |
| hold, all modes, SS/TT/FF | >= 0 | -93.3 ps (shift), -23.7 ps (bist FF); func, capture, tap met | signoff_full2 |
| core_clk insertion delay, func and capture | <= 380 ps | 366.9 ps | pd layout-7 (check_insertion.tcl) |
| SLVT share of cells | <= 35% | 10.9% | pd layout-7 (vt_share.sh) |
| static IR drop per rail at the peak | <= 2.4% | 1.82% VDD, 1.36% VSS at 162.5 mW, bump sources (estimate) | pd layout-7 |
| scan chains within 2% | 16 chains | 1,515 to 1,516 flops, 6 lockup latches | scan-sim, flow8 |
| BIST over 25 macros | < 12,000 cycles | 2,662 cycles | bench mbist, signoff_full2 |
| 18-subband report at two lanes | <= 20,000 cycles | 14,230 cycles | bench workload, signoff_full2 |
| router DRC | 0 | 0 | signoff_full2 |
| workload power | | 149.2 mW | signoff_full2 |
| synthesized cells | about 82,000 | 120,460 (LANES = 2 is nearest) | runs/synth_count.rst |
| mutants caught | 85% all, 70% control | 73%, 65% | signoff_full2 |

Closed: function (bench, gate-level simulation, coverage, equivalence, RTL check),
placement, routing, DRC, LVS, grid, power, clocks, SDC and exception checks.
Open: test-mode hold, scan output buffers, mutant survivors, the crossing rerun,
the recorded figures, the hand-off views (LEF, Liberty, SPEF; `make handoff` does not
exist yet), and a whole run on the final scripts (the IR and insertion figures above
come from the later layout-7 and rest on typical-only macro views).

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

It runs the model's tests, `signoff run --only lock,design,bench,mutants`,
the four-state reset check, the flow at full size to the final routed layout,
the early sign-off check, the floorplan and scan check, the layout sign-off
subset (constraints, placement, macros, grid, routing, slack), equivalence of
the routed netlist, and the scan shift simulation. It takes well over the
30 minutes aimed at: the bench and mutant builds alone take about 20.
`make signoff` does not exist yet; the whole run above was started by hand.
