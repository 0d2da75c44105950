Release 1.1 layout: Gram copies fixed at the clock, measured hold margin, hand-off periods
==========================================================================================

Release 1.0 (commit 8b74a21, run release1, layout flow12) spent 8,182 hold buffers, 5,062
of them on the Gram register's 2,885 shadow-to-broadcast copies (runs/pd_7_func_hold.rst).
This record gives what was measured on the 1.0 databases, each trial layout with its
figures, what was kept and what was not, and the resulting layout flow16 (commit c80d79a;
final DEF MD5 b7d87112b3175ba3613ae5243069d1a9). flow15 (commit 5a919b9) gave the same
final DEF with 6 and with 8 threads. Hold counts are instances named ``hold*`` (hold
buffers and hold cells alike), counted on the database named. Splits are ``make
scan-hold-split`` (FF, func and shift, hold buffers taken out, wires estimated from
placement) and arrivals ``make clock-group-arrivals`` (FF, func, placement wires).
Sign-off figures of flow16 come from the whole run full8 (runs/signoff_full8.rst).

Outline first
-------------

Before any other change the floorplan took 1.0's die (299.592 x 201.150 um) and core
(295.272 x 196.830 um) as fixed figures (commit ff57959), and the floorplan check now fails
on any other outline (``checks-bad`` plants a die 1.08 um wider). On the unchanged netlist
``make final`` gave a final DEF byte for byte flow12's (MD5 7b603c99...), and the floorplan
check passed on it: utilization 64.0% of the fixed core, aspect 1.500.

Clock arrivals at the gates on the 1.0 tree database
----------------------------------------------------

Early and late arrivals at FF, means over the pins (``clock_group_arrivals.tcl`` with
``ARRIVAL_GATES_TSV``, on release1's ``4_cts.odb``):

================================  =====  =====  =====  ============
pins                              count  early  late   late - early
================================  =====  =====  =====  ============
shadow gates' clock pins          192    133.2  155.2  22.0
broadcast gates' clock pins       24     125.2  144.7  19.5
shadow flops                      4,224  178.2  206.8  28.6
broadcast flops                   4,224  176.3  204.4  28.1
================================  =====  =====  =====  ============

A broadcast gate and each of its eight shadow gates share 2 to 5 nets of the tree, and the
pessimism at the last shared net, which CRPR takes back, is 12.9 ps on average. A buffer
shared just above both gates could take back at most the 19.5 to 22.0 ps at the gate pins,
about 8 ps more on average; the 6.5 to 8.5 ps of derate below the gates stays whatever the
structure above them. With 14.5 ps of effective skew on the padded copies, that alone would
have left the mean copy near 11 ps of skew, above the 9 to 10 ps that the margin allows, so
the shared buffer was not built. The broadcast gates were instead brought forward (below).

Repair margin, measured on the 1.0 layout
-----------------------------------------

``make hold-margin`` on release1's global-route and routed databases and its sign-off at FF
in func (scripts/hold_margin.py), over the 30,422 ends under 30 ps at global route that all
three stages list:

=============================  ======  ======  ======  ======  ======
ps                             mean    least   0.1%    1%      median
=============================  ======  ======  ======  ======  ======
routed less global route       +0.49   -12.32  -7.56   -3.63   +0.12
same, ends under 16 ps at GRT  +0.31   -4.52   -3.73   -1.89   +0.21
sign-off less routed           -0.48   -4.60   -2.99   -2.05   -0.43
sign-off less global route     +0.02   -13.12  -7.64   -4.03   -0.27
=============================  ======  ======  ======  ======  ======

The large losses fall on ends far above the margin (register file inputs and Gram shadow D
pins at 20 to 30 ps); the 3,667 ends under 16 ps at global route, which the margin decides,
lose at most 4.5 ps. No end of the set is under 0 in sign-off. The margin that covers the
0.1% tail of those ends plus the ECO's own 5 ps is 8.7 ps: ``HOLD_SLACK_MARGIN`` went from
10 to 9 ps. The ECO's 5 ps still covers sign-off less routed (least -4.6 ps). The 8 ps hold
uncertainty stays in every mode and corner of the sign-off constraints (sdc/clocks.tcl).

The same measurement on flow16 with full8's sign-off (``make hold-margin
MARGIN_SIGNOFF=build/signoff/full8``, 29,543 ends) gives 8.4 ps: a tail of -3.45 ps at the
3,302 ends under 16 ps, no end of the set under 0 in sign-off, and sign-off less routed at
least -6.02 ps on one end, more than the ECO's 5 ps; sign-off's worst hold on flow16 is
+6.6 ps.

Trials
------

Each trial ran from 1.0's placement with one change (or the change named), judged at the
tree and global route. "tree" counts the hold cells after the tree's repair, "route" those
after global route's, which detailed routing keeps, before the ECO.

