Third whole sign-off run: SIGNOFF PASS
======================================

The third whole run (``make signoff SIGNOFF_ARGS="--record -j 5"``, out folder
``full4``, 76 minutes) was made at commit a59a9b7 on the layout that the
committed scripts build: run flow10 with the ECO of commit 030a5cf (port
buffers and the 5 ps hold margin), its DEF, netlist and SPEF, and the GDS
streamed from that DEF. The RTL is the frozen RTL, and the testbench is the one
with the BIST fault run (commit a89af6e). The run wrote ``runs/signoff.csv``.

Verdict::

    PASS  lock, placement, size, structure, design, grid, coverage, equiv, lvs,
          bench, crossings, parasitics, electrical, corners, slack, power, rtl,
          ir, macros, gatesim, routing, drc, mutants, exceptions, clocks,
          constrained, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF PASS timpani_pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the reports::

    setup/func/SS    0.024173 ns, u_projection.gen_unit[0].u_block.plain_im[2][4] to ...sums_im[0][19]
    setup/func/FF    0.15592 ns, rpt_ready to u_selector.rpt_data_n_q[22]
    hold/func/FF     0.005829 ns, gen_lane[1].u_lane.u_form_c10.partial_re_q[96] to
                     u_gram_reg.gen_broadcast[22].group_terms[170] (scan input)
    hold/shift/FF    0.005829 ns, the same end
    drop/VDD         1.7093 % (at most 2.4), 12 mV at clkbuf_5_3__f_core_clk_tree
    drop/VSS         1.3926 % (at most 2.4), 9.75 mV at clock_macro_buffer_0
    mutants all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control  75 % (at least 70), 15 of 20 caught
    coverage         lines 99.31 %, branches 98.02 % (at least 90)
    power total      149.8 mW on the run test=workload, mode func, corner TT

====================  ======================  ======================  ======================
figure                first run (full2)       second run (full3)      this run (full4)
====================  ======================  ======================  ======================
verdict               FAIL, 24 pass           FAIL, 25 pass           PASS, 28 pass
setup, worst          +15.8 ps                +22.6 ps                +22.6 ps
hold, worst           -93.3 ps (shift)        -2.2 ps (shift, FF)     +5.8 ps
mutants               73 %, control 65 %      90 %, control 75 %      90 %, control 75 %
port buffers missing  16 (scan_out)           1 (core_rst_n)          0
power, workload TT    149.2 mW                149.8 mW                149.8 mW
IR drop VDD / VSS     0.65 % (M9 pins)        1.71 % / 1.39 %         1.71 % / 1.39 %
cell utilization      about 68 %              68.1 %                  68.1 %
====================  ======================  ======================  ======================

What this run leaves out, as its notes say: the macros have typical timing
views only, so paths through them are estimates at SS and FF. ASAP7 has no
LVS deck, so LVS traced the GDS's metal to the cells' pins and extracted no
device. The DRC deck ran on 126 of the 630 windows of the die, and 153,184
markers of 15 rules that stock blocks also break were not judged. Shift mode
was not searched for crossings. Eight mutants survive, each listed with its
reason in doc/test.rst.

The project's own target scripts ran on the same layout (``make
project-checks``): insertion delay 305.3 to 357.7 ps at SS in func and
capture (limit 380), SLVT share 9.8% of 151,740 cells (limit 35%), the
floorplan and scan checks, IR drop with the bumps (1.91% VDD, 1.38% VSS at an
estimated 162.5 mW), the scan shift simulation (16 chains of 1,633 flops,
27,152 bits), equivalence of the final netlist and the hand-off views, and
every failing twin of these.
