Release run release3: SIGNOFF PASS with the release bars, layout flow17
=======================================================================

The release run ``release3`` of release 1.2 was made on a fresh clone of commit f8afdee
with an empty build folder and HOME unchanged:

    make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 10" SIGNOFF_OUT=build/signoff/release3

``make signoff`` built the layout from the RTL (synthesis, floorplan with the fixed
outline, placement, clock tree, hold repair, routing, the ECO rounds, the spare stage and
the GDS with its dates zeroed), wrote the hand-off views, ran ``signoff run
signoff/timpani_pmi.toml --release`` and then ``make project-checks`` on the same layout.
It ran for 80 minutes, from 14:29 to 15:49 UTC, and ended with exit status 0.

The fresh build's ECO DEF had MD5 b7d87112b3175ba3613ae5243069d1a9 (flow16's, the frozen
check's start) and its final DEF 5268cdca0b97cd871c5007e042ebc670, the same bytes as
layout flow17, on which the whole run full10 had passed and written runs/signoff.csv.
Every figure of the sign-off report equals full10's, and the ``record`` check compared them
with that file and passed.

Verdict::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: lock, antenna, levels, faults

The report says ``release: true`` and lists no check as not run. signoff/pending lists
nothing. The lock check was not applicable in this clone, because the clone was made in a
folder with no copy of the locked limits beside it to compare with; release2's clone had
one. The locked files of commit f8afdee are those that ``signoff run --only lock`` passed
on in the working clone and in full10.

Lines from the sign-off report::

    frozen           9 of 9 items passed; cells_added 2091, cells_removed 0, cells_resized 0,
                     cells_moved 0, nets_rerouted 683
    rebuilt          25 of 25 items passed (every committed view compared with the one just built)
    goals            5 of 5 items passed (die_area_um2 60263, die_aspect 1.4894)
    record           18 of 18 items passed
    setup            0.027991 ns worst (SS)
    hold             0.006657 ns worst (FF, every mode)
    drop/VDD         1.7151 % (at most 2.4)
    power            149.167 mW total at TT on the workload
    cells            120,460 synthesized, 136,007 placed

Lines from ``make project-checks`` on the same layout, each equal to full10's::

    ok: fixed outline: die 299.592 x 201.150 um (60263 um2), core 2.160, 2.160-297.432, 198.990 um
    ok: 16 scan chains of 1633 to 1633 flops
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
    SPARES PASS

Each project check's failing twin failed as it must, the spare report on the layout
without group 5 and the GDS date script on a cut GDS among them.

The built views that stay out of the repository:

=====================  ============  ================================================================
file                   bytes         SHA-256
=====================  ============  ================================================================
``timpani_pmi.gds``    183,494,202   6935476e5790f719077a90ff61d826b00a3a85e34eddd4746366ed51551edcd4
``timpani_pmi.spef``   180,308,353   f99c4ce0f14915e538e9d63a491e7fc9a98ed67036d408290ce6287241403f1a
``timpani_pmi.v``      18,382,316    28e765096fe44f71735ed6cac77b0f761e383e597b3d4c05692aaff2a23fe5aa
=====================  ============  ================================================================

The three files have the same SHA-256 as those that the working clone built for full10
about an hour earlier. The GDS now repeats because its date records are zeroed after the
merge (runs/pd_9_spares.rst, GDS stream), so its hash identifies the layout.
