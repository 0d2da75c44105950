Release run release2: SIGNOFF PASS with the release bars, layout flow16
=======================================================================

The release run ``release2`` of release 1.1 was made on a fresh clone of commit 792c37a
with an empty build folder and HOME unchanged:

    make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 10" SIGNOFF_OUT=build/signoff/release2

``make signoff`` built the layout from the RTL (synthesis, floorplan with the fixed
outline, placement, clock tree with the broadcast gates brought forward and the chains
ordered by clock leaf, hold repair with the hold cells, routing, the ECO and its GDS),
wrote the hand-off views, ran ``signoff run signoff/timpani_pmi.toml --release`` and then
``make project-checks`` on the same layout. It ran for 82 minutes, from 07:48 to 09:10 UTC: 9 minutes for
the layout and views, 48 for the sign-off command and 25 for the project's checks. It
ended with exit status 0.

The fresh build's final DEF had MD5 b7d87112b3175ba3613ae5243069d1a9, the same bytes as
layout flow16, on which the whole run full8 had passed and written runs/signoff.csv. Every
figure of the sign-off report equals full8's, and the ``record`` check compared them with
that file and passed.

Verdict::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

The report says ``release: true`` and lists no check as not run. signoff/pending lists
nothing.

Lines from the sign-off report::

    rebuilt          25 of 25 items passed (every committed view compared with the one just built)
    goals            5 of 5 items passed (die_area_um2 60263, die_aspect 1.4894)
    record           18 of 18 items passed
    setup            0.028843 ns worst (SS)
    hold             0.006587 ns worst (FF, every mode)
    drop/VDD         1.7054 % (at most 2.4)
    drop/VSS         1.3827 % (at most 2.4)
    power            148.614 mW total at TT on the workload
    cells            120,460 synthesized, 133,916 placed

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

Each project check's failing twin failed as it must, the insertion, SLVT share and
floorplan checks (a short chain and a wider die among them), and check_handoff.py and
compare_views.py on all twelve bad inputs.

The built views that stay out of the repository:

=====================  ============  ================================================================
file                   bytes         SHA-256
=====================  ============  ================================================================
``timpani_pmi.gds``    182,224,938   da9839c2a271b949a11ed491f246124c85efb34d0866321c41a7a20e1f271f2b
``timpani_pmi.spef``   179,436,490   a68248ba85a28faf247c8d1dc37e78977b7ef40bf072ea8b556569a0ba15869f
``timpani_pmi.v``      18,199,540    8b0b7644001ef244fb7388be2a7a03ba142822ec4043ebb94d086e7448ddb4cc
=====================  ============  ================================================================

A GDS streamed again from the same DEF need not have the same hash: flow12 rebuilt in
this session, with its DEF byte for byte release1's, gave a GDS with SHA-256 e920b566...
against release1's 43ea6fb6...; why was not traced (a GDS header can hold dates). The final
DEF is the figure that was compared.