=========  ====================================================  =====  =====  =======
trial      change                                                tree   route  kept
=========  ====================================================  =====  =====  =======
flow12     release 1.0                                           4,773  8,055  1.0
t1fwd      each broadcast gate one tree net up                   2,467  4,186  no
t2hb       hold cells HB1 to HB4 for hold repair                 3,938  8,152  no
t3lead     gates up to four nets, 22 ps before the earliest      3,836  5,804  no
           shadow gate
t4fine     nearest net 22 ps ahead at the gate, none before      2,768  4,360  no
           104 ps
t5comb     t4fine with HB1 to HB4                                --     3,605  no
t6grt      t5comb, hold repaired at global route only            177    3,994  no
t7lead     t6grt, 26 ps ahead, floor 100 ps                      172    3,908  no
t9hb24     t5comb, margin 9 ps, HB2 to HB4 only                  1,810  3,095  no
t10hbonly  t9hb24, every buffer barred during hold repair        1,808  3,052  yes
flow14     lead and floor at the flops (20 ps, 156 ps), t10's    1,772  3,053  no
           hold cells, the read clock mux fix
t11buf     flow14, a buffer of its own for a gate short of the   1,576  3,190  no
           lead
flow15     flow14 with the floor at 148 ps (trial t12floor)      1,608  2,682  no
flow16     flow15, the read clock mux enable flop on a tree net  1,608  2,674  yes
           near it
=========  ====================================================  =====  =====  =======

What the trials showed:

- t1fwd left 495 copies under the margin, nearly all in groups 12 to 15. t2hb put one HB1
  on each copy after the tree and a second at global route. t3lead left no copy but moved
  757 ends (1,004 buffers, at the tree) onto the lanes' registers. t4fine left 3 router
  markers; t5comb none. flow14 ended with 3,201 hold cells and a workload power of 148.6 mW
  (``signoff run --only power``, run power14).

Findings behind the kept changes:

- A broadcast group's copies keep their slack where its flops lead the shadow flops that
  feed them. On t10hbonly's tree, the groups whose flops led by 17 ps or more lost almost no
  copy; those at 8 to 13 ps (groups 1, 5, 8, 12 to 15, 18, 19) took 903 of the copies'
  cells. A lead measured at the gates does not show it, since the broadcast gates' subtrees
  (176 flops) are 6 ps deeper than the shadow gates' (22). flow14 and flow15 measure at the
  flops and try each candidate net, timed again once connected.
- Too much lead moves the padding onto the lanes' registers, which the broadcast flops feed
  through short logic (t3lead: broadcast flops near 152 ps, 757 ends). A floor of 156 ps
  left groups 12 to 15 at 7 to 12 ps of lead, since the tree has no net between; at 148 ps
  they reached 22 to 28 ps, and the lanes took 165 cells at global route (232 ends).
- Buffers took 1.75 per copy in 1.0. In t2hb the tree's repair put one hold cell on each
  copy (2,886 cells for 2,885 copies), mostly HB1xp67 (14 ps), and global route's repair a
  second on most of them (5,616 cells). Without HB1 (t9hb24) and with the buffers barred
  during hold repair (t10hbonly), the count at global route fell from 3,605 to 3,052.
- Hold repair only at global route (t6grt, t7lead) gave more cells, not fewer.
- A buffer of the gate's own from a net above (t11buf) brought groups 12 to 15 no further
  forward than the tree's nets did (their flops at 168.8 to 170.9 ps) and cost 137 cells more
  at global route; it was not kept.

Read clock mux: the bist view's period
--------------------------------------

In 1.0 the bist view at SS gave core_clk a minimum_period of 681.2 ps from the gating check
of the report buffer's read clock mux: the mux's AND takes core_clk from the root buffer's
net (108 ps at SS), while the tree clocked the enable register at a leaf (337 ps), so the
half-cycle check met setup by only 13.7 ps. ``make handoff-trace`` on each candidate:

==========================================================  =========  ===========  ===========
layout                                                      gating     rise to      view's
                                                            check      fall (D)     period
==========================================================  =========  ===========  ===========
flow12 (1.0)                                                +13.69     +89.35       681.17 ps
flop and inverter sized up (DFFLQNx3, INVx3), on flow12     -1.09      +136.59      710.74 ps
enable flop onto the AND's clock net (first try, stopped)   --         --           --
enable flop on a buffer of its own beside the root, flow14  +155.32    +35.97       667.94 ps
the same, flow15                                            +157.13    +20.62       676.44 ps
enable flop on the earliest tree net within 40 um, flow16   +74.46     +36.26       661.21 ps
==========================================================  =========  ===========  ===========

