Release 1.1
===========

Release 1.1 of Timpani-PMI is commit 792c37a. It is release 1.0's block, with the same
RTL, testbench, vectors, macro models, outline, pins, bumps, LEF abstract and scan chain
order, laid out again to recover the area that the hold repair spent: layout flow16, 133,916
cells after layout (139,224 in 1.0), 120,460 synthesized at LANES = 2, on the same die of
299.592 x 201.150 um. The testbench and its vectors are locked and were not changed.

The whole run ``full8`` on flow16 (``make signoff SIGNOFF_ARGS="--record -j 10"``,
commit 6fcbec6, runs/signoff_full8.rst) ended SIGNOFF PASS with 29 checks passed, wrote
runs/signoff.csv, and ``make project-checks`` passed on the same layout. The release run
``release2`` built everything from a fresh clone of commit 792c37a with an empty build
folder (``make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 10"
SIGNOFF_OUT=build/signoff/release2``, runs/signoff_release2.rst). The fresh build's final
DEF was byte for byte that of layout flow16 (MD5 b7d87112b3175ba3613ae5243069d1a9), every
figure of its sign-off report equals full8's, and its ``record`` check compared them with
runs/signoff.csv and passed. The report says ``release: true`` and lists no check as not
run. ``make project-checks`` passed on the same layout, with the same figures as full8's.
The run took 82 minutes: 9 for the layout and views, 48 for the sign-off command and 25
for the project's checks.

Verdict of release2::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

What changed since 1.0, and why
-------------------------------

- The floorplan takes the die and core as fixed figures instead of deriving them from the
  netlist's area at 63% (review R11-5), so a netlist change can't move the outline that
  the top placed. On the unchanged netlist the layout was flow12's byte for byte.
- After the clock tree each of the Gram register's 24 broadcast gates moves to a net of the
  tree that clocks its flops 20 ps before the shadow flops that feed them, but not before
  148 ps at FF. In 1.0 the 2,885 shadow-to-broadcast copies took 5,062 of the 8,182 hold
  buffers; in flow16 152 copies take 212 (runs/pd_8_gram_copies.rst; R11-1, R11-2).
- Hold repair pads with the kit's hold cells HB2xp67 to HB4xp67, with every buffer barred
  while it runs; setup repair keeps them barred. The platform bars all ``*xp*`` cells, the
  hold cells among those of weak drive and hard pin access; the router left no violation
  at any of them.
- The hold repair margin is 9 ps, measured: the 0.1% tail of routed less global-route hold
  slack at the ends near the margin (3.7 ps) plus the ECO's 5 ps (R11-3). The 8 ps hold
  uncertainty stays in every mode and corner.
- The read clock mux's enable register, which the tree had clocked at a leaf while the
  mux's AND takes core_clk from the root, is clocked from the earliest tree net within
  40 um of it. The bist view at SS gave core_clk a minimum_period of 681.2 ps in 1.0;
  every view now gives at most 661.2 ps, and check_handoff.py fails on a view above its
  clock's period.
- The flat SDCs are written without input drivers, as the views are, so their reference
  registers are those of the ``.ref`` files; check_handoff.py fails where they differ.
- The router's clean-up frees a wider reach around a persistent marker each round.

Figures of both releases
------------------------

