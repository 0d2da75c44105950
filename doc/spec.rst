Timpani-PMI specification
=========================

Timpani-PMI is the Type I multi-panel codebook search of the handset modem.
For each CSI request it takes the covariance of the 32 CSI-RS ports in up to
18 subbands from the channel estimator, searches the codebook for the
precoder with the largest MMSE log-determinant summed over the subbands, and
sends a two-word report to the CSI encoder. It is one flat block in ASAP7
with 25 SRAM macros, timed at 680 ps (1.47 GHz) at SS, 0.63 V and 100 C.

What is seen at the ports and registers is specified in Interface, and every
width, rounding and tie of the arithmetic in Numeric formats. This document
gives the design behind them and its physical plan.

Codebook and metric
-------------------

The array is four panels of N1 = 4 by N2 = 1 elements in two polarizations,
32 ports in all. Port ``8g + 4p + k`` is element k of polarization p on
panel g. With O1 = 4 there are 16 oversampled beams l, each a DFT vector over
the four elements with a phase step of l sixteenths of a turn.

A hypothesis is made of:

* the rank, 1 or 2,
* a beam l, and in rank 2 a layer-2 beam ``l' = (l + k1) mod 16`` with
  ``k1 = 0, 4, 8`` or ``12``,
* the QPSK co-phases p1, p2 and p3 of panels 1 to 3 against panel 0, which
  give 64 combinations,
* a co-phase n between the polarizations, chosen in each subband on its own
  (four QPSK values in rank 1, two in rank 2).

The metric of a hypothesis in one subband is the MMSE log-determinant
``log2 det(I + W^H R W / sigma^2)``, with the precoder W scaled to unit total
power and the best n of that subband. Its wideband metric is the sum over the
subbands. The report carries the hypothesis with the largest wideband metric
among those searched, and a tie goes to the first in search order. Numeric
formats gives the integer form that the block computes.

A request searches at most four beams, five passes per beam and 64
hypotheses per pass, so up to 1,280 wideband hypotheses.

Data flow
---------

The search runs in the same order for every request: ingest with the beam
pass alongside, the choice of four beams, the passes, and the report. The
sequencer (``search_ctrl``) steps through it. The covariance banks are busy
for the whole search, so cov_ready stays low from the last beat of a request
until its report has been sent.

Ingest
~~~~~~

A subband is the upper triangle of a 32x32 Hermitian matrix, 528 entries of
16-bit I and Q, four to a 128-bit beat. That is 132 beats or 264 64-bit
words a subband. The stream enters through a register slice at the port.
Each beat is written as two words into two different covariance banks in the
same cycle, so ingest takes one beat a cycle without a stall.

The bank and address of each word are chosen so that the projection later
reads a fixed set of banks in each cycle, with a fixed lag ``b - a`` and
block role for every bank slot. This keeps the twiddle selection and the
adder-tree routing of the projection static. A subband uses 14 addresses in
every bank, so 18 subbands use 252 of the 256 words. Ingest also counts the
beats against the configured subband count and never writes past 18
subbands.

Beam pass
~~~~~~~~~

In the ingest cycles the beam pass adds up, over every subband and every
diagonal 4x4 block (all panels and polarizations), the trace T and the lag
sums S1, S2 and S3. After the last beat it forms the power of each of the 16
beams by rotating the lag sums through sixteenth roots of unity, and keeps
the four largest among the beams that BEAM_SUBSET allows. Equal powers go to
the lower beam index, and the kept beams are searched by decreasing power.
This takes 265 cycles, which count in the fill of Throughput.

Passes
~~~~~~

For each kept beam l the search makes up to five passes: rank 1, then rank 2
with ``k1 = 0, 4, 8`` and ``12`` in that order. A rank-2 pass runs only if
l' is allowed as well, and RANK_RESTRICT removes whole passes. Within a pass
the hypotheses run from h = 0 to 63. This order is the search order of the
tie rule.

Projection
~~~~~~~~~~

For each subband of a pass the projection reads the subband's 264 words and
sums the rotated entries of each 4x4 block into the beam-domain Gram terms.
It reads ``5 x LANES`` banks a cycle, so a subband takes 14 cycles at four
lanes and 28 at two.

