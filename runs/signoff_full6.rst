Fifth whole sign-off run: SIGNOFF PASS on layout flow12
=======================================================

The fifth whole run (``signoff run signoff/timpani_pmi.toml --record -j 10``,
out folder ``full6``, 55 minutes) was made at commit 5e3f480 on layout flow12:
the chains ordered by clock leaf after the tree, and the ECO's input hold
rounds (run record pd_6_scan_hold). It is the first run with the copied outline
goals and with the committed hand-off views compared under ``[[rebuilt]]``. It
wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS timpani_pmi: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines from the reports::

    rebuilt          25 of 25 items passed
    goals            5 of 5 items passed (die_area_um2 60263, die_aspect 1.4894)
    setup            0.017419 ns worst, all modes at SS, TT and FF
    hold             0.008691 ns worst
    drop/VDD         1.7059 % (at most 2.4), 11.9 mV at clkbuf_5_3__f_core_clk_tree
    drop/VSS         1.4289 % (at most 2.4), 10 mV at clock_macro_buffer_0
    mutants all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    mutants control  75 % (at least 70), 15 of 20 caught
    coverage         lines 99.31 %, branches 98.018 % (at least 90)
    power total      148.7 mW on the run test=workload, mode func, corner TT
    cell area        22,940 um2 (23,923 in run full5)

==========================  ===============  ===============
figure                      full5 (flow10)   full6 (flow12)
==========================  ===============  ===============
worst setup                 +22.6 ps         +17.4 ps
worst hold                  +5.8 ps          +8.7 ps
workload power at TT        149.8 mW         148.7 mW
IR drop VDD / VSS           1.71% / 1.39%    1.71% / 1.43%
cell area                   23,923 um2       22,940 um2
wire length (sign-off)      1.105 m          1.154 m
checks passed               28               29 (rebuilt)
==========================  ===============  ===============

``make project-checks`` on the same layout is recorded in the README's
targets table. What the run leaves out is as before: typical-only macro
timing (estimates at SS and FF), LVS without devices, and DRC on sampled
windows.