====================================  ==============================  ===========================  ===========================
target                                limit                           1.1 (full8)                  1.0 (release1)
====================================  ==============================  ===========================  ===========================
setup, all modes, SS/TT/FF            >= 0                            +28.8 ps at SS               +17.4 ps at SS
hold, all modes, SS/TT/FF             >= 0                            +6.6 ps at FF                +8.7 ps at FF
hold buffers and cells, final layout  at most 3,000 (1.1's target)    2,836                        8,182
placed cells                          falls by what was removed       133,916                      139,224
cell area                                                             22,464.5 um2                 22,940.2 um2
workload power at TT                  not above 1.0's                 148.61 mW                    148.74 mW
input hold at the pins, no driver     no need at min input delay 0    -13.8 ps at worst            -13.6 ps at worst
views' minimum period                 at most the clock's period      661.2 ps (core_clk)          681.2 ps (bist, SS)
static IR drop per rail               <= 2.4%                         1.71% VDD, 1.38% VSS         1.71% VDD, 1.43% VSS
core_clk insertion, func and capture  <= 380 ps                       262.1 to 376.6 ps at SS      304.6 to 359.5 ps at SS
SLVT share                            <= 35% of cells                 12.5% of 133,916             10.5% of 139,224
scan chains                           16, within 2%                   16 x 1,633, shift passes     16 x 1,633, shift passes
memory BIST, 25 macros                < 12,000 core_clk cycles        2,662 cycles                 2,662 cycles
18-subband report                     <= 20,000 core_clk cycles       14,230 cycles                14,230 cycles
coverage, lines and branches          >= 90%                          99.3%, 98.0%                 99.3%, 98.0%
mutants caught, all and control       >= 85%, >= 70%                  96.7%, 75%                   96.7%, 75%
equivalence, final netlist to RTL     proved                          EQUIVALENT                   EQUIVALENT
router DRC, deck DRC, LVS             0, clean                        0, clean                     0, clean
die area, aspect                      <= 60,263 um2, 1.485 to 1.515   60,263 um2, 1.489            60,263 um2, 1.489
synthesized cells                     about 120,000 at LANES = 2      120,460                      120,460
====================================  ==============================  ===========================  ===========================

The 1.1 figures come from full8 and its project-checks; release2 rebuilt the same layout
byte for byte, with the same sign-off figures. The power split of both (runs/pd_8_gram_copies.rst):

==========================  ===============  ===============
mW (cells)                  1.0, release1    1.1, full8
==========================  ===============  ===============
clock tree buffers          15.539 (1,976)   15.539 (1,976)
clock gates                 0.180 (222)      0.182 (222)
flops and latches           39.292 (26,196)  39.334 (26,196)
hold buffers and cells      0.546 (8,182)    0.344 (2,836)
repair buffers              7.934 (7,763)    7.908 (7,747)
port buffers                0.035 (316)      0.042 (425)
logic                       37.660 (94,569)  37.740 (94,514)
macros                      47.555           47.525
total                       148.742          148.614
==========================  ===============  ===============

Views of release 1.1
--------------------

The views are made as for 1.0 (below), from layout flow16, and committed under
``handoff/`` (commit 6fcbec6); the release run compared each with the one it had just
built. The built views of the release run:

=====================  ============  ================================================================
file                   bytes         SHA-256
=====================  ============  ================================================================
``timpani_pmi.gds``    182,224,938   da9839c2a271b949a11ed491f246124c85efb34d0866321c41a7a20e1f271f2b
``timpani_pmi.spef``   179,436,490   a68248ba85a28faf247c8d1dc37e78977b7ef40bf072ea8b556569a0ba15869f
``timpani_pmi.v``      18,199,540    8b0b7644001ef244fb7388be2a7a03ba142822ec4043ebb94d086e7448ddb4cc
=====================  ============  ================================================================

Review of the release 1.1 plan
------------------------------

The findings R11-1 to R11-5 and what answers each are in doc/design_review.rst (Release
1.1 plan review):

======  ===============================================  ====================================
id      finding                                          answered by
======  ===============================================  ====================================
R11-1   a shared clock buffer takes back only the        clock arrivals at the gates on the
        derate above the gates                           1.0 tree; split of every trial
R11-2   delaying the shadow side moves hold onto the     split of flow16, both classes
        shadow D pins
R11-3   a margin from the GRT-to-routed spread alone     ``make hold-margin`` on release1's
        leaves ends to the ECO                           databases and sign-off
R11-4   a clock change can cost more power than the      power split of release1, power14
        hold buffers save                                and full8
R11-5   a die derived from area moves with the netlist   fixed outline; goals in full8 and
                                                         release2
======  ===============================================  ====================================

Open items of release 1.1
-------------------------

Nothing is open on either pending list. None of these is a failing check:

- The SRAM macros have typical timing views only, so every figure through them at SS and
  FF is an estimate. LVS compares without devices, and the deck DRC runs on sampled
  windows.
- Six mutants survive; doc/test.rst gives for each the reason that no port input shows it.
- Hold slack fell from +8.7 to +6.6 ps at FF, and the latest core_clk sink is 17.1 ps later
  than in 1.0 (376.6 ps at SS, 3.4 ps under the cap). Neither was traced to its cause.
- 152 Gram copies still take 212 hold cells, and the broadcast flops, now clocked earlier,
  put 239 ends of the lanes' registers under the margin (176 cells). The projection-to-
  shadow ends grew from 36 to 69 with the shadow side left as built.
- CI took 53 to 62 minutes on clean clones of 1.0-era commits, against an aim of 30; it
  was not measured again for 1.1.

Release 1.0
===========

Release 1.0 of Timpani-PMI is commit 8b74a21. It is the
Type I multi-panel codebook search engine of a 5G handset modem, as one flat
ASAP7 hard block at 680 ps (1.47 GHz) at SS, 0.63 V, 100 C. The block takes
the per-subband covariance of 32 CSI-RS ports for up to 18 subbands on a
128-bit stream, searches the codebook for the rank, beam, layer-2 offset and
co-phases with the largest summed MMSE log-determinant, and sends a two-word
report on a 64-bit stream. An AHB-Lite slave carries configuration and report
readback, and an IEEE 1149.1 TAP starts memory BIST over the 25 SRAM macros.
The release layout is flow12: 139,224 cells after layout, 120,460
synthesized at LANES = 2, on a die of 299.592 x 201.150 um.

The release run ``release1`` built everything from a fresh clone of that
commit with an empty build folder (``make signoff NUM_CORES=8
SIGNOFF_ARGS="--release -j 10" SIGNOFF_OUT=build/signoff/release1``), ran
``signoff run signoff/timpani_pmi.toml --release`` and then ``make
project-checks`` on the same layout (runs/signoff_release1.rst). The fresh
build's final DEF was byte for byte that of layout flow12 (MD5
7b603c995736f42028841ef1c83e7b40), on which the whole run full6 had passed.

