Whole run full12: SIGNOFF PASS with --record, layout flow19
===========================================================

The whole run ``full12`` was made in the working clone at commit 2ba4826 (the hand-off
views of flow19), on layout flow19 (final DEF MD5 d153486eea1c18a0775e64d3d382001a), built
by ``make final`` from the committed files of commit 971717e:

    make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 10" SIGNOFF_OUT=build/signoff/full12

The sign-off command ran from 00:56 to 01:53 UTC (57 minutes), with ``make
clock-insertion`` beside it for part of the time, and then ``make project-checks``. It wrote
runs/signoff.csv. The run before it, full11 on flow18, failed the electrical check alone
(runs/pd_10_power.rst) and its project checks were stopped.

Verdict::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: antenna, levels, faults, record

Lines from the sign-off report of full12::

    rebuilt          25 of 25 items passed (every committed view compared with the one just built)
    frozen           9 of 9 items passed: ports, netlist, clock_tree, logic, placement, pins,
                     pin_order, outline 0 changes each, the spares excepted
                     cells_added 2227, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 731
    setup/func/SS    0.020109 ns (at least 0), rpt_ready to u_selector.state_q[0]$_DFFE_PP_/D
    hold/func/FF     0.007829 ns (at least 0), gen_lane[0].u_lane.g_acc1.u_acc1.bist_clear_q$_DFF_P_/QN
                     to u_search_ctrl.buf_hold$_DFFE_PP_/SI
    tree/func        26483 clock pins
    slew/func/TT     47.87 ps (at most 60), u_cov_store.gen_bank[11].u_ram.bist_expect_q$_DFF_P_/CLK; 0 of 26458 pins over
    electrical       slew/func/SS: 0 pins over (at most 0.32 ns)
    drop/VDD         1.4897 % (at most 2.4), 10.4 mV at clock_macro_buffer_5 (263.034, 33.75)
    drop/VSS         1.2123 % (at most 2.4), 8.49 mV at hold37311 (270.648, 166.86)
    power            144.3 mW on the run test=workload, mode func, corner TT (144.315 in report.json)
    mutants          96.667 % all (29 of 30), 75 % control (15 of 20)
    coverage         lines 99.31 %, branches 98.018 %
    cells            120,460 synthesized, 134,940 placed, cell area 22,405 um2
    routing          0 of 154748 signal nets open, 0 violations, 0 shorts

Lines from ``make project-checks`` on the same layout::

    ok: fixed outline: die 299.592 x 201.150 um (60263 um2), core 2.160, 2.160-297.432, 198.990 um
    ok: 16 scan chains of 1633 to 1633 flops
    func slow: core_clk insertion delay 247.0 to 357.4 ps over 25999 sinks, limit 380 ps, pass
    capture slow: core_clk insertion delay 247.0 to 357.4 ps over 25999 sinks, limit 380 ps, pass
    SLVT share 6.9% of 134940 cells is within the limit of 35%: pass
    VDD: worst drop 11.49 mV, 1.64% of 0.70 V (limit 2.40%) pass
    VSS: worst drop 8.66 mV, 1.24% of 0.70 V (limit 2.40%) pass
    XCHECK PASS
    SCAN PASS: 16 chains, 27152 bits compared, scan_out held low outside shift
    Verdict: EQUIVALENT (exit 0)
    HANDOFF PASS
    bist: core_clk minimum period up to 661.4 ps, clock period 680.0 ps
    func_fast: largest input hold requirement -14.1 ps at ahb_hwdata[4] from the reference register
    groups 131, spare cells 2227 (1.65% of 134940 placed cells), area 301.8 um2
    group           131     10.0     17.3     18.4     20.0
    clock gate      131     10.0     17.4     18.6     20.0
    SPARES PASS

Each project check's failing twin failed as it must: insertion at a 300 ps limit, SLVT
share at 5%, a short chain, a die wider than the fixed outline, the four-state reset check
without the core reset, the scan shift simulation on a short chain file and a cut scan
input, check_handoff.py on its bad inputs, the spare report on the final DEF without group
5, and the GDS date script on a GDS cut short. The project's IR script reads 1.64% and
1.24% where sign-off reads 1.49% and 1.21%; both are under 2.4%.