Each stored entry gets exactly one general rotation, by ``l (b - a)``
sixteenths of a turn. Because k1 is a multiple of 4, ``l' - l`` is a whole
number of quarter turns, so the (l, l'), (l', l) and (l', l') variants of
that product are swaps and sign changes. The lower-triangle blocks come from
the conjugates of the stored ones. With two entries to a word this needs
``5 x LANES x 2`` rotators, 20 at two lanes and 40 at four.

The rotation's rounding is not symmetric, so ``rot(x, m + 4)`` can differ
from ``j rot(x, m)`` in the last bit. The variants are therefore taken from
the one rotated product and never rotated again, as Numeric formats, Gram
terms defines them.

Gram registers
~~~~~~~~~~~~~~

A pass needs 48 real Gram values for rank 1 and 192 for rank 2, each 22 bits
signed, so 4,224 bits. The projection accumulates a subband's terms in a
shadow register. At each reload the shadow moves into the broadcast Gram
register, which every lane reads. The reload comes every ``64 / LANES``
cycles (32 at two lanes, 16 at four), and the projection of the next subband
fits inside that time (28 or 14 cycles), so slots follow each other without
a gap inside a pass and across passes.

Both registers are clock-gated. ASAP7 has no flop with an enable, and a
recirculating mux in front of 4,224 flops would cost about as many cells
again.

Metric lanes
~~~~~~~~~~~~

Each lane takes one panel co-phase hypothesis a cycle. Lane i evaluates
hypothesis ``h = i + LANES k`` in cycle k of a slot, so the 64 hypotheses of
a pass take ``64 / LANES`` cycles, which is the reload period.

QPSK co-phases are swaps and sign changes, so the quadratic forms are adder
trees over the broadcast register. In rank 1 the best of the four n follows
from the signs and sizes of Re x and Im x, so one logarithm serves. In rank 2
the lane evaluates n = 0 and n = 1 side by side, each as a 2x2 determinant
with three signed 27 by 27 products, and takes the base-2 logarithm of both.
It keeps the better n and subtracts the noise term of the request, which the
sequencer derives once from NOISE_VAR. The result is a 19-bit metric for the
subband.

The lane is pipelined for 680 ps. Its latency from the Gram register to the
accumulator write is at most 16 cycles.

Accumulators
~~~~~~~~~~~~

A hypothesis keeps a 64-bit accumulator word, with a 28-bit wideband metric
and 18 two-bit co-phase fields. Each lane owns ``4 / LANES`` of the four
1R1W 128x64 accumulator macros. In each slot the lane reads the word of the
hypothesis, adds the subband metric, writes n into the field of the subband
and writes the word back. The first subband of a pass starts from zero
without a read.

Because the lane latency is at most 16 cycles and a hypothesis comes back one
full slot later (16 or 32 cycles), the write for subband s lands before the
read for subband s + 1. In the last subband of a pass the lane sends the word
with its hypothesis number and pass tag to the selector instead of writing
it back.

Selector and tie rule
~~~~~~~~~~~~~~~~~~~~~

The selector takes up to one candidate from each lane a cycle. The lanes of
one cycle hold consecutive hypotheses in lane order, so a reduction tree that
prefers the lower lane on equal metrics also prefers the earlier hypothesis.
The tree sits in the stages ahead of the running-best register.

The compare with the running best and its update close in one cycle. A
candidate replaces the best only if its metric is strictly greater, so the
first hypothesis in search order wins a tie. At the end of the request the
selector forms the two report words, sends them on the report stream through
its port register slice, and writes the same two words into the report
buffer, in slot ``n mod 32`` for request n.

Error handling
--------------

A request always ends at its cov_last beat. At that beat the sequencer checks
for a bad configured subband count (code 2), a zero noise variance (code 3)
and a cov_last on the wrong beat (code 1). After the beam pass it checks that
some hypothesis is allowed (code 4), and the selector also reports code 4 if
no candidate arrived. An error report is sent without running the passes,
and the beats of a code-1 request are taken and discarded through cov_last.
Interface, Covariance stream gives the exact conditions, their order and the
contents of an error report.

Sizing
------

The lane count LANES sizes the block. It must divide both the 64 hypotheses
of a pass and the four accumulator macros, so it is 2 or 4. The table gives
the first synthesis at the slow corner with every top-level unit kept as its
own module (runs/synth_count.rst), against the estimates we planned with.

