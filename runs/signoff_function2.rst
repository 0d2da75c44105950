Function checks on the new full-scale vectors
=============================================

Two requests were added to the full-scale case to catch mutants 5 and 6 of the
sign-off's draw (doc/test.rst, Mutant checks). The RTL and the layout did not
change, so we ran the function checks again rather than a whole run:
``signoff run signoff/timpani_pmi.toml -j 10 --only
lock,design,bench,coverage,mutants,gatesim --out build/signoff/function2`` at
commit ac68fca, 14 minutes. The netlists were those of run full4 (synthesis, and
the final netlist of run flow10 with the ECO of commit 030a5cf).

Verdict::

    PASS  lock, design, bench, coverage, mutants, gatesim
    SIGNOFF PARTIAL timpani_pmi (not signed off): 6 passed

Lines from the report::

    mutants all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    mutants control  75 % (at least 70), 15 of 20 caught
    coverage         lines 99.31 %, branches 98.018 % (at least 90)
    gatesim          24 of 24: every run on both netlists, from seeds 1 to 3 and all ones
    figures          bench_report_cycles=14230 bench_bist_cycles=2662

=================  ==================  ==================
figure             run full4           this run
=================  ==================  ==================
mutants, all       90 %, 27 of 30      96.7 %, 29 of 30
mutants, control   75 %, 15 of 20      75 %, 15 of 20
survivors          5, 6, 19 and five   19 and five
                   control (8)         control (6)
coverage           99.31 %, 98.02 %    99.31 %, 98.02 %
=================  ==================  ==================

The six survivors (19, 93, 94, 98, 102, 103) are the ones that doc/test.rst
gives reasons for. A trial check with core_clk at 20 ns that fetched each
newest report as soon as REPORT_COUNT allowed passed with and without mutant
94, and was not kept. This run is not a sign-off: the layout checks stand on
run full4.
