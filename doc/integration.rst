Integration notes
=================

Timpani-PMI goes into the modem top as one flat hard block with its 25 SRAM
macros inside. It sits between the channel estimator on its west edge and
the CSI encoder on its east edge, with the AHB-Lite, TAP, scan, clock and
reset pins on the south edge. The outline is fixed at RTL freeze: the die is
299.592 x 201.150 um (60,263 um2) at LANES = 2 (see Timpani-PMI specification,
Floorplan).

Hand-off views
--------------

``make handoff`` builds the views below from the final routed database. The
names follow the pattern shown, and the integrator sets the exact paths.

==================  ===============================================  =============================================
view                file                                             use in the top
==================  ===============================================  =============================================
GDS                 ``build/handoff/timpani_pmi.gds``                layout, merged into the top's GDS
LEF                 ``build/handoff/timpani_pmi.lef``                outline, pins and blockages for placement
Liberty             ``build/handoff/timpani_pmi_<corner>.lib``       timing abstract of the ports in func mode, one
                                                                     file for each of slow, typical and fast
netlist             ``build/handoff/timpani_pmi.v``                  final netlist, for simulation and LVS
SPEF                ``build/handoff/timpani_pmi.spef``               parasitics of the block's own nets
SDC                 ``build/handoff/timpani_pmi_<mode>.sdc``         constraints of each mode (func, shift,
                                                                     capture, bist, tap), written out flat
scan chain order    ``build/handoff/scan_chains.tsv``                chain order for pattern generation
==================  ===============================================  =============================================

Each Liberty view is written in a session that loads only its own corner,
because with several corners loaded the fast view took the slow corner's
figures. The views are written without input drivers, since the view writer
would add the driver's delay to every arc. Without the drivers, three input
paths read a hold requirement of 1.7 to 4.9 ps at the pins (ahb_hwrite into
the AHB slave and cov_last into ingest, with a minimum input delay of 0), and
the top must meet it from its own side. The views cover func mode only. The
macros have typical timing alone, which is used at all three corners. The
abstract blocks every layer over the whole die. ``scripts/check_handoff.py``
checks that every view is present, that each Liberty view and the abstract
carry every port, that the fast view is faster than the typical and the slow
one, and that the abstract has the die's size.

The BIST and TAP register description is Interface, in its TAP and Memory
BIST sections.

Clocks and insertion delay
--------------------------

The top supplies three clocks, asynchronous to each other:

* core_clk at 680 ps,
* ahb_clk at 2.5 ns,
* tck at 20 ns.

The one exception is scan shift, where the tester drives core_clk and
ahb_clk in phase from one clock at 5 ns, and the block is timed that way.

core_clk insertion delay inside the block is capped at 380 ps in func and
capture. The top sets this cap so that the block's port registers can be
balanced with those of the channel estimator and the CSI encoder. The port
budgets below count from the mean clock arrival at the block's port
registers, so the top's tree must bring its own port registers to the same
arrival, within its skew budget.

Port timing
-----------

Each budget is the external delay that the block was closed against. The
top's path from its launching register to the pin, or from the pin to its
capturing register, must fit in it.

=========================  ==================================  ========  ====================================
interface                  ports                               clock     top's share of the cycle
=========================  ==================================  ========  ====================================
covariance stream, west    cov_valid, cov_ready, cov_data,     core_clk  272 ps in and out
                           cov_last
report stream, east        rpt_valid, rpt_ready, rpt_data,     core_clk  340 ps in and out
                           rpt_last
AHB-Lite, south            ahb_*                               ahb_clk   1.1 ns in and out
TAP, south                 tms, tdi                            tck       10 ns in
TAP, south                 tdo, tdo_en                         tck       10 ns out, from the falling edge
scan, south                scan_en, scan_in, scan_out          shift     2.5 ns in and out
=========================  ==================================  ========  ====================================

In shift every functional port also has 2.5 ns. Every port was timed with a
BUFx2_ASAP7_75t_L driver and a 4 fF load. An input driven more weakly, or an
output loaded more heavily, must be timed again by the top with its own
figures.

Both streams have a register slice at the block's pins, so on the block's
side only wire and buffers lie between a pin and its flop.

Resets
------

The three resets are independent. Interface, Resets gives each one's
minimum length and what a reset of one domain alone does to the other two,
so the top may assert them in any order and alone.

* core_rst_n may be asserted and released at any time. The block releases
  it through its own synchronizer.
* ahb_rst_n is HRESETn and must be released synchronously to ahb_clk. The
  block has no release synchronizer for it and takes a transfer in the first
  ahb_clk cycle after release.
* trst_n resets the TAP asynchronously and needs no clock.

Apart from the TAP and the reset synchronizer, the block resets its flops
synchronously, so core_clk and ahb_clk must run for the whole minimum length
of their resets. After a core reset the block holds no configuration and
keeps cov_ready low. The AHB side sends its committed set again by itself,
so the top does not have to configure the block again.

IR drop and supply
------------------

Static drops add from the package through the top's grid to the cells, so
the 3% limit of the specification is divided between the levels. The
block's share is 2.4% of the supply at its peak workload's power (3% at 1.25
times the peak). It is analysed with the bumps above the block as ideal
feed points. The top must budget its own grid, bumps and package with
what is left and add the two drops when it checks the whole path.

The peak workload is back-to-back 18-subband requests with all lanes and
banks active. Of its power, 46.5 mW is the specified macro power (2.0 mW
per covariance bank, 1.5 mW per accumulator, 0.5 mW for the report buffer).
The whole block is expected at about 2 to 3 W/mm2, which is an estimate
until the measured figure is recorded with the runs.

The block's grid ends in an M8 and M9 mesh. It expects a bump array over the
block at 48 um pitch, with VDD and VSS bumps alternating in a checkerboard,
and the IR result holds only for that array. Signals inside the block use M1
to M7, and M8 and M9 carry the supply, so the top routes no signal across
the block.

Scan
----

The block has 16 scan chains of nearly equal length (within 2%), from
scan_in[15:0] to scan_out[15:0]. The chain order file of the hand-off gives
the flops of each chain in shift order, and lockup latches are already in
place wherever a chain crosses a clock domain.

=========  ==============================================================
signal     use
=========  ==============================================================
test_mode  1 in shift and capture, where it bypasses the core reset
           synchronizer
scan_en    1 in shift and 0 in capture, and the test enable of the clock
           gates
scan_in    chain inputs, ignored in functional use
scan_out   chain outputs, not strobed outside shift
=========  ==============================================================

Shift runs at 5 ns with core_clk and ahb_clk in phase. Capture runs at
speed on core_clk (680 ps). The TAP and the reset synchronizers are not in
the chains. In functional use the top ties test_mode and scan_en low.

TAP and memory BIST
-------------------

The block has its own IEEE 1149.1 TAP on tck, tms, tdi, tdo and trst_n.
Interface, TAP gives its instruction codes, IDCODE and data registers. tdo_en
is high while the TAP shifts and can enable the top's TDO driver. TDO and
tdo_en change on the falling edge of tck.

Memory BIST tests all 25 macros through that TAP, with a pass bit per macro.
Interface, Memory BIST gives the procedure. A run requested during a search
starts after that search's report has been sent, and the block takes no
covariance until the run ends.
