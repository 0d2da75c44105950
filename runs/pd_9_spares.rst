Release 1.2 layout: spare groups in the routed layout, the 1.1 figures traced
=============================================================================

Release 1.1 (commit 792c37a, run release2, layout flow16) held no spare cells. Layout
flow17 is flow16 with 123 spare groups put into its routed database after the last ECO
round: the flow rebuilt flow16 first, and its ECO DEF was flow16's final DEF byte for byte
(MD5 b7d87112b3175ba3613ae5243069d1a9), then the spare stage (``flow/spares.tcl``, planned
by ``scripts/spares.py``) added the groups in 4 minutes on 8 threads. Sign-off figures of
flow17 come from the whole run full10 (runs/signoff_full10.rst).

Spare groups
------------

The planner reads the ECO's DEF. It takes every placed register and logic gate (120,799;
clock tree, hold, repair, port and scan enable buffers aside) and the free sites under fill
and decap cells, puts group 0 beside the IDCODE version flops, and then adds groups greedily,
each at the 1 um bin with room for a group that covers the most registers and gates not yet
within the planning reach, and drops those that the others make redundant. The cells of a
group then take the free runs nearest its point, the clock gate and the AOI first. The
reach is measured from each register and gate centre to the nearest group centre and to the
nearest spare of each kind, on the planned places (before the stage ran):

==============  ======  =====  ==========  ====  =====  ====
planning reach  groups  group  clock gate  AOI   flop   XOR
==============  ======  =====  ==========  ====  =====  ====
17 um           142     17.4   18.3        17.8  18.1   17.8
18 um           127     18.2   19.6        18.8  19.7   18.6
19 um           123     19.2   19.9        19.7  19.8   19.5
20 um           108     20.8   21.0        20.8  21.1   20.8
==============  ======  =====  ==========  ====  =====  ====

The first plans put the larger cells first, and left the clock gate at 20.0 um for 18 um
and at 20.4 um for 19 um; placing the clock gate and the AOI first gave the rows above.
19 um is the largest planning reach that meets 20 um for every kind, so the layout carries
123 groups. The first reading of these figures was taken while the flow was still writing
the ECO's DEF, and put 19 um out of reach. A whole run (full9) on the 127 groups of 18 um
was stopped after 30 minutes when the figures were read again on the finished DEF. The
report on the
final DEF (``make spares-report``, which fails on a layout that misses; ``make spares-bad``
shows it failing on the final DEF without group 5):

.. code-block:: text

   groups 123, spare cells 2091 (1.54% of 136007 placed cells), area 283.3 um2
   reach over 120799 registers and logic gates, Manhattan, um:
   nearest       count     mean      99%    worst    limit
   group           123     10.4     18.3     19.2     20.0
   flop            246      9.8     17.8     19.8     20.0
   clock gate      123     10.4     18.4     19.9     20.0
   xor             246      9.9     17.8     19.5     20.0
   aoi             123     10.4     18.3     19.7     20.0
   IDCODE version bits dr_shift[31:28]: group 0 at 1.0 um

``runs/timpani_pmi_spares.png`` (``make layout-png``) shows the groups in red with their
20 um diamonds, and ``runs/spare_groups.tsv`` lists each group's centre.

The stage removed 2,631 fill and decap cells, placed the 2,091 spares in their sites and
1,908 new fill cells (``SPARE_FILL_*``) in what was left, made 246 tie nets, and hung the
246 flops and 123 clock gates on 170 core_clk leaf nets, at most 9 pins on one. A leaf net
whose registers meet hold by less than 15 ps takes no spare, because the added load delays
its capture edge. The median clock pin is 1.3 um from the nearest sink of its leaf, the
farthest 18.7 um. 321 of the 369 pins are on leaves behind a clock gate, as 94% of the
block's flops are. The router left no violation. The stage's own timing, with the flow's
extraction, at SS and FF in func:

==================  ==========  =========
                    before      after
==================  ==========  =========
worst setup slack   18.8 ps     17.1 ps
worst hold slack    8.3 ps      8.3 ps
==================  ==========  =========

Sign-off's frozen check in the whole run full10, started from the ECO's DEF, passed with
ports, netlist, clock tree, logic, placement, pins, pin order and outline kept and the
spares excepted by name:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 355 s
   cells_added 2091, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 683

Fill cells are not counted as cells there; an except entry for them was refused as matching
no change. 683 nets were routed again: the 246 tie nets, the 170 leaf nets and 267
neighbours that the router ripped up.

In full10 the worst clock slew at TT is 41.1 ps, at ``spare_069_flop_1/CLK``, against the
60 ps limit (24.5 ps in full8). Its leaf net, ``clknet_leaf_125_core_clk_tree``, took six
spare pins, three of them (group 113) about 18 um from the net's nearest sink because the
nearer leaf nets had less than 15 ps of hold slack, and the added wire slows the whole net.

