Synthesis timing, runs 1 to 7
=============================

All runs are flat synthesis at LANES = 2 and 680 ps with the project's
synthesis script, at the slow corner, before layout. The worst slack is the
synthesis tool's own estimate (ideal clocks, wires by fan-out).

The first run, on the RTL as first integrated, missed by 846 ps on the beam
pass's top-four insertion. With one path that far out, synthesis relaxes the
whole clock, so every other unit came out slow as well (an OpenSTA pass on the
same netlist without wire estimates gave -513 ps in the beam pass, -371 ps
into the Gram shadow, -251 ps in the rotators and -227 ps in the lanes).

Run 3 showed that the latest paths all started at core_rst_n. The reset
synchronizer's test-mode bypass was a mux after its two flops, so the pin
reached every synchronous reset in the core, and the 680 ps bound on the pin
covered the whole tree. Moving the bypass onto the flops' own set and clear
(run diag4) put the clock back in reach. The other fixes were plain
pipelining and earlier decoding:

* beam pass: each new power compared with all four kept entries at once, the
  insertion one cycle later, the digit decode in its own stage, the trace sum
  pipelined,
* rotator: three stages with the product in carry-save form between them,
* projection: result ports registered before the shadow, every select
  decoded a cycle early into its own flops,
* lanes and selector: selects decoded from a registered index rather than
  from slot_start, rpt_ready applied per byte.

The new rotator was also compared with the old one on 5 million random and
corner inputs for all six lags, with no difference, and every unit bench
passed after each step.

====  ========  ==========  ===========  ==========================================
run   cells     registers   worst (ps)   worst endpoint
====  ========  ==========  ===========  ==========================================
1     116,732   24,130      -846.3       u_beam_pass.kept_power (clock relaxed)
2     116,975   24,314      -493.6       gen_lane[1].u_lane.level_q (clock relaxed)
3     119,083   25,953      -518.9       u_projection.u_diag.contribution (relaxed)
4     123,114   26,264      -125.7       u_projection rotator main_im
7     120,223   26,191      -70.3        u_projection.u_diag rotator low_carry_im
aim   120,285   26,191      +4.3         u_projection rotator low_carry_im
====  ========  ==========  ===========  ==========================================

After run 7, 217 endpoints were still below zero, nearly all in the
projection, between -70 and 0 ps, while OpenSTA without wire estimates gave
every unit positive slack (projection +60 ps, lanes +81 ps). Synthesis trims
each adder until its layout estimate just meets the period, so we set it to
aim at 93% of the period (last row), which costs 62 cells.

Not checked here: layout timing of this RTL (see the flow runs), LANES = 4
synthesis, and the top-level testbench, which was rerun separately.
