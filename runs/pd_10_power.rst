Release 1.3 layout: power recovery with the clock tree rebuilt
==============================================================

Release 1.3 is a new implementation of the frozen RTL of release 1.2 (commit f8afdee, layout
flow17, run full10) on the same outline, pins, bumps and power grid. No file under rtl/
changed, and synthesis kept its settings and its netlist; every layer of the layout was built
again. Layout flow19 is the result (flow scripts of commit 971717e, whole run full12). Its aims were workload
power at TT of at most 144.7 mW, 3% below 1.2's 149.167 mW, the latest core_clk sink at most
370 ps at SS, setup slack of at least +15 ps in every mode and corner, and at most 3,000 hold
cells, beside every 1.2 target.

Every saving below comes from ``signoff run --only power`` on a routed layout with its spares,
each run in its own output folder. No power estimate of our own was used, so none had to be
shown against full10's figures first.

Where 1.2's power goes
----------------------

``make power-classes POWER_RUN=build/signoff/power17`` (``scripts/power_classes.py``) splits
run power17 (flow17, 149.167 mW, full10's figure) by class and part, in mW:

=========================  =======  ========  =========  =======  =======
class                      cells    internal  switching  leakage  total
=========================  =======  ========  =========  =======  =======
macros                     25       --        1.026      --       47.526
flops                      26,191   33.661    5.580      0.092    39.333
logic                      94,514   16.854    20.740     0.148    37.743
clock tree buffers         1,976    5.888     9.849      0.008    15.744
repair buffers             7,747    1.293     6.576      0.040    7.909
hold buffers               2,836    0.172     0.171      0.001    0.344
spares                     2,091    0.333     0.000      0.003    0.336
clock gates                222      0.170     0.011      0.001    0.182
=========================  =======  ========  =========  =======  =======

Port buffers and latches (0.05 mW) are left out. The macros draw their Liberty figures
(power.macro_mw), and 1.026 mW of their read buses is switching booked on them. Leakage is
0.293 mW in all (0.2%), so the block's power is dynamic: 58.4 mW internal, 44.0 mW switching
and 47.5 mW of macros.

- Clock tree. Of its 15.74 mW, 3.82 mW is on the 215 core_clk buffers above the clock gates,
  which switch in every cycle, and 11.74 mW on the 1,698 below them. Weighted by the power
  below them, the gates are open on 75.5% of the workload's edges: each lane's gate and the
  projection's on 0.81, the two capture gates on 0.35, the beam pass gate on 0.19 and the
  Gram register's 216 gates on 0.026. 801 of the 1,603 leaf buffers were BUFx12f with 25
  sinks on average, because the tree builder aimed the leaves at 32.6 ps at SS.
- Flops. 24,120 flops sit behind a gate (36.18 mW) and 2,071 on a free-running clock
  (3.15 mW); 25,347 are SDFHx1 LVT. The clock pin of SDFHx1 takes 0.52 fJ a falling edge at
  5 ps of slew and 0.53 fJ at 40 ps, so a slower clock edge costs the flops little.
- Repair. 7,120 of the 7,747 repair buffers (7.57 mW) are named rebuffer, and 7,849 such
  buffers were in the database already after global placement: timing-driven placement kept
  those of its first pass, made at an overflow of 0.34 while the wires were still long. Slew
  repair (241 cells, 0.19 mW) and rebuilt logic (386, 0.15 mW) are the rest. 3,489 of the
  rebuffers are SLVT and draw 4.82 mW.
- VT. SLVT is 12.3% of the cells and 13.3 mW, 4.64 mW of it internal. An SLVT cell has 20
  to 45% more internal energy than its LVT twin at TT (INVx1 0.30 against 0.21 fJ, BUFx2
  1.26 against 1.06 fJ).
- Logic. FAx1 is 18,806 cells and 12.5 mW. XOR2x2 and XNOR2x2 are 9,994 cells and 7.3 mW,
  4.4 mW of it internal. XOR2xp5 takes 0.15 fJ a transition against 0.39 fJ for XOR2x2, at
  about the same input load (1.03 against 0.94 fF), and the flow bars it with every other
  xp cell.
- Largest. The 20 largest cells are upper tree buffers of 33 to 44 uW. The largest nets
  are the macros' read buses (up to 86 uW for one bank's 64 outputs) and upper tree nets.