Power
-----

``make power-split POWER_RUN=build/signoff/full10 POWER_BASE=build/signoff/full8`` splits
full10's workload power at TT, with the rise of each spare leaf's driver over full8 taken
out of the tree buffers into the spare line:

=============================  ===============  ===============  ========
mW (cells)                     1.1, full8       1.2, full10      change
=============================  ===============  ===============  ========
clock tree buffers             15.539 (1,976)   15.538 (1,976)   -0.001
clock gates                    0.182 (222)      0.182 (222)      0.000
flops and latches              39.334 (26,196)  39.341 (26,196)  +0.007
hold cells                     0.344 (2,836)    0.344 (2,836)    0.000
repair buffers                 7.908 (7,747)    7.909 (7,747)    +0.001
port buffers                   0.042 (425)      0.042 (425)      0.000
logic                          37.740 (94,514)  37.743 (94,514)  +0.003
macros                         47.525           47.526           +0.001
spare flops                                     0.290 (246)
spare clock gates                               0.044 (123)
spare gates and ties                            0.002 (1,722)
spare leaf load                                 0.206 (170)
spares, all                                     0.542
total                          148.614          149.167          +0.553
=============================  ===============  ===============  ========

Every class but the spares is within 0.1 mW of 1.1's. The total misses its bar by
0.011 mW: 148.614 + 0.542 = 149.156 mW against 149.167 mW.

