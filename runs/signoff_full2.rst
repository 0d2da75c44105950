First whole sign-off run
========================

We ran the sign-off command whole (``signoff run signoff/timpani_pmi.toml``)
on the routed full-size layout of the pipelined RTL at commit ab733bd, in all
five modes at SS, TT and FF. The layout (our run ``flow8``) was made with
the flow scripts as they stood while the power-grid and clock work of the
pd runs was still in progress, so its grid and macro clock buffers are those
of layout-5 rather than layout-7, and the IR check was fed at the M9 pin
shapes, not yet at the bumps. The run took 95 minutes with four jobs.

Verdict: SIGNOFF FAIL, with 24 checks passing and five failing::

    FAIL  mutants      22 of 30 caught (73%, bar 85%); control 13 of 20 (65%, bar 70%)
    FAIL  crossings    reset/trst_n: stage 1 of 2 (u_tap_ctrl.bist_req) must feed one flip-flop ...
    FAIL  slack        hold/shift/SS: -0.09333 ns, u_ahb_regs.buf_hold_ack to u_search_ctrl.u_hold_ack_sync.stage1; 41 of 53691
                       output_hold/shift: -5 to -14 ps to scan_out[12]
                       hold/bist/FF: -0.023748 ns, u_report_buf.u_ram.bist_addr_q[2] to u_macro/raddr_in[2]; 4 endpoints
    FAIL  electrical   port_buffers: 16 ports meet logic with no buffer: scan_out[0] ...
    ERROR record       runs/signoff.csv has no row
    figures: bench_report_cycles=14230 bench_bist_cycles=2662 synth_cells=120460 core_area_um2=58118
             cell_area_um2=23619 power_mw=149.22 setup_slack_ns=0.015841 hold_slack_ns=-0.09333

Passing: lock, design, bench (all twelve runs), coverage (90% lines and
branches), gatesim (synthesized and final netlists, random and all-ones
starts), size, structure, equiv, rtl (91 of 81,788 points rest on random
cycles), placement, macros, grid, routing, lvs, drc (on 126 of 630 windows),
power, ir, parasitics, corners, electrical except port buffers, clocks,
sdc, constrained, exceptions, goals.

Diagnosis and next fixes:

* Setup is met in every mode and corner (worst +15.8 ps). Every hold miss is
  in a test mode. In shift the two clocks are one tester clock, while the
  layout's repair timed them apart, so a core-to-AHB handshake flop pair got
  no hold buffer. The flow's repair SDC should time shift as sign-off does.
  In bist the report buffer's read clock is core_clk only through the mux,
  which layout repair never saw selected.
* scan_out leaves its gating logic straight to the port. A port buffer at
  each scan output removes both the electrical miss and the output hold miss.
* The TAP reset was drafted as a synchronizer reset; it is now listed as an
  asynchronous IEEE 1149.1 reset with its reason, to be confirmed by the
  next run.
* The mutant survivors each need a directed test (see signoff/pending).

====================  ========================  ========================
figure                first layout (layout-0)   this run
====================  ========================  ========================
cells (synthesized)   116,975                   120,460
setup WNS             -18.7 ps (global route)   +15.8 ps (extracted, SS)
hold WNS              +5.7 ps                   -93.3 ps (shift only)
router DRC            0                         0
power                 856 mW vectorless         149.2 mW, workload
====================  ========================  ========================
