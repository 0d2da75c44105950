Whole run full10: SIGNOFF PASS with --record, layout flow17
===========================================================

The whole run ``full10`` was made in the working clone at commit deeea6a, on layout
flow17 (final DEF MD5 5268cdca0b97cd871c5007e042ebc670; its ECO DEF, the frozen check's
start, has flow16's MD5 b7d87112b3175ba3613ae5243069d1a9), built by ``make final`` from the
committed files of commit 8bd1a07:

    make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 10"

Its output folder build/signoff/full was renamed full10 afterwards.

The sign-off command ran from 13:33 to 14:28 UTC (55 minutes), with ``make
clock-insertion`` beside it for part of the time, and then ``make project-checks``
(16 minutes). The
sign-off command wrote runs/signoff.csv, committed as f8afdee. The run before it, full9
on the 127 groups of an 18 um planning reach, was stopped after 30 minutes and kept no
record (runs/pd_9_spares.rst).

Verdict::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: antenna, levels, faults, record

Lines from the sign-off report of full10::

    frozen           9 of 9 items passed: ports, netlist, clock_tree, logic, placement, pins,
                     pin_order, outline 0 changes each, the spares excepted
                     cells_added 2091, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 683
    rebuilt          25 of 25 items passed (every committed view compared with the one just built)
    goals            5 of 5 items passed (die_area_um2 60263, die_aspect 1.4894)
    setup/func/SS    0.027991 ns (at least 0), rpt_ready to u_selector.rpt_data_n_q[22]$_DFFE_PP_/D
    hold/func/FF     0.006657 ns (at least 0), u_gram_reg.gen_shadow[110].term_inverted[11]$_DFF_P_/QN
                     to u_gram_reg.gen_shadow[110].term_inverted[10]$_DFF_P_/SI
    tree/func        26467 clock pins
    slew/func/TT     41.079 ps (at most 60), spare_069_flop_1/CLK; 0 of 26442 pins over
    drop/VDD         1.7151 % (at most 2.4), 12 mV at clkbuf_5_3__f_core_clk_tree (282.042, 28.89)
    drop/VSS         1.3877 % (at most 2.4), 9.71 mV at clock_macro_buffer_0 (262.44, 166.86)
    power            149.2 mW on the run test=workload, mode func, corner TT (149.167 in report.json)
    mutants          96.667 % all (29 of 30), 75 % control (15 of 20)
    coverage         lines 99.31 %, branches 98.018 %
    cells            120,460 synthesized, 136,007 placed, cell area 22,748 um2
    routing          0 of 155921 signal nets open, 0 violations, 0 shorts

Lines from ``make project-checks`` on the same layout::

    ok: fixed outline: die 299.592 x 201.150 um (60263 um2), core 2.160, 2.160-297.432, 198.990 um
    ok: 16 scan chains of 1633 to 1633 flops
    func slow: core_clk insertion delay 262.1 to 376.6 ps over 25983 sinks, limit 380 ps, pass
    capture slow: core_clk insertion delay 262.1 to 376.6 ps over 25983 sinks, limit 380 ps, pass
    SLVT share 12.3% of 136007 cells is within the limit of 35%: pass
    VDD: worst drop 13.33 mV, 1.90% of 0.70 V (limit 2.40%) pass
    VSS: worst drop 9.57 mV, 1.37% of 0.70 V (limit 2.40%) pass
    XCHECK PASS
    SCAN PASS: 16 chains, 27152 bits compared, scan_out held low outside shift
    Verdict: EQUIVALENT (exit 0)
    HANDOFF PASS
    bist: core_clk minimum period up to 662.9 ps, clock period 680.0 ps
    func_fast: largest input hold requirement -13.9 ps at cov_data[67] from the reference register
    groups 123, spare cells 2091 (1.54% of 136007 placed cells), area 283.3 um2
    group           123     10.4     18.3     19.2     20.0
    clock gate      123     10.4     18.4     19.9     20.0
    SPARES PASS

Each project check's failing twin failed as it must: insertion at a 300 ps limit, SLVT
share at 5%, a short chain, a die 1.08 um wider than the fixed outline, the four-state
reset check without the core reset, the scan shift simulation on a short chain file and a
cut scan input, check_handoff.py and compare_views.py on their twelve bad inputs, the
spare report on the final DEF without group 5, and the GDS date script on a GDS cut short.
The whole target took 71 minutes.

The spare flops are among the 25,983 insertion sinks (25,737 in full8), and the four-state
reset check, the scan shift simulation and equivalence ran on the netlist with the spares.

Power split of the run (``make power-split POWER_RUN=build/signoff/full10
POWER_BASE=build/signoff/full8``)::

    spare flops                          sequential          246      0.290
    spare clock gates                    combinational       123      0.044
    spare gates and ties                 combinational      1722      0.002
    clock tree buffers                   clock              1976     15.538
    spare leaf load (leaf drivers' rise) clock               170      0.206
    spares, all (spare lines above)                         2091      0.542
    sign-off groups: clock 15.929, sequential 39.631, combinational 46.081, macros 47.526, total 149.167 mW
    power_split: the split adds up to sign-off's groups

The total misses 1.1's 148.614 mW plus the spare line by 0.011 mW; runs/pd_9_spares.rst
gives the split of the rest.