Where the 0.011 mW comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two power-only sign-off runs at commit 73af718, with the flow rebuilt from an empty build
folder (final DEF MD5 5268cdca…, ECO DEF b7d87112…, as above), reproduce both totals:
power16 (``signoff run --only power`` with the ``flow`` variable pointed at a folder whose
final DEF is the ECO's, that is flow16) gave 148.614 mW, and power17 (the same on flow17)
149.167 mW with the split above. ``make power-delta POWER_RUN=build/signoff/power17
POWER_BASE=build/signoff/power16`` (``scripts/power_delta.py``) compares the two runs cell
by cell; every cell but the spares and fill is in both, and the rises add up to the
difference of the two instance tables (macros' fixed power aside, which is the same in
both):

====================================================  =======  ========
cause (power17 over power16)                          cells    uW
====================================================  =======  ========
spare cells, their own power                          2,091    335.65
spare leaf drivers, switching (the spare leaf load)   170      206.24
**spare line, the two above**                                  541.89
spare leaf drivers, internal                          170      -1.50
other clock pins on the spare leaf nets               2,874    5.81
other cells, switching                                7,421    5.66
other cells, internal and leakage                     1,891    0.43
**rise outside the spare line**                                10.40
====================================================  =======  ========

Cells here are those whose power moved by more than 0.1 nW (1,845 of the 2,091 spares). The
other cells' switching rise is 2.56 uW in logic, 1.25 in repair buffers, 0.94 in tree
buffers, 0.61 in flops, 0.27 in macros and 0.03 in the rest.
With ``--spef`` the script also compares both runs' extracted capacitance at TT:

.. code-block:: text

   spare nets            246 nets,     246 changed,   +230.6 fF in all
   spare leaf nets       170 nets,     170 changed,    +68.2 fF in all
   other, rerouted       267 nets,     267 changed,    +13.2 fF in all
   other, same wires  154436 nets,   21232 changed,    +72.5 fF in all

So the rise outside the spare line has two causes, both the load and wire that the spares
add. 5.8 uW is the slower clock edge at the other clock pins of the 170 leaf nets: the 369
spare clock pins add 68 fF of wire and their pin load, of which each clock gate's is
2.27 fF (a flop's 0.49 fF). 5.7 uW is switching on nets whose capacitance rose; 72.5 of
their 85.7 fF is on 21,232 nets whose wires are unchanged, that is coupling to the spares'
new tie and clock wires, and 13.2 fF on the 267 neighbours that the router took up again.
Neither can be taken to zero while spares load the leaf nets and add wires beside the
existing ones. Another choice of leaves (clock gates on lightly used leaves, fewer pins on
one net) could cut the first part; the second comes from the new tie and clock wires that
every group needs, so by these figures such a layout would still miss. That is reasoned
from the two runs, not built: no second or third layout was made for the miss, which stays
listed at its one figure, 0.011 mW on flow17. The tree buffer that drives nothing (8.9 uW,
below) would cover it, but it sits in the closure that this release keeps.

The latest core_clk sink and the worst hold of 1.1
--------------------------------------------------

Both were traced on flow16, with release 1.0 (commit 8b74a21) rebuilt in a worktree; its
final DEF had flow12's MD5. Timing sessions in sta reproduced sign-off's hold figures of
both releases exactly and its setup within 0.25 ps.

The latest sink is the same flop in both releases,
``u_cov_store.gen_bank[8].u_ram.bist_expect_q$_DFF_P_/CLK``, at 359.5 ps in 1.0 and 376.6 ps
in 1.1 (SS, no derates). Its branch runs from ``core_clk_root`` through
``clkbuf_leaf_1_core_clk_tree``, ``clkbuf_3_5__f``, ``clkbuf_leaf_23``, ``clkbuf_4_7__f``
(BUFx8) and ``clkbuf_leaf_85`` (BUFx4). In 1.1 ``bring_gates_forward`` (flow/cts.tcl) hung
broadcast gates 12 to 15 on ``clknet_leaf_1`` and gates 0, 1, 5 and 7 on ``clknet_3_5__f``
after the tree was balanced, and nothing rebalanced it:

==============================  =======  =======  ================================
buffer output                   1.0, ps  1.1, ps  load on its net
==============================  =======  =======  ================================
clkbuf_leaf_1_core_clk_tree     141.2    146.0    17.5 fF to 36.3 fF
clkbuf_3_5__f_core_clk_tree     175.5    191.4    37.6 fF to 47.2 fF
clkbuf_leaf_23_core_clk_tree    228.0    246.9    unchanged
clkbuf_4_7__f_core_clk_tree     288.7    306.8    unchanged
sink                            359.5    376.6
==============================  =======  =======  ================================

The input slews along the branch rose (27.5 to 51.0 ps at ``clkbuf_3_5__f``, 65.0 to
77.4 ps at ``clkbuf_leaf_23``), and all of the 17 ps enters above ``clkbuf_leaf_23``. The one
level-3 buffer that took no gate arrives where it did in 1.0. The spares added no load to
this branch: flow17's latest sink is the same flop at 376.6 ps.

The worst hold of 1.1 is another end than 1.0's. In full8 it is the scan link
``u_gram_reg.gen_shadow[110].term_inverted[11]`` to ``term_inverted[10]/SI`` at +6.59 ps in
every mode at FF: both flops sit under one clock gate, with launch from a BUFx12f leaf and
capture from a BUFx4 leaf, 12.0 ps of skew after CRPR. In 1.0 the same link carried a
BUFx2 hold buffer and had +22.05 ps. In flow16 the repair at global route, with its 9 ps
margin, saw the link at 9.06 ps or better and added nothing. It then read 8.68 ps after the
incremental reroute, 8.56 ps after detailed routing, which the ECO's 5 ps margin leaves
alone, and 6.59 ps in sign-off, whose extraction makes the BUFx4 leaf 1.7 ps slower than the
flow's. 1.0's worst end (a Gram copy into ``gen_broadcast[5]``, +8.69 ps) reads +19.18 ps
in flow16, because its broadcast gate moved forward. So the fall comes from the lower
margin (about 1 ps) and from this end's larger loss after the repair.

A fix was tried on a copy of flow16 and not built: ``clkbuf_4_7__f`` sized to BUFx12f, one
HB2xp67 in front of each of the four ends under 8.7 ps, and ``clkbuf_leaf_17_core_clk_tree``
removed (it drives nothing since its gates moved, and draws 8.9 uW). In sta with sign-off's
SPEF and the edits applied it gave insertion 258.8 to 355.6 ps, worst hold +8.80 ps and
2,840 hold cells at about 148.604 mW, but worst setup fell from +29.1 to +13.9 ps, at the
address of bank 19, whose macro has typical timing only, below 1.0's +17.4 ps. It needs
its own layout and sign-off run, and it would move 1.1's closure, which this release keeps,
so it is left for a later layout.

GDS stream
----------

Two GDS files streamed from the same DEF (runs full8 and release2) differed in 1,302 bytes,
all in the hour, minute and second of the library's and each cell's date records. The
flow now sets every such date to zero after the merge (``scripts/gds_dates.py``; ``make
gds-dates-bad`` shows it failing on a GDS cut short), and both files then had the same
SHA-256, 2bdafaad29673858eece5c0400b993f4ddec475ce40e0e31b0024f33b93be088. flow17's GDS,
streamed at 13:29 UTC in the working clone and again in the release run's fresh clone about
an hour later, had the same SHA-256 both times,
6935476e5790f719077a90ff61d826b00a3a85e34eddd4746366ed51551edcd4.

CI time
-------

``make ci`` ran on a fresh clone of commit ee7f037 (release 1.1 with its notes), with an
empty build folder and an empty HOME, through ``.ci/run``: it passed in 3,887 s (64.8
minutes). The sign-off command's constraint and SDC audit of the routed layout took 3,177 s
of that. The machine was not idle: the spare stage trials and a 4-thread trace ran beside
it. Run ci13 repeated it on a fresh clone of commit be97228 (release 1.2 with its records)
with nothing else running: it passed in 3,102 s (51.7 minutes), 2,456 s of them in the
audit. The spare stage and its two failing twins are in that time.