Sizing made it worse and was dropped. Hanging the flop on the root's net itself added 1,081
hold buffers at the tree (5,854 against 4,773) and was stopped; with a buffer of its own
beside the root buffer the tree took 4,771, as 1.0 did. That buffer, though, drove the long
wire to the report buffer, and the whole run full7 on flow15 failed its clocks check on the
flop's clock pin alone: 81.2 ps of slew at TT, over sign-off's 60 ps, in every mode. In
flow16 the flop takes the tree net with the earliest arrival (150 ps at FF) whose buffer
lies within 40 um of it. The bist view's figure is then the least period of the register
paths (661.2 ps, set by a rise-to-rise path with +18.79 ps in that session at SS), and no
view of any mode or corner gives a clock a minimum period above its period (check_handoff.py,
which now fails where one does).

Resulting layout flow16
-----------------------

Functional and scan split at global route, 1.0 (release1 databases) against flow16:

==============================================  ===============  ===============
class (FF)                                      1.0 ends / bufs  flow16 ends / bufs
==============================================  ===============  ===============
Gram shadow to broadcast copies                 2,885 / 5,062    152 / 212
Gram gate to shadow D (the projection's side)   36 / 26          69 / 56
broadcast to the lanes' registers               --               239 / 176
projection gate crossings                       96 / 203         95 / 135
into a macro                                    467 / 153        512 / 260
from a port                                     182 / 427        172 / 120
scan links                                      -- / 350         -- / 337
cells feeding only other pins                   1,871            1,365
all hold cells at global route                  8,055            2,674
==============================================  ===============  ===============

The projection-to-shadow class grew from 36 to 69 ends with the shadow side left as built;
its effective skew is 34.3 ps on average (22.6 in 1.0). Hold cells in the final layout:
2,836 (HB2xp67 2,124, HB3xp67 249, HB4xp67 178, BUFx2 166, BUFx4 119), against 8,182
buffers in 1.0. The router's clean-up needed one round (3 markers at a register file pin)
and left no violation.

Clock arrivals at FF on flow16's tree: broadcast gates 110.1 ps early (125.2 in 1.0),
shadow gates 136.8 (133.2), broadcast flops 162.3 (176.3), shadow flops 181.7 (178.2).

Workload power at TT
--------------------

Sign-off's groups and the split of ``scripts/power_split.py`` (``make power-split``) on the
whole runs release1 (1.0, flow12) and full8 (flow16), and on the power-only run power14
(flow14); cells are counted in sign-off's instance table:

==========================  ===============  ===============  ===============
mW (cells)                  release1         power14          full8
==========================  ===============  ===============  ===============
total                       148.742          148.555          148.614
clock (sign-off)            15.722           15.730           15.723
sequential (sign-off)       39.292           39.378           39.334
combinational (sign-off)    46.173           45.890           46.032
macros (sign-off)           47.555           47.557           47.525
clock tree buffers          15.539 (1,976)   15.546 (1,977)   15.539 (1,976)
clock gates                 0.180 (222)      0.182 (222)      0.182 (222)
flops                       39.285 (26,191)  39.371 (26,191)  39.327 (26,191)
hold buffers and cells      0.546 (8,182)    0.316 (3,201)    0.344 (2,836)
repair buffers              7.934 (7,763)    7.879 (7,640)    7.908 (7,747)
port and port hold buffers  0.035 (316)      0.042 (400)      0.042 (425)
logic                       37.660 (94,569)  37.675 (94,475)  37.740 (94,514)
==========================  ===============  ===============  ===============

Power did not rise: 148.614 mW against 148.742. The hold cells save 0.20 mW; the clock
tree is unchanged in power. The tree buffer counted with the clock classes in power14 is the
read clock mux enable register's own buffer of that layout (gone in flow16).

Cells after layout
------------------

Sign-off counts 133,916 placed cells in flow16 against 139,224 in flow12, 5,308 fewer.
By class, from the same instance tables: 5,346 fewer hold buffers and cells (8,182 to
2,836), 16 fewer repair buffers, 55 fewer logic cells (the repairs sized and rebuilt other
cones), and 109 more port buffers (316 to 425, port hold buffers included: the ECO put back
the port buffers that repair had taken out at 138 inputs, against 11 in 1.0). The fix itself
adds no cell: the broadcast gates and the enable register only moved to other clock nets.
Cell area fell from 22,940.2 to 22,464.5 um2 (full6 and full8 records).

Tried and not kept
------------------

- ECO with a setup margin of 18 ps on flow15 (``ECO_SETUP_MARGIN=18``): 491 nets touched,
  211 rerouted, worst setup in the ECO's view from 3.6 to 5.3 ps. Not kept: the gain was
  small for the rerouting. flow16's own ECO ended at +18.8 ps in its view.
- The shared clock buffer above the gates (see the arrivals above), the hold cells alone
  (t2hb), repair at global route alone (t6grt, t7lead), own forward buffers (t11buf), and
  the sized read clock mux path.
- An RTL change: none was made. The bench, its vectors and the macro models are as
  released.