==================  ============================================  ========  =========  =========
unit                contents                                      planned   LANES = 2  LANES = 4
                                                                  (2)
==================  ============================================  ========  =========  =========
cov_ingest          port slice, bank write schedule, count check  2,000     3,463      3,567
cov_store           20 bank wrappers with BIST muxes and          3,000     3,695      3,683
                    comparators
beam_pass           trace and lag sums, beam powers, top four     1,500     3,932      3,985
projection          bank reads, rotators, block adder trees       13,000    36,484     66,545
gram_reg            shadow and broadcast Gram registers           9,000     17,382     17,394
metric_lane (all)   adder trees, two determinants, two LOG2       32,000    65,181     129,029
                    units, accumulator update
selector            lane reduction, running best, report slice    1,000     1,296      1,752
report_buf          report buffer wrapper, read clock mux         300       201        203
ahb_regs            AHB-Lite slave, configuration, readback       1,500     1,301      1,335
search_ctrl         request sequencer, crossings                  800       1,318      1,198
mbist               March C- engine                               2,000     254        256
tap_ctrl            IEEE 1149.1 TAP                               400       239        251
total                                                             70,000    134,783    229,263
total, flat                                                                 116,732    199,568
==================  ============================================  ========  =========  =========

The specification asks for about 82,000 instances, and LANES takes the value
whose count is nearest. The planned size is therefore LANES = 2 with about
120,000 synthesized cells (116,732 in the flat count above, 120,460 in the
layout's synthesis, which keeps every register). Nothing is padded or cut to
reach the figure. The first estimates in the table were low because an exact rotation with the specified
rounding costs about 1,500 cells rather than 400, each lane forms seven
quadratic forms over all 4,224 Gram bits every cycle, and the kit's flops
have only an inverted output, so the 8,448 Gram flops carry as many
inverters. The count is over the roughly 110,000 cells that sign-off fits on
its machine in one level. One lane would bring it near 82,000 but would miss
the 20,000-cycle throughput target (about 26,000 cycles), so we keep two
lanes.

Throughput
----------

The specified target is one 18-subband report within 20,000 core_clk cycles,
counted from the first beat taken to the last report beat. A full request
has 4 beams, 5 passes per beam and 18 slots per pass, so 360 slots.

========================================  ============  ============
step                                      LANES = 4     LANES = 2
========================================  ============  ============
ingest, 132 x 18 beats                    2,376         2,376
slots, 360 x ``64 / LANES`` cycles        5,760         11,520
beam pass, pipeline fill, report          about 500     about 500
total                                     about 8,600   about 14,400
========================================  ============  ============

Both sizes meet the target. Fewer subbands, beams or ranks only shorten the
search. The next request is not taken before the report has been sent, so
back-to-back requests follow at the same interval, plus any time that the
encoder holds rpt_ready low.

Memories
--------

==================  =====  ==========================  =============  ========  ======  ========
macro               count  use                         size, um       area um2  inputs  IR power
==================  =====  ==========================  =============  ========  ======  ========
fakeram_256x64      20     covariance banks,           16.72 x 42.00  702.2     74      2.0 mW
                           single port
fakeregfile_128x64  4      lane accumulators, 1R1W     8.36 x 33.60   280.9     144     1.5 mW
fakeregfile_64x64   1      report buffer, 1R1W,        8.36 x 28.00   234.1     142     0.5 mW
                           32 reports of two words
==================  =====  ==========================  =============  ========  ======  ========

The macros take 15,402 um2 and have 2,198 input pins (20 x 74 + 4 x 144 +
142). The banks and accumulators run on core_clk at every port. The report
buffer is written on core_clk and read on ahb_clk, or on core_clk during
memory BIST.

Every macro sits behind a wrapper that adds its BIST port. The behavioural
models shipped with the kit for the two register files are single-port and
do not match their LEF and Liberty, so the project simulates with its own
models of all three macros.

Timing views
~~~~~~~~~~~~

The kit has typical Liberty only for these macros, so their timing figures
are estimates, read with a 10% derate. Read data comes 218 ps after the
clock, 240 ps with the derate, which is over a third of the period, so every
macro output goes straight into a register. The inputs need 50 ps of setup
and hold. With the derate and the 8 ps hold uncertainty each input pin needs
about 63 ps of hold at FF, which is one or two buffers on each of the 2,198
pins, placed in the channels beside the macros.

Macro power
~~~~~~~~~~~

For IR analysis each macro carries the specified power in the table above,
46.5 mW for all 25, added to the simulated workload's power. The kit's
Liberty charges 1.345 pJ on every clock edge, about 4 mW per clock pin at
1.47 GHz. Over the 30 macro clock pins that would add about 120 mW to the
specified 46.5 mW, about 166 mW in all, and fail a grid that is right for the
specified power. Power and IR analysis therefore read run-time copies of the
three views with their power groups removed, so that each macro carries
exactly its specified figure (Design review, DR-3). The kit's files are not
changed.

Clocks, resets and crossings
----------------------------

========  =====================  =====================  ====  ==========================================
clock     period                 setup uncertainty 3%   hold  domain
========  =====================  =====================  ====  ==========================================
core_clk  680 ps, 5 ns in shift  20.4 ps, 150 ps        8 ps  datapath, sequencer, MBIST, buffer write
ahb_clk   2.5 ns, 5 ns in shift  75 ps, 150 ps          8 ps  AHB slave, configuration, report readback
tck       20 ns                  600 ps                 8 ps  TAP controller and its registers
========  =====================  =====================  ====  ==========================================

The three clocks are asynchronous to each other in func, capture, bist and
tap. In shift the tester drives core_clk and ahb_clk in phase from one
clock, so there they are timed as synchronous and lockup latches cover their
skew (Design review, DR-9). No generated clock is created. Timing uses 5%
OCV derates, early and late, on cells and nets, and 10% on the macros.

Resets
~~~~~~

Each domain has its own reset. Interface, Resets gives each reset's minimum
length and the effect of each reset alone, and no port accepts a transfer
while the logic behind it is in reset.

* core_rst_n is asserted asynchronously and released through a reset
  synchronizer. test_mode bypasses the synchronizer so that scan controls
  the reset. cov_ready stays low until the release has reached every unit
  and the core holds a configuration.
* ahb_rst_n is AMBA's HRESETn, released synchronously to ahb_clk by the
  system. The slave uses it directly as a synchronous reset, so it takes a
  transfer in the first cycle after release (Design review, DR-8).
* trst_n resets the TAP asynchronously. The TAP flops are not scanned, and
  apart from the reset synchronizer they are the only flops with an
  asynchronous reset.

Every other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Every clock gate is forced open while its domain is in
reset, so gated units are reset too. The minimum length of core_rst_n covers
the deepest gated pipeline and the AHB side's synchronizers (Design review,
DR-7). The TAP's two tck flops are slower, so a core reset leaves the BIST
pass bits as they are, and the TAP never sees done with other pass bits.

