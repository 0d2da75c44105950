Fourth whole sign-off run: SIGNOFF PASS
=======================================

The fourth whole run (``signoff run signoff/timpani_pmi.toml -j 10 --record``,
out folder ``full5``, 52 minutes) was made at commit 24a2452, with the new
full-scale vectors, on the same layout as run full4 (run flow10 with the ECO of
commit 030a5cf). It wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS timpani_pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the reports::

    setup            0.022589 ns worst, all modes at SS, TT and FF
    hold             0.005829 ns worst
    drop/VDD         1.7093 % (at most 2.4)
    drop/VSS         1.3926 % (at most 2.4)
    mutants all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    mutants control  75 % (at least 70), 15 of 20 caught
    coverage         lines 99.31 %, branches 98.018 % (at least 90)
    power total      149.8 mW on the run test=workload, mode func, corner TT

Every figure equals run full4's except the mutants, where 5 and 6 are now
caught. What the run leaves out is as in full4: typical-only macro timing
(estimates at SS and FF), LVS without devices, and DRC on sampled windows. The
project's target scripts were not run again, since the layout did not change;
their figures are those of full4's layout.
