Scan link hold and input hold at the pins
=========================================

The signed-off layout of runs full4 and full5 (flow10 with the ECO of commit
030a5cf) carried 21,353 hold buffers in 151,740 cells. Run record
pd_3_clock_tree counted 16,932 of them on the way to a scan input (SI),
about one on every chain link. This record splits the links by what sets
their hold slack, gives the fix, and compares the layouts before and after
(flow10 and flow12, the layout of commit 1efe0c7).

Split of the links
------------------

``make scan-hold-split`` reads the tree and global-route databases, takes
the flow's hold buffers out again, and times every scan link at FF in shift
with wires estimated from placement (scripts/scan_hold_split.tcl). Each
link is classed by where the launching and capturing flops hang on the
clock tree. Skew is the late capture arrival less the early launch arrival
less the pessimism that the check takes back (CRPR). Figures in ps, means
over the class, on the tree database of flow10:

============  ======  =======  ====  =====  ====  =====  ====  ======  =====  ======
class         links   hold     <0    <10    skew  max    CRPR  SI      data   slack
                      buffers                                  hold
============  ======  =======  ====  =====  ====  =====  ====  ======  =====  ======
same leaf     9,456   0        0     0      0.3   2.7    27.9  5.8     35.5   21.5
same gate     4,900   385      18    367    5.5   26.4   22.3  5.7     36.8   17.6
two gates     11,751  12,887   3800  9,753  16.1  53.4   12.1  5.7     33.7   3.9
lockup        5       0        0     0                                        2550.8
scan_in port  16      26       8     8                                        7.7
============  ======  =======  ====  =====  ====  =====  ====  ======  =====  ======

"Same gate" is two leaves under one clock gate's branch, "two gates" a link
between the branches of two clock gates (or a gate and the free tree). The
flow repairs to a hold margin of 10 ps on top of the 8 ps uncertainty.

- The scan input's own hold (5.7 ps) against clock-to-QN and the wire (about
  35 ps) leaves some 21 ps after the uncertainty, so a link on one leaf
  meets the margin unaided. Neither the cell nor the uncertainty is the
  cause.
- The cause is the clock path that the two flops do not share. On one leaf
  the check takes back 27.9 ps of the 5% derates, so skew is 0.3 ps. Between
  two gates' branches the paths part near the root, only 12.1 ps comes back,
  and skew and derate cost 16 ps on average and up to 53 ps.
- The chains were stitched by location before the tree existed, in bands
  across the die, so 45% of the links ran between two gates' branches. Of
  those, 83% fell under the margin and got about one buffer each.
- Pessimism is removed in both places: the flow's timer reports a CRPR term
  for every link, and sign-off's hold reports carry "clock reconvergence
  pessimism" lines.

Fix
---

After the tree is built, flow/cts.tcl orders each chain again
(order_chains_by_leaf in flow/scan.tcl) before timing repair. Each chain
keeps its flops, its clock domains, its lockup latches and its scan ports.
Within each domain's run the flops of one clock gate's branch come
together, and within a branch the flops of one leaf net, each group in the
order of its mean place along the band. No run ends on a synchronizer's
first stage. The chain order file is written again from the new order.

Results at the tree and at global route
---------------------------------------

Same floorplan, placement and tree as flow10. On the tree database:

============  ======  =======  ====  =====  ====  =====  ====  ======  =====  ======
class         links   hold     <0    <10    skew  max    CRPR  SI      data   slack
                      buffers                                  hold
============  ======  =======  ====  =====  ====  =====  ====  ======  =====  ======
same leaf     23,661  3        0     3      0.3   3.8    27.9  5.8     35.1   21.0
same gate     1,867   70       7     62     5.1   38.7   22.9  5.0     44.1   25.9
two gates     579     101      15    72     13.9  33.6   14.7  3.8     54.3   28.6
lockup        5       0        0     0                                        2549.4
scan_in port  16      12       4     5                                        23.9
============  ======  =======  ====  =====  ====  =====  ====  ======  =====  ======

====================================  ==========  ==========
flow figure                           flow10      flow12
====================================  ==========  ==========
hold buffers after the tree           15,900      4,773
of them on scan links                 13,298      186
hold buffers after global route       21,226      8,055
of them on scan links                 not run     350
ends under the 10 ps margin, func     14,671      3,795
  of them D pins / SI / macro pins    4,082 /     3,196 /
                                      10,127 /    137 /
                                      462         462
setup after the tree (flow)           +3.4 ps     +12.9 ps
global route overflow, last pass      42 tracks   34 tracks
global route wire length              1.380 m     1.430 m
scan link length (Manhattan)          71.8 mm     124.3 mm
====================================  ==========  ==========

The ends under the margin are counted on the tree database with its hold
buffers taken out, at FF in func. The buffers that flow10 counted on scan
links included some at a flop's QN that also served its functional loads,
which is why the functional ends (D pins) take more buffers in flow12 than
flow10 showed apart from the links. The longer links cost about 52 mm of
wire, 3.6% of the total, against 13,000 fewer buffers.

Input hold at the pins
----------------------

Without a driving cell, the hand-off views showed a hold need of 1.7 to 4.9 ps
at three inputs. The ECO now ends with two port rounds (flow.sdc and
shift.sdc) that read the constraints without input drivers, as the views are
written. Every signal input whose paths miss hold by the ECO's 5 ps margin at
a minimum input delay of 0 gets one or two buffers after its port buffer, so
that all its paths slow down at the input side. On flow12 the flow.sdc round
buffered 32 inputs (10 AHB address bits, 10 AHB write data bits, ahb_hwrite,
cov_data[102], cov_data[103], cov_last, cov_valid and seven scan inputs; 36
buffers), from -19.4 ps at scan_in[8] up to 4.7 ps before. The shift.sdc
round then found nothing to do.

The final layout
----------------

==========================================  ==============  ==============
figure                                      flow10 + ECO    flow12 + ECO
==========================================  ==============  ==============
hold buffers (flow and ECO)                 21,353          8,182
input hold buffers                          0               36
cells (no fill, taps or decaps)             151,740         139,224
SLVT share                                  9.8%            10.5%
worst setup, all modes, SS/TT/FF            +22.6 ps        +17.4 ps
worst hold, FF, func and shift              +5.8 ps         +8.7 ps
workload power at TT (sign-off)             149.8 mW        148.7 mW
static IR drop, VDD / VSS (sign-off)        1.71% / 1.39%   1.71% / 1.43%
own IR drop, VDD / VSS (make ir-drop)       1.91% / 1.38%   1.89% / 1.40%
core_clk insertion, SS, func and capture    305 to 358 ps   305 to 360 ps
scan chains                                 16 x 1,633      16 x 1,633
lockup latches                              5               5
router markers after the ECO                0               0
==========================================  ==============  ==============

Setup and hold of flow12 come from ``signoff run --only
slack,electrical,goals`` (run quick12, both checks pass), the rest of the
sign-off figures from the whole run full6. Flow10's are from run full5.

Not done
--------

- The remaining 7,800 or so hold buffers sit on functional paths (3,196 flop
  D pins and 462 macro pins under the margin after the tree). They were not
  split by cause in this round.
- The leaves within a branch follow their mean place along the band, not a
  shortest tour, so the links are longer than they need be.