Verdict::

    SIGNOFF PASS timpani_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

Views
-----

The views come from the release layout. ``make handoff`` writes them into
``build/handoff`` and ``make handoff-commit`` copies the text views into
``handoff/``. The release run compared every committed text view with the one
it had just built (sign-off check ``rebuilt``). doc/integration.rst tells how
each is written and used.

=====================================  =========  ==========================================
view                                   committed  source
=====================================  =========  ==========================================
LEF abstract ``timpani_pmi.lef``       yes        final database, every layer blocked
Liberty by mode and corner             yes        one session a mode and corner, no drivers
(func, shift, bist; capture and tap
use func's)
clock reference ``.ref`` by mode and   yes        the port budgets' reference registers
corner
flat SDC by mode                       yes        sign-off constraints, written flat at SS
scan chain order ``scan_chains.tsv``   yes        chain order after the clock tree
GDS, SPEF, netlist                     no         built by ``make handoff`` (below)
=====================================  =========  ==========================================

The built views of the release run:

=====================  ============  ================================================================
file                   bytes         SHA-256
=====================  ============  ================================================================
``timpani_pmi.gds``    182,908,816   43ea6fb63151c59e72b751dc21fcf3a6e4815aff8280ce7259324b39e6d757a0
``timpani_pmi.spef``   181,237,714   9274a05a32c9dc59a5d3ab6bdb5741a59349589135467b7d2fe423a219d32930
``timpani_pmi.v``      18,609,676    440d1314acc1601f72b9ed98817d9085787edfedc3044281df1944fcdbb493c5
=====================  ============  ================================================================

Targets
-------

======================================  =================================  =====================================  ============================
target                                  limit                              release figure                         run
======================================  =================================  =====================================  ============================
setup, all modes, SS/TT/FF              >= 0                               +17.4 ps worst, at SS                  release1
hold, all modes, SS/TT/FF               >= 0                               +8.7 ps worst, at FF                   release1
input hold at the pins, no driver       no need at min input delay 0       -13.6 ps need at worst, every view     release1 project-checks
static IR drop per rail                 <= 2.4%                            1.71% VDD, 1.43% VSS                   release1
workload power at TT                    no limit                           148.7 mW, 47.6 mW of it in macros      release1
core_clk insertion, func and capture    <= 380 ps                          304.6 to 359.5 ps at SS                release1 project-checks
SLVT share                              <= 35% of cells                    10.5% of 139,224                       release1 project-checks
scan chains                             16, within 2%                      16 x 1,633, shift simulation passes    release1 project-checks
memory BIST, 25 macros                  < 12,000 core_clk cycles           2,662 cycles                           release1
18-subband report                       <= 20,000 core_clk cycles          14,230 cycles                          release1
coverage, lines and branches            >= 90%                             99.3%, 98.0%                           release1
mutants caught, all and control         >= 85%, >= 70%                     96.7%, 75%                             release1
equivalence, final netlist to RTL       proved                             EQUIVALENT                             release1 project-checks
router DRC, deck DRC, LVS               0, clean                           0, clean                               release1
die area, aspect                        <= 60,263 um2, 1.485 to 1.515      60,263 um2, 1.489                      release1
synthesized cells                       about 120,000 at LANES = 2         120,460                                release1
======================================  =================================  =====================================  ============================

Open items
----------

Nothing is open on either pending list. These limits of the release are
known and none is a failing check:

- The SRAM macros have typical timing views only, so every figure through
  them at SS and FF (in sign-off and in the hand-off views) is an estimate.
- LVS compares without devices, since the kit has no device LVS, and the
  deck DRC runs on sampled windows.
- The hand-off views carry the clock insertion of this layout; a top must
  balance to the figures of doc/integration.rst.
- Six mutants survive; doc/test.rst gives for each the reason that no port
  input shows it.
- About 7,800 hold buffers remain on functional paths. They were not split by
  cause at the release. The split made after it on the release run's
  databases (runs/pd_7_func_hold.rst) puts 5,062 of them on the Gram
  register's shadow-to-broadcast copies, which cross between two clock gates
  with 14.5 ps of effective skew at FF, most of it clock derate below the
  clock path that the two flops share.
- The bist view at SS gives core_clk a minimum_period of 681.2 ps, 1.2 ps
  over the 680 ps clock, although sign-off met setup in bist at SS with
  17.4 ps to spare. ``make handoff-trace``, added after the release in commit
  47c48c2 and run on the release run's layout, traced it to the clock gating
  check of the report buffer's read clock mux, which meets setup with
  13.7 ps at 680 ps and which the view writer counts into the minimum
  period; without that one check the figure is 666.8 ps, as in func
  (doc/integration.rst, Open items). The view is released as written.
- The flat SDCs are written with the input drivers, so their core_clk
  reference register at the slow corner differs from the one that the
  ``.ref`` files name for the views.
- CI takes 53 to 62 minutes on a clean clone against an aim of 30, because
  the sign-off command's constraint audit of the routed layout alone takes
  45 to 52 (``make ci`` on fresh clones of commits 4920470 and b6306c9,
  after the release).
