Functional hold buffers split by cause
======================================

Run record pd_6_scan_hold left about 7,800 of the final layout's 8,182 hold
buffers on functional paths, not split by cause. This record splits them on
the clock tree and global route databases of the release run release1, whose
layout is flow12 byte for byte (``make scan-hold-split`` after commit 01af775,
``FLOW_RESULTS`` set to the release clone's results). It is an analysis: the
layout was not changed.

Method
------

scripts/scan_hold_split.tcl now also times the design in func at FF with the
flow's hold buffers taken out and wires estimated from placement, and writes
every end under the flow's 10 ps hold margin that is not a scan input
(``ends_func.tsv``): the kinds of both ends, their clock leaves and clock-gate
branches, the early launch and late capture clock arrivals, the pessimism
taken back (CRPR), the library hold, the data delay, the slack, and the hold
buffers that fed the pin before they were taken out. scripts/func_hold_split.py
reads it back. It checks that every register-launched end's slack is its data
delay less library hold, effective skew and one uncertainty (8.00 ps at all
3,492 such ends), and fails otherwise. ``make hold-split-bad`` shows it failing
on an end with its slack 2 ps off and on an end with a field missing
(tests/cases/hold_split). An end is put down to skew when it would meet the
margin with an effective skew of zero, and to a short path when it would not.

Split at global route
---------------------

Means in ps over each class; "bufs" counts the distinct hold buffers that fed
the class's pins in the flow:

============  =====  =====  ====  ====  =====  ======  =====  =====  =====  =====
class         ends   bufs   <0    skew  short  eskew   CRPR   hold   data   slack
============  =====  =====  ====  ====  =====  ======  =====  =====  =====  =====
one gate      14     14     0     14    0      17.4    -17.5  5.4    38.8   8.0
two gates     3,011  5,285  480   3011  0      14.9    -12.1  5.0    32.2   4.3
into macro    467    153    253   368   99     19.6    -14.8  50.0   76.5   -1.1
from a port   182    427    107   --    182    --      0.0    4.2    208.3  -5.1
============  =====  =====  ====  ====  =====  ======  =====  =====  =====  =====

Of the 8,055 hold buffers at global route, 350 feed a scan input and 5,879
feed the ends above (45 of them feed a scan input too). 1,871 feed only other
pins (1,429 of them), which do not fall under the margin with wires estimated
from placement, while the flow saw them with its global-route parasitics. On
the tree database the same split gives 4,773 buffers, 186 on scan inputs and
3,657 at the listed ends. The flop-to-flop ends and the macro inputs behave
the same at both stages.

Where the skew comes from
-------------------------

All but one of the 3,011 flop-to-flop ends cross from one gated branch to
another. By unit and clock-gate block of the two flops (early launch and late
capture clock arrivals at FF, as the check takes them):

==========================================  =====  =====  ======  =======  =====
launch gate -> capture gate                 ends   bufs   launch  capture  eskew
==========================================  =====  =====  ======  =======  =====
u_gram_reg: gen_shadow -> gen_broadcast     2,885  5,062  177.8   204.6    14.5
u_projection: gen_capture -> u_clock_gate   84     191    178.1   210.3    24.4
u_gram_reg: u_clock_gate -> gen_shadow      36     26     180.0   210.4    22.6
u_projection: u_clock_gate -> u_clock_gate  12     12     181.5   216.7    17.1
==========================================  =====  =====  ======  =======  =====

Most of them come from one structure. In u_gram_reg each of the 192 shadow
terms (22 flops) has its own clock gate, and each of the 24 broadcast groups
(176 flops) has one. The broadcast flops load straight from the shadow flops'
inverting outputs with no logic between them (doc/datapath.rst). The data
delay is therefore only clock-to-output and about 1.5 um of wire, 31.8 ps on
average.

The gated sub-trees themselves are balanced. ``make clock-group-arrivals``
(scripts/clock_group_arrivals.tcl) reads the tree database at FF with the same
constraints. The mean early clock arrival is 178.2 ps over all 4,224 shadow
flops (171.0 to 186.1) and 176.3 ps over all 4,224 broadcast flops (168.9 to
183.8). The script fails when a group matches no pin, as it did for a pattern
that names none. The skew of the failing copies has two parts. The constraints
derate every cell and net by 0.95 early and 1.05 late (sdc/clocks.tcl), so the
26.8 ps between early launch and late capture splits into about 7.7 ps of raw
skew and 19.1 ps of derate. The raw arrivals, 187.2 and 194.9 ps, are the
arrivals divided by 0.95 and 1.05, which holds where the whole clock path is
derated alike. The copies that fail are those whose capture leaf happens to be
later than the launch leaf. The pessimism taken back (CRPR, 12.3 ps) covers
only the clock path that the two flops share, which ends above the two gates.
That leaves 6.8 ps of derate on the parts below it. Effective skew is 14.5 ps,
and the copies miss the 10 ps margin by 5.7 ps on average. The flow pads 2,885
of the 4,224 copies with 5,062 buffers, 66% of the functional hold buffers and
63% of all of them.

So a latency goal per gate, which would move the shadow gates' means, is not
the cure. A trial of one showed as much: it added no buffer, and it was not
kept.

The macro inputs are the second group. 368 of 467 would meet the margin at
zero effective skew: the macros' clock buffers sit on the free tree, and the
lanes' gated flops feed them. The other 99 fail on the macro model's 50 ps
hold alone, which the typical-only model gives at every corner. The inputs
from ports carry the port budgets' input delays.

What would cut them at the cause (not tried)
--------------------------------------------

The layout is released and was not changed. From the split, these would each
attack the cause, and each would need a new layout and a whole run:

- Drive each broadcast group's gate and the shadow gates that feed it from one
  clock buffer, so that the shared clock path reaches down to the gates. CRPR
  would then take back most of the derate on the copies' clock paths.
- Order each shadow gate's leaves against its broadcast group's, so that a
  copy's capture leaf is not later than its launch leaf, as the scan chains
  are now ordered by leaf (runs/pd_6_scan_hold.rst).
- The flow bars every ``*xp*`` cell of the kit (``FLOW_DONT_USE``), which also
  bars the kit's four hold delay cells (HB1xp67 to HB4xp67). Allowing them
  for hold repair alone could fix a copy with one cell where it now takes
  1.75 buffers on average. Why all ``*xp*`` cells are barred was not
  rechecked.
- The RTL choice of one gate per shadow term and the macros' 50 ps hold come
  from the RTL and the macro model, not from the layout.
