Release run release1: SIGNOFF PASS with the release bars, layout flow12
=======================================================================

The release run ``release1`` was made on a fresh clone of commit 8b74a21 with an
empty build folder and HOME unchanged:

    make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 10" SIGNOFF_OUT=build/signoff/release1

``make signoff`` built the layout from the RTL (synthesis, floorplan, placement,
clock tree with the chains ordered by clock leaf, routing, the ECO and its GDS),
wrote the hand-off views, ran ``signoff run signoff/timpani_pmi.toml --release``
and then ``make project-checks`` on the same layout. It took 92 minutes from 21:20
to 22:52 UTC: 9 minutes for the layout and views, 56 for the sign-off command and
27 for the project's checks. It ended with exit status 0.

The fresh build's final DEF had MD5 7b603c995736f42028841ef1c83e7b40, the same
bytes as layout flow12, on which the whole run full6 had passed; every figure of
the sign-off report equals full6's, and the ``record`` check compared them with
runs/signoff.csv (written by full6) and passed. The release does not write that
file: ``signoff run signoff/timpani_pmi.toml --release --record`` on the release
clone stopped at once with "SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own". runs/signoff.csv is therefore left as
full6 wrote it, on the same layout with the same figures.

Verdict::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

The report says ``release: true`` and lists no check as not run. signoff/pending
is empty.

Lines from the sign-off report::

    rebuilt          25 of 25 items passed (every committed view compared with the one just built)
    goals            5 of 5 items passed (die_area_um2 60263, die_aspect 1.4894)
    record           18 of 18 items passed
    setup            0.017419 ns worst (SS in func, capture, bist and tap)
    hold             0.008691 ns worst (FF, every mode)
    drop/VDD         1.7059 % (at most 2.4), 11.9 mV at clkbuf_5_3__f_core_clk_tree (282.042, 28.89)
    drop/VSS         1.4289 % (at most 2.4), 10 mV at clock_macro_buffer_0 (262.44, 166.86)
    power            148.742 mW total at TT on the workload, 47.555 mW of it in the macros
    mutants          96.667 % all, 75 % control
    coverage         lines 99.31 %, branches 98.018 %
    cells            120,460 synthesized, 139,224 placed, cell area 22,940 um2
    routing          0 router violations, 0 deck violations

Lines from ``make project-checks`` on the same layout::

    ok: 16 scan chains of 1633 to 1633 flops
    func slow: core_clk insertion delay 304.6 to 359.5 ps over 25737 sinks, limit 380 ps, pass
    capture slow: core_clk insertion delay 304.6 to 359.5 ps over 25737 sinks, limit 380 ps, pass
    SLVT share 10.5% of 139224 cells is within the limit of 35%: pass
    VDD: worst drop 13.26 mV, 1.89% of 0.70 V (limit 2.40%) pass
    VSS: worst drop 9.83 mV, 1.40% of 0.70 V (limit 2.40%) pass
    XCHECK PASS
    SCAN PASS: 16 chains, 27152 bits compared, scan_out held low outside shift
    Verdict: EQUIVALENT (exit 0)
    HANDOFF PASS
    func_fast: largest input hold requirement -13.6 ps at ahb_hwdata[0] from the reference register
    bist_slow: ... minimum period ahb_clk 988.9 ps, core_clk 681.2 ps, tck 2082.9 ps

Each project check's failing twin failed as it must: insertion at a 300 ps limit,
SLVT share at 5%, a short chain, the four-state reset check without the core reset,
the scan shift simulation on a short chain file and a cut scan input, and
check_handoff.py and compare_views.py on all ten bad inputs.

The built views that stay out of the repository:

=====================  ============  ================================================================
file                   bytes         SHA-256
=====================  ============  ================================================================
``timpani_pmi.gds``    182,908,816   43ea6fb63151c59e72b751dc21fcf3a6e4815aff8280ce7259324b39e6d757a0
``timpani_pmi.spef``   181,237,714   9274a05a32c9dc59a5d3ab6bdb5741a59349589135467b7d2fe423a219d32930
``timpani_pmi.v``      18,609,676    440d1314acc1601f72b9ed98817d9085787edfedc3044281df1944fcdbb493c5
=====================  ============  ================================================================

Minimum period of the bist view at SS
-------------------------------------

The bist view at SS gives core_clk a minimum_period of 681.2 ps against the 680 ps
clock. ``make handoff-trace`` (commit 47c48c2, after the release) was run on the
release run's layout (``HANDOFF_SOURCE`` set to the release clone's ECO results)
and printed::

    Trace: core_clk period 680.00 ps, least period from register paths of one edge 666.84 ps
    Trace: core_clk rise to rise: worst setup slack 13.16 ps at u_projection.gen_unit[0].u_block.turned_re[0][13]$_DFF_P_/D
    Trace: core_clk fall to fall: no path
    Trace: core_clk rise to fall: worst setup slack 89.35 ps at u_report_buf.u_clock_mux.core_enable$_DFF_N_/D
    Trace: core_clk fall to rise: worst setup slack 13.69 ps at _157547_/A
    Trace: gating check at _157547_/A (AND2x2_ASAP7_75t_SL) from u_report_buf.u_clock_mux.core_enable$_DFF_N_: setup slack 13.69 ps
    Trace: model minimum_period of core_clk 681.17 ps as written, 666.84 ps without the gating check at _157547_

So the figure comes from the clock gating check of the report buffer's read clock
mux, which meets setup by 13.7 ps in the same session, and not from a path that
misses. In func the core_clk branch of that mux is held off by case analysis and
the view gives 666.8 ps. Three more sessions on the same layout, not committed,
changed one thing each before writing the view: the clock-to-clock exceptions
taken out (681.17 ps, unchanged), the mux's case analysis set as in func (666.84
ps), and pulse width checked (worst slack 261 ps). tools/README.rst has the tool's
side of it.