Crossings
~~~~~~~~~

Control signals cross through two-flop synchronizers as levels or as a Gray
code. Data buses cross only while a handshake holds them stable.

* Configuration from ahb_clk to core_clk. The four configuration registers
  are a staging set, and CONFIG_COMMIT copies them into a committed set that
  a four-phase request and acknowledge sends to the core. The data flops
  load only while the handshake is idle, so they are stable while a request
  is outstanding, and the core takes a whole set only between requests. A
  commit made during a transfer is sent once the transfer ends, and a
  synchronized level tells the core that a set is still to come, so from the
  time it sees that level it takes no request until it holds the set. After
  a reset of either side the AHB side sends its set again. Interface,
  Configuration gives the rules.
* Report count from core_clk to ahb_clk as a 17-bit Gray code whose top bit
  stays set once the 16-bit count has wrapped, the count then running
  through the upper half alone. It qualifies the report buffer's read data,
  since both words of a report are written before the count moves. A
  synchronized core-in-reset flag clears the AHB copy, so a core reset never
  shows as a multi-bit jump (Design review, DR-6).
* Busy and error status through two-flop synchronizers.
* Buffer hold from core_clk to ahb_clk. Before memory BIST takes the report
  buffer, the core asks the AHB side to release it. The AHB side ends any
  fetch, clears its count copy and acknowledges, and only then does the core
  clear the count and switch the read clock.