Changes
-------

The changes, with the saving that the figures above led us to expect, the risk, and the power
run of the trial layout that first carried each. The trials were built in this order from
the same synthesized netlist, each in its own build folder, and each keeps the changes before
it unless the row says it was dropped.

===  ==========================================  =========  ========================  ======================
#    change                                      expected   risk                      trial, power at TT
===  ==========================================  =========  ========================  ======================
1    placement keeps no buffers of its own;      1 to 3 mW  setup after the tree      v1, 147.539 mW
     tree nets that the moves after the tree
     loaded get their drivers sized back, and
     tree buffers left without a load go
2    leaves aimed at 45 ps at SS                 about 1    insertion, clock slew     v2, 147.359 mW
3    slack beyond the target given to area and   unknown    setup                     v3, 148.288 mW,
     power in placement and repair                                                    dropped
4    the router's own power recovery on global   about 1    setup                     no cell changed,
     routes                                                                           dropped
5    leaves aimed at 55 ps at SS                 about 1    clock slew with spares    v5, 146.343 mW
6    SLVT to LVT where 25 ps of setup stays      about 0.7  setup after routing       v8, 145.562 mW
7    XOR2 and XNOR2 to xp5 where 25 ps stays     about 1.5  pin access, setup         v7, 143.896 mW
===  ==========================================  =========  ========================  ======================

- Row 1 took the repair buffers from 7.909 to 7.182 mW, less than hoped: repair after
  placement now buffers 1,441 nets for slew and load (2,560 buffers; 1,174 slew and 232
  capacitance violations found), and setup repair after the tree adds its own. The
  rebalancing kept v1's tree, whose leaves still aimed at 32.6 ps, at 377.1 ps before the
  spares.
- Row 2 balanced the tree more tightly (skew 24.5 ps at the tree stage against 110.6 ps)
  and brought the latest sink to 348.0 ps before the spares. Row 5 cut the tree to 1,366
  buffers (1,884 in 1.2) and 65,480 um of wire (72,700 um), 13.14 mW in all.
- Rows 3 and 4, the router's own settings for spending slack on area and power and for
  recovering power (tools/README.rst), were dropped: row 3 cost power, and row 4 took back
  every move it tried on this layout.
- Rows 6 and 7 are one script, flow/power_recovery.tcl, run after setup and hold repair on
  global routes. It moves cells in order of slack, in batches of 800, times each batch and
  puts back every cell whose paths fell under 25 ps or whose output edge is over 200 ps. On
  flow19 it moved 6,342 cells to LVT and 7,609 XOR2 and XNOR2 to xp5 out of 26,034
  candidates. The xp5 cells routed with no
  violation of their own. One trial (v6) was stopped by the router's spacing fault at a
  register file pin, the known one that flow/route.tcl clears; it met it in flow19 and
  cleared it in its second round.

