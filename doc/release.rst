Release 1.0
===========

Release 1.0 of Timpani-PMI is commit 8b74a21, tagged ``v1.0``. It is the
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