* Memory BIST start from tck to core_clk as a four-phase level request. The
  core accepts it only while no request is being taken or searched, and only
  after it has seen the request low since its reset or its last run, so a
  reset of either side cannot fire a run (Design review, DR-5). cov_ready is
  low from acceptance to the end of the run. Done and the pass bits come back
  qualified by done. The AHB side acknowledges the buffer hold during its
  own reset too, so a run never waits for ahb_rst_n.

The report buffer's read clock comes from a glitch-free clock mux, ahb_clk
in normal use and core_clk while BIST owns the buffer. The mux synchronizes
its select into each clock, and case analysis fixes it in each mode.

Modes
-----

=======  ========  =======  =====  ==============================================
mode     core_clk  ahb_clk  tck    case analysis
=======  ========  =======  =====  ==============================================
func     680 ps    2.5 ns   20 ns  test_mode 0, scan_en 0, buffer read clock
                                   ahb_clk
shift    5 ns      5 ns     20 ns  test_mode 1, scan_en 1
capture  680 ps    2.5 ns   20 ns  test_mode 1, scan_en 0
bist     680 ps    2.5 ns   20 ns  test_mode 0, scan_en 0, buffer read clock
                                   core_clk
tap      680 ps    2.5 ns   20 ns  test_mode 0, scan_en 0, TAP selecting
                                   MBIST_CTRL and MBIST_STATUS
=======  ========  =======  =====  ==============================================

Each mode has its own constraint file. Outside shift, scan_in reaches only
disabled scan inputs and scan_out is not strobed.

Port budgets
------------

The budgets count from the mean clock arrival at the port registers. The
last column is the period less the external delay and the setup
uncertainty, before derates and the delays of the flop itself.

=====  ============================================  ========  ==============  ===========
edge   ports                                         clock     external delay  left inside
=====  ============================================  ========  ==============  ===========
west   cov_valid, cov_ready, cov_data[127:0],        core_clk  272 ps in, out  388 ps
       cov_last
east   rpt_valid, rpt_ready, rpt_data[63:0],         core_clk  340 ps in, out  320 ps
       rpt_last
south  ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,  ahb_clk   1.1 ns in, out  1.33 ns
       ahb_hsize, ahb_hburst, ahb_hprot,
       ahb_hwdata, ahb_hready, ahb_hreadyout,
       ahb_hrdata, ahb_hresp
south  tms, tdi                                      tck       10 ns in        9.4 ns
south  tdo, tdo_en                                   tck fall  10 ns out       9.4 ns
south  scan_en, scan_in[15:0], scan_out[15:0]        shift     2.5 ns in, out  2.35 ns
south  core_clk, ahb_clk, tck, core_rst_n,
       ahb_rst_n, trst_n, test_mode
=====  ============================================  ========  ==============  ===========

Both streams have a register slice at the port. rpt_data and rpt_last come
straight from flops, and cov_ready and rpt_valid from flops through one AND
gate with the core_rst_n pin, which takes them low as soon as the pin falls.
cov_data goes straight into flops. cov_valid and cov_last pass a few gates
into the cov_ready and slice flops, and rpt_ready a few gates into the
slice's word select. What is left of the budget then holds only the wire,
buffers and those gates between pin and flop.

The TAP and scan ports have half their period. TDO and tdo_en change on the
falling edge of tck, so their output delay is given against that edge. Taken
against the next rising edge instead, the path would lose half a period and
fail by about 0.85 ns in every mode (Design review, DR-4). In shift every
functional port also has half the shift period, 2.5 ns.

Every port is driven by a BUFx2_ASAP7_75t_L and loaded with 4 fF.

Floorplan
---------

The outline is 1.5:1, wider than tall, and is fixed at RTL freeze. It holds
the placed standard cells (scan flops included) and the 15,402 um2 of macros
at 63% utilization. From the cell estimates of Sizing:

=====  ============  =============  ==========  ==============
LANES  cells, um2    cells, macros  outline     width x height
=====  ============  =============  ==========  ==============
2      about 12,000  27,402 um2     43,500 um2  255 x 170 um
4      about 16,500  31,902 um2     50,600 um2  276 x 184 um
=====  ============  =============  ==========  ==============