Trial v7 carried every kept change and gave 143.896 mW, but sign-off put it at +13.1 ps of
setup at SS (a macro read into bank 12's BIST compare flop) and at 60.4 ps of clock slew at
TT on six spare pins of one leaf that had taken twelve of them. Three changes went into
the next layout for that, and one from the hold margin (below):

- The ECO's setup round aims at 20 ps instead of 0 (``ECO_SETUP_MARGIN``). On flow19 it
  took the flow's worst setup from -1.3 to +20.5 ps.
- A leaf net takes at most four spare clock pins. flow19's 393 spare pins hang on 178 leaves,
  and the worst register clock slew at TT is 47.9 ps in full12.
- The hold repair margin is 10 ps (below).

The first layout with these changes, flow18, drew 144.294 mW (run p13_main). Its whole run
full11 passed every check but one: five flop inputs came to 409 ps of slew at SS, over the
library's 320 ps, each behind an XOR2xp5 on a long wire. During the recovery's batches the
moved cells' nets kept the global routes of the old cells, so their edges were estimated on
stale wires. The recovery now also puts back a cell whose output edge is over 200 ps, and
checks every move once more after the moved nets are routed again; it undid 14 moves on
flow19, where no input is over 250 ps at SS in the flow's own extraction. flow19 draws
144.315 mW in full12, 4.852 mW under 1.2.

Power of 1.2 and 1.3
--------------------

``make power-classes`` on full12 (flow19) beside power17 (flow17), in mW:

=========================  ================  ================  ========
class (cells)              1.2, power17      1.3, full12       change
=========================  ================  ================  ========
macros                     47.526            47.451            -0.075
flops                      39.333 (26,191)   39.297 (26,191)   -0.036
logic                      37.743 (94,514)   35.985 (95,188)   -1.758
clock tree buffers         15.744 (1,976)    13.158 (1,449)    -2.586
repair buffers             7.909 (7,747)     7.442 (6,261)     -0.467
hold buffers               0.344 (2,836)     0.336 (2,977)     -0.008
spare flops                0.290 (246)       0.349 (262)       +0.059
spare clock gates          0.044 (123)       0.060 (131)       +0.016
clock gates                0.182 (222)       0.190 (222)       +0.008
ports, latches, ties       0.052             0.048             -0.004
total                      149.167           144.315           -4.852
=========================  ================  ================  ========

Every class is at or below its 1.2 figure plus 0.1 mW. The spare lines rose because 131
groups replace 123 and 124 of their clock pins now sit on free-running leaves, which switch
in every cycle. The macro line moved with the switching on the macros' read buses, whose
loads the new placement changed. SLVT fell from 12.3% to 6.9% of the cells.

Clock tree
----------

=====================================  ==================  ==================
core_clk tree                          1.2 (flow17)        1.3 (flow19)
=====================================  ==================  ==================
leaf slew aimed at (SS)                32.6 ps             55 ps
buffers at the tree stage              1,884               1,366
wire at the tree stage                 72,700 um           65,480 um
latency at the tree stage              215.1 to 325.6 ps   280.5 to 312.0 ps
buffers above the gates, power         215, 3.821 mW       237, 3.622 mW
buffers below the gates, power         1,698, 11.738 mW    1,157, 9.367 mW
insertion at SS, spares counted        262.1 to 376.6 ps   247.0 to 357.4 ps
worst register clock slew at TT        41.1 ps             47.9 ps
tree buffers without a load            1                   0
=====================================  ==================  ==================

Insertion at SS comes from ``make check-insertion`` on each final layout; flow19's latest
sink is ``u_gram_reg.gen_shadow[112].term_inverted[2]``. The tree stage's figures come from
its log.

The three moves after the tree stay as they were (broadcast gates brought forward, macro clock
pins on buffers of their own, the read clock mux enable flop on an early net). Before them,
``flow/cts.tcl`` records the late arrival at every load of every tree net; after them, one
buffer left without a load is removed, and each of the 15 nets that took new loads gets the
smallest driver, up to BUFx24, that brings its old loads back within 1 ps. Seven drivers were
sized up. The other eight could not be brought back by size: on clknet_leaf_22 the old loads
arrive 31.5 ps later (272.9 to 304.4 ps) and on clknet_leaf_8 28.2 ps later, because the
wire to the gates that moved there dominates. The lead and floor test of the broadcast
groups, run again on the mended tree at FF with wires from placement, gives 14 of the 24
groups their 20 ps lead over their shadow flops, 9 less (group 2 is 7.5 ps behind its
shadow flops), and group 8 at 147.2 ps, 0.8 ps under the 148 ps floor. Hold of the Gram copies
is then carried by the hold repair, and sign-off's hold and the hold cell count below are the
check of it.

Hold repair margin
------------------

``make hold-margin`` on trial v7 and its sign-off timing run (t13_v7):

.. code-block:: text

   routed less global route     mean  +0.20  least  -17.07  0.1%   -8.01  1%   -3.93  median  -0.00 ps
   sign-off less routed         mean  -0.48  least   -9.75  0.1%   -4.82  1%   -2.55  median  -0.49 ps
   routed less GRT, GRT < 16    mean  +0.37  least   -5.51  0.1%   -4.84  1%   -1.62  median  +0.18 ps, 3585 ends
   sign-off ends under 0 among them: 0
   margin: ECO margin 5.0 ps + 4.84 ps (the 0.1% tail of routed less global route at ends under 16 ps) = 9.8 ps

The flow's margin went from 9 to 10 ps. On v7, at 9 ps, 20 ends sat between 9 and 10 ps at
global route, so the change was expected to add a few dozen hold cells; flow19 has 2,977.

Spares
------

The spare stage is 1.2's, with two changes. A spare flop or clock gate takes a free-running
leaf when one of that leaf's sinks lies within 10 um, else the nearest leaf as before, and a
leaf takes at most four spare pins. In the first trials a reach of 20 um for the free-running
leaf made a spare flop the latest core_clk sink, up to 26 ps after the tree's own latest at
SS. The planning reach is derived again on each layout: the flow tries 19, 18, 17 um and so
on and keeps the first whose placed groups reach every register and gate within 20 um. On
flow19 19 um missed (a flop at 20.1 um and an AOI at 20.2 um), and 18 um gave 131 groups:

.. code-block:: text

   groups 131, spare cells 2227 (1.65% of 134941 placed cells), area 301.8 um2
   nearest       count     mean      99%    worst    limit
   group           131     10.0     17.3     18.4     20.0
   flop            262      9.3     17.1     19.4     20.0
   clock gate      131     10.0     17.4     18.6     20.0
   xor             262      9.4     16.8     18.8     20.0
   aoi             131     10.0     17.4     18.9     20.0
   IDCODE version bits dr_shift[31:28]: group 0 at 0.8 um

269 of the 393 spare clock pins sit behind a functional clock gate (321 of 369 in 1.2).

Sign-off
--------

The whole run full12 on flow19 (runs/signoff_full12.rst) ended SIGNOFF PASS with 30
checks passed and wrote runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS timpani_pmi: 30 passed; not applicable: antenna, levels, faults, record
   setup/func/SS    0.020109 ns (at least 0), rpt_ready to u_selector.state_q[0]$_DFFE_PP_/D
   hold/func/FF     0.007829 ns (at least 0), gen_lane[0].u_lane.g_acc1.u_acc1.bist_clear_q$_DFF_P_/QN
                    to u_search_ctrl.buf_hold$_DFFE_PP_/SI
   slew/func/TT     47.87 ps (at most 60), u_cov_store.gen_bank[11].u_ram.bist_expect_q$_DFF_P_/CLK
   power            144.3 mW on the run test=workload, mode func, corner TT
   drop/VDD         1.4897 % (at most 2.4), 10.4 mV at clock_macro_buffer_5
   drop/VSS         1.2123 % (at most 2.4), 8.49 mV at hold37311
   frozen           cells_added 2227, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 731

Setup is +20.1 ps and hold +7.8 ps at worst over every mode and corner, against +28.0 and
+6.7 ps in 1.2.

What was not done
-----------------

- The release run from a fresh clone (``make signoff`` with ``--release``) was not run in
  this work; full11 and full12 were run in the working clone.
- No own power estimate was built or used, so rows of the change table were judged on
  power runs of routed layouts alone, one trial per row.
- Synthesis was not changed, and clock gating inferred by synthesis was not tried. The
  flops draw 39.3 mW, most of it at their clock pins, so it is the largest share left; it
  would need its own equivalence, scan and tree work.
