Whole run full8: SIGNOFF PASS with --record, layout flow16
==========================================================

The whole run ``full8`` was made in the working clone at commit 6fcbec6, on layout
flow16 (final DEF MD5 b7d87112b3175ba3613ae5243069d1a9, built by ``make final`` from
the committed files of commit c80d79a):

    make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 10" SIGNOFF_OUT=build/signoff/full8

It took 72 minutes from 06:50 to 08:02 UTC: 56 for the sign-off command and 16 for
``make project-checks``, with ``make clock-insertion`` running beside it for part of
the time. It ended with exit status 0. The sign-off command wrote runs/signoff.csv
(``record``: "16 figures were written to runs/signoff.csv, not compared"), committed as
792c37a.

Verdict::

    SIGNOFF PASS timpani_pmi: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run before it, full7 on layout flow15, ended SIGNOFF FAIL on one check, clocks,
with every other check passed; its record was not kept::

    fail slew/func/TT: 81.179 ps (at most 60), u_report_buf.u_clock_mux.core_enable$_DFF_N_/CLK; 1 of 26196 pins over

flow16 mends it (runs/pd_8_gram_copies.rst, Read clock mux).

Lines from the sign-off report of full8::

    rebuilt          25 of 25 items passed (every committed view compared with the one just built)
    goals            5 of 5 items passed (die_area_um2 60263, die_aspect 1.4894)
    setup/func/SS    0.028843 ns (at least 0), rpt_ready to u_selector.rpt_data_n_q[22]$_DFFE_PP_/D
    hold             0.006587 ns worst (FF, every mode)
    slew/func/TT     24.455 ps (at most 60), gen_lane[1].u_lane.u_det0.partial_q[88]$_DFF_P_/CLK; 0 of 26196 pins over
    drop/VDD         1.7054 % (at most 2.4), 11.9 mV at clkbuf_5_3__f_core_clk_tree (282.042, 28.89)
    drop/VSS         1.3827 % (at most 2.4), 9.68 mV at clock_macro_buffer_0 (262.44, 166.86)
    power            148.614 mW total at TT on the workload, 47.525 mW of it in the macros
    mutants          96.667 % all (29 of 30), 75 % control (15 of 20)
    coverage         lines 99.31 %, branches 98.018 %
    cells            120,460 synthesized, 133,916 placed, cell area 22,464 um2
    routing          0 router violations, 0 deck violations (126 of 630 windows)

Lines from ``make project-checks`` on the same layout::

    ok: fixed outline: die 299.592 x 201.150 um (60263 um2), core 2.160, 2.160-297.432, 198.990 um
    ok: 16 scan chains of 1633 to 1633 flops
    func slow: core_clk insertion delay 262.1 to 376.6 ps over 25737 sinks, limit 380 ps, pass
    capture slow: core_clk insertion delay 262.1 to 376.6 ps over 25737 sinks, limit 380 ps, pass
    SLVT share 12.5% of 133916 cells is within the limit of 35%: pass
    VDD: worst drop 13.20 mV, 1.89% of 0.70 V (limit 2.40%) pass
    VSS: worst drop 9.51 mV, 1.36% of 0.70 V (limit 2.40%) pass
    XCHECK PASS
    SCAN PASS: 16 chains, 27152 bits compared, scan_out held low outside shift
    Verdict: EQUIVALENT (exit 0)
    HANDOFF PASS
    bist: core_clk minimum period up to 661.2 ps, clock period 680.0 ps
    func_fast: largest input hold requirement -13.8 ps at cov_data[67] from the reference register
    timpani_pmi_func.sdc: port budgets count from the reference registers of timpani_pmi_func_slow.ref

Each project check's failing twin failed as it must: insertion at a 300 ps limit, SLVT
share at 5%, a short chain, a die 1.08 um wider than the fixed outline, the four-state
reset check without the core reset, the scan shift simulation on a short chain file and a
cut scan input, and check_handoff.py and compare_views.py on all twelve bad inputs (two of
them new: a bist view with core_clk's minimum period planted at 690 ps, and a func SDC
with one budget on another register).

The project's own IR check reads 1.89% on VDD where sign-off reads 1.71%: it spreads
a vectorless activity of 0.2 (158.5 mW) where sign-off takes the simulated workload.

Power split of the run (``make power-split POWER_RUN=build/signoff/full8``)::

    clock tree buffers    1976 cells   15.539 mW
    clock gates            222 cells    0.182 mW
    flops                26191 cells   39.327 mW
    hold buffers          2836 cells    0.344 mW
    repair buffers        7747 cells    7.908 mW
    logic                94514 cells   37.740 mW
    sign-off groups: clock 15.723, sequential 39.334, combinational 46.032, macros 47.525, total 148.614 mW
    power_split: the split adds up to sign-off's groups