The plan's estimate was low (see Sizing). The floorplan script computes the
outline from the synthesized netlist with every flop counted as its scan
flop. At two lanes that is 21,128 um2 of cells, so 36,530 um2 with the
macros, 57,984 um2 at 63%, and a core of 295.27 x 196.83 um once snapped to
the rows and sites (58,118 um2). With the 2.16 um margin on each side the die
is 299.592 x 201.150 um (60,263 um2). Layout adds hold buffers, the clock
tree and repair, so the routed cell utilization is about 68%.

The outline is now fixed, since the RTL is frozen. The placed design of the
final layout has 36,812 um2 of cells and macros (placement report of the
layout run at freeze), which is 63.3% of this core. An outline derived from the
placed cells at 63% would be 0.5% larger in area (58,432 um2, a core two rows
taller and 0.8 um wider). That is within the rounding of 63%, so the outline
above stands. Since release 1.1 the floorplan script takes the die and core
below as fixed figures instead of deriving them from the netlist's area, so a
netlist change moves the utilization and never the outline that the modem top
has placed; the floorplan check fails on any other outline:

=============  ==================  ===========
               width x height, um  area, um2
=============  ==================  ===========
core           295.272 x 196.830   58,118
die            299.592 x 201.150   60,263
=============  ==================  ===========

The first cut below is for two lanes and is refined from the placed design.
Macros are placed by the data flow.

* The 20 covariance banks stand in two rows of ten along the north and
  south edges of the western four fifths (204 um). Their pins are on the
  left edge on M4 and face channels that open into the central band. Ten
  banks are 167 um wide, which leaves about 37 um of the row for those
  channels. The two rows take 84 um of the height and leave a band of about
  86 um between them.
* The projection rotators are placed in the band, each bank's rotators at
  the mouth of its channel. Ingest sits at the west end of the band, next to
  the cov_* pins at mid-height on the west edge.
* The Gram register is in the middle of the band. The lanes surround it in
  the eastern half (at two lanes, lane 0 north and lane 1 south), and the
  accumulator macros of each lane stand on the nearest edge beside it.
* The selector and the report register slice sit at the centre of the east
  edge, beside the rpt_* pins.
* The report buffer, the AHB slave, the TAP and the MBIST controller are in
  the south-east, where the AHB, TAP and scan pins enter the south edge
  clear of the bank row.
* core_clk enters on the south edge near the centre, and its tree is built
  from the die centre.

Signals route on M1 to M7. M8 and M9 carry only supply.

Spare cells
~~~~~~~~~~~

The block carries spare groups in its base layers, so that a logic fix after
the masks are made needs new metal only. A group holds the functions that
common metal fixes need, 17 LVT cells of about 2.3 um2:

=========================  =======  ==============================
cell                       count    inputs tied to
=========================  =======  ==============================
SDFHx1 scan flop           2        D, SI and SE low
ICGx2 clock gate           1        ENA and SE low
XOR2x1, XNOR2x1            1, 1     low
AOI22x1, OAI22x1           1, 1     high, low
NAND2x1, NOR2x1            2, 2     high, low
BUFx2, INVx1, INVx2        1, 2, 1  high, high, low
TIELOx1, TIEHIx1           1, 1     none, they drive the ties
=========================  =======  ==============================

Every spare data input is tied through its own group's tie cell, never
straight to a rail, and every spare output is open. The cells are named
``spare_<group>_<role>``. The flops and the clock gate are ordinary core_clk
sinks: each clock pin hangs on the nearest core_clk leaf net whose registers
meet hold by at least 15 ps, so that no register clock pin is unclocked in
any mode and a later fix needs no new clock wire. A leaf net with less hold
slack is passed over because the added load delays its capture edge.

A fix must find every function close by, so the reach is measured from each
placed register and logic gate (clock tree, hold, repair, port and scan
enable buffers aside) to the centre of the nearest group and to the nearest
spare of each kind (flop, clock gate, XOR, AOI). The limit is 20 um of
Manhattan distance for every one of these. A group at 20 um covers a diamond
of 800 um2, so the 42,716 um2 of rows outside the macros need at least 54
groups even if they tiled perfectly. They don't: each bank pin channel is
about 11 um wide and 42 um deep and closed at the core edge, the accumulator
channels and the gaps beside the macros are narrower still, and the channel
pitches (47.36 um along the banks, 20.36 um at the accumulators) share no
grid, so each channel and gap needs groups of its own. The group points are
therefore derived from the placed design, not from a fixed grid:

* the first group sits beside the TAP's IDCODE version bits,
* each next group goes to the point with room for a group that covers the
  most registers and gates not yet within the planning reach,
* groups that the others make redundant are dropped.

A group's cells spread up to about 3.5 um from its point, so the planning
reach is below 20 um. The flow tries planning reaches of 19, 18, 17 um and
so on, and keeps the first whose placed groups meet the limit for the group
centre and for every kind, so the count follows each layout. On release
1.2's layout 19 um gave 123 groups (19.9 um at most); on release 1.3's, 19 um
left a flop at 20.1 um, and 18 um gives 131 groups, 2,227 cells or 1.7% of
the placed cells (19.4 um at most).

The groups go into the routed layout after the last ECO. Each cell takes
free sites that fill and decap cells held, beside its group point, and no
other cell moves, changes or goes. Only the tie nets and the leaf nets that
gained a spare are routed again.

Power grid
----------

The grid has M1 rails under the rows and straps on M5, M6 and M7 that also
cross the macros, which block M1 to M4 and have their supply pins on M4. An
M8 and M9 mesh lies under a bump array at 48 um pitch over the block, with
VDD and VSS alternating in a checkerboard. The bumps are the feed points of
the IR analysis.

The specified limit is a 3% static drop on each rail at 1.25 times the peak
workload's power. The peak is back-to-back 18-subband searches with all
lanes and banks active, and the sustained testbench run gives its activity.
Static drop is linear in current, so 3% at 1.25 times the peak is the same
grid as ``3% / 1.25 = 2.4%`` at the peak, and the analysis holds the drop to
2.4% at the peak workload's power. At about 2 to 3 W/mm2 (about 90 to 130 mW
on the two-lane outline, 46.5 mW of it in the macros) this limit is binding.

Clock tree
----------

core_clk insertion delay must stay at or under 380 ps in func and capture.
The modem top sets this cap to balance the block's port registers with the
channel estimator and the CSI encoder. The farthest register is about
128 + 85 = 213 um of Manhattan distance from the centre of the two-lane
outline, and the tree passes through the clock gates and reaches the macro
clock pins as well. We estimate 310 to 340 ps with LVT clock cells, against
400 to 450 ps with the kit's RVT buffers, so:

* the tree starts at the die centre, fed from the core_clk pin near the
  centre of the south edge,
* it uses LVT clock buffers and inverters,
* its trunk routes on M5 and above,
* the macro clock pins hang on the register tree, so that the flops that
  capture read data and launch macro inputs are balanced with the macros.

ahb_clk and tck serve small domains in the south-east.

Test
----

Scan
~~~~

Every flop is scanned except those of the TAP, the core reset synchronizer,
the AHB slave's synchronizer of the core-in-reset flag
(``u_ahb_regs.u_core_reset_sync``), the report buffer's read clock mux
(``u_report_buf.u_clock_mux``) and the spare groups. The TAP and the two
synchronizers control test and reset, and the clock mux controls a clock, so
they stay out of the chains. The spare flops (``spare_*_flop_*``) hold a
tied D and drive nothing, so a chain through them would test nothing, and a
metal fix that uses one would have to cut the chain. They are added after
the chains are stitched, so no chain passes through them, and their names
mark them. After the
first global placement the flops are stitched by location into 16 chains
(scan_in[15:0] to scan_out[15:0]) whose lengths are within 2% of each other.
The balance forces some chains across a clock domain, and a DLLx1 lockup
latch is inserted wherever a chain passes from one domain to another. The
chain order is written out as a hand-off file.

The clock gates on the lanes, the projection, both Gram registers and the
beam pass are ICG cells behind a wrapper, with their test enable on scan_en.
test_mode bypasses the core reset synchronizer. Capture runs at speed on
core_clk.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all 25 macros in parallel on core_clk, both ports of
the 1R1W macros included, and gives a pass bit per macro. It is started and
read through the TAP as Interface, Memory BIST describes. March C- makes ten
accesses per address, and the engine walks 256 addresses for every macro,
so a run takes 2,560 cycles plus a few dozen for the handshake, about 2,600
against the 12,000-cycle target. The run is shown passing by simulation of
the final netlist.

Targets
-------

These are the specification's targets. None is relaxed, and every timing
exception has a written reason in the constraint files. Timing is checked on
extracted parasitics with the derates of Clocks, resets and crossings.

=======================================  ======================================  =================================
target                                   limit                                   checked by
=======================================  ======================================  =================================
core_clk at SS, 0.63 V, 100 C            680 ps                                  sign-off timing
setup and hold, every mode               met at SS, hold also at FF              sign-off timing
port budgets                             as in Port budgets                      sign-off timing
core_clk insertion delay, func, capture  at most 380 ps                          own script, routed design
SLVT cells                               at most 35% of cells, LVT unrestricted  own script, final netlist
static IR drop per rail                  3% at 1.25 x peak, so 2.4% at peak      sign-off IR
scan chains                              16, lengths within 2%                   floorplan check, shift simulation
memory BIST, 25 macros                   under 12,000 core_clk cycles            testbench, netlist simulation
18-subband report                        within 20,000 core_clk cycles           testbench sustained run
outline                                  1.5:1 at 63% utilization                floorplan check
die area and aspect (fixed at freeze)    at most 60,263 um2, 1.485 to 1.515      sign-off goals
signal routing                           M1 to M7                                floorplan check
spare reach, group centre and each kind  at most 20 um from every register and   own script, final layout
                                         logic gate
instances                                about 120,000 at LANES = 2, the value   first synthesis
                                         nearest the asked-for 82,000
=======================================  ======================================  =================================

Verification
------------

The reference model (``model/``) computes the whole search of a request
exactly as Numeric formats defines it, and asserts every stated width. It
also checks its fixed-point winner against a double-precision search
(Numeric formats, Float check). Its generator writes the vector cases in
``tests/cases/``: a sustained workload, random configurations, codebook
subset and rank restriction, every error code, the full-scale channel
(Design review, DR-2), ties, and short requests for reset and backpressure
runs.

The self-checking top-level testbench is written from this specification,
Interface and Numeric formats, not from the RTL. It compares every report
with the model bit for bit and covers each reset alone and together at its
minimum length, in mid-traffic and from a random start. Its sustained run
measures the throughput and gives the activity for power. Unit testbenches
cover the datapath units against the model. Alongside the testbench we run
a four-state simulation in which no control output is unknown after reset,
a scan shift simulation through all 16 chains, and the BIST simulation on
the final netlist.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``.
``make signoff`` rebuilds the block from a clean checkout and runs it
whole, and ``make project-checks`` runs the project's own target scripts on
the same layout. The flat timing check across a hierarchy does not
apply, because the block is flat with one level.

RTL freeze
----------

The RTL is frozen as it stood for the first whole sign-off run
(``runs/signoff_full2.rst``). None of that run's misses called for an RTL change:
test-mode hold and the scan output buffers were layout faults, and the mutant
survivors called for better tests. From the freeze on, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, and the change and its
reason are entered in Design review.

This document claims no measured figure. Measured results are kept in the
README and in ``runs/``, and figures that rest on the macros' typical-only
views are marked there as estimates.

Hand-off
--------

The block goes to the modem top as:

* the GDS,
* the final netlist,
* the scan chain order,
* the timing abstract, as Liberty and LEF,
* the BIST and TAP register description, which is Interface (TAP and Memory
  BIST).

``make handoff`` builds these views together with the SPEF and the
constraints. Integration notes gives what the top must do with them.

Known risks
-----------

* The Gram register drives 4,224 bits into the adder trees of every lane.
  The lanes sit around it, and its fanout trees are built from the placed
  design.
* The banks deliver up to 1,280 bits a cycle to the rotators at four lanes
  (640 at two). Bank pins face channels toward the band, and each bank's
  rotators sit at its channel, but the 37 um left for channels in each row
  is tight.
* The congestion and long wires above run into the 380 ps insertion-delay
  cap. Our estimate with LVT clock cells leaves 40 to 70 ps of margin.
* 2,198 macro input pins each need about 63 ps of hold at FF, one or two
  buffers each, in the same channels as the bank wires.
* At 2 to 3 W/mm2 the IR limit binds, and over the macros only the M5 to M7
  straps and the M8 and M9 mesh carry current across the bank rows.
* The running-best compare and select must close in one cycle. The lane
  reduction tree is kept in the stages before it.
