Timing at route and the ECO stage
=================================

The first layout (old RTL, 116,975 cells) missed setup by about 19 ps after
the tree and at global route, on paths that start and end in registers of
the RTL (the projection's result_cycle into port_q, and lane word_q into the
selector's pair_entry_q). Those were fixed in the RTL by pipelining, and
synthesis now aims at 93% of the period (120,285 cells). Congestion was low
(29% of global-route capacity, a few gcells over by one track), so
placement density was not what held setup back.

On the flow side we changed what the layout itself got wrong:

- the macros' clock pins, which arrived 30 to 100 ps late (run record
  pd_3_clock_tree),
- the register files' pins and the accumulator channel, where the router
  left faults (run record pd_2_register_file_pins),
- the grid (run record pd_1_power_grid), whose denser M5 costs M3 and M4
  tracks at the via stacks. Global routing still used 28.7% of capacity.

Results
-------

===========================  ===========  ==========  =============================
figure                       layout-0     layout-7    where
===========================  ===========  ==========  =============================
setup after the tree         -19.8 ps     +1.0 ps     flow, estimated wires
setup at global route        -18.7 ps     +19.9 ps    flow, global-route wires
hold at global route         +5.7 ps      +10.0 ps    flow, margin 10 ps
setup, extracted, SS and FF  not run      +18.0 ps    ECO stage, flow SDC
hold, extracted, SS and FF   not run      +6.3 ps     ECO stage, flow SDC
hold buffers inserted        22,953       20,709      flow, tree and global route
router markers               0            0
cells after layout           165,561      151,114     no fill or taps
===========================  ===========  ==========  =============================

The flow's SDC leaves scan_en and test_mode free, so these figures cover the
functional and shift paths together, except the paths between core_clk and
ahb_clk, which it times apart. The sign-off modes are in the sign-off subset
below.

Sign-off subset
---------------

``signoff run signoff/timpani_pmi.toml --only slack`` on layout-7, in
``build/pd/signoff-slack``, worst slack in ps:

=======  ============  ============  ============  ============
mode     setup SS      setup FF      hold SS       hold FF
=======  ============  ============  ============  ============
func     +23.1         +157.8        +19.4         +6.9
capture  +23.1         +157.8        +19.4         +6.9
bist     +23.1         +152.2        +19.4         +6.9
tap      +23.1         +157.8        +19.4         +6.9
shift    +1805.8       +1965.1       -21.6         -33.4
=======  ============  ============  ============  ============

Every miss is a hold miss in shift, on 10 (SS) to 36 (FF) endpoints of the
handshakes from the AHB side into the core (u_ahb_regs.buf_hold_ack into
u_search_ctrl.u_hold_ack_sync.stage1, cfg_data into cfg_num_subbands). In
shift core_clk and ahb_clk are one tester clock, while the flow's SDC times
them apart, so the flow never repaired these paths. The ahb_clk tree is
about 150 ps shorter than core_clk's, which is what the hold checks see.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` on the final database once for each of
the flow, shift and bist SDCs, each round on the last one's result. A round
extracts the routed wires, times the design at SS and FF, and stops with the
layout unchanged when setup and hold are met. Otherwise it takes the fillers
out, opens an incremental global route, repairs setup and then hold on the
extracted wires, legalizes, destroys the wires of every net on a new,
resized, moved or removed instance, routes again, puts the fillers back and
times the result. It writes ``build/flow/eco/7_eco.odb``, ``.def`` and
``.v``, and fails if the router leaves a marker.

On layout-7:

.. code-block:: text

   ECO flow.sdc, before: worst setup slack 18.0 ps, worst hold slack 6.3 ps
   ECO: no setup or hold violation, the layout is unchanged
   ECO shift.sdc, before: worst setup slack 1791.6 ps, worst hold slack -31.7 ps
   ECO: 116 nets touched, 0 of them lose their wires
   ECO shift.sdc, after: worst setup slack 1791.6 ps, worst hold slack 3.0 ps
   ECO: 0 router violations left
   ECO bist.sdc, before: worst setup slack 18.0 ps, worst hold slack 6.3 ps
   ECO: no setup or hold violation, the layout is unchanged

The shift round added 80 hold buffers. The repair had already taken the
wires off the nets that it changed, so none were left to destroy, and the
router routed them and the new ones.

Getting the repair this small took three changes, each seen on these runs:

========================================  ==============  ===================
version                                   hold buffers    result, extracted
========================================  ==============  ===================
hold repair to 2 ps, estimated wires      2,914           hold +6.9 ps
the same on extracted wires               2,609           hold +9.2 ps
only failing ends, estimated wires        101             hold -1.5 ps
only failing ends, aimed 10 ps past zero  80              hold +3.0 ps
on extracted wires
========================================  ==============  ===================

The repair pads every end that meets hold narrowly unless told to keep to
the failing ones, and with wires estimated from the global route it read a
-1.5 ps end as met. Setup works the same way: on a trial with a 25 ps setup
target (``make eco ECO_SETUP_MARGIN=25``, estimated wires) it resized
10,172 cells and rerouted 19,619 nets, and with the repair kept to the
failing paths 71 cells and 279 nets, for 18.0 to 28.2 ps. A round takes
four to six minutes on 6 threads, most of it reading the database and
extracting.

The same sign-off subset on the ECO's DEF (a scratch copy of the
configuration with ``files.def`` pointed at ``build/flow/eco/7_eco.def``)
passes every slack item:

=======  ============  ============  ============  ============
mode     setup SS      setup FF      hold SS       hold FF
=======  ============  ============  ============  ============
func     +23.2         +157.8        +19.4         +6.9
capture  +23.2         +157.8        +19.4         +6.9
bist     +23.2         +152.2        +19.4         +6.9
tap      +23.2         +157.8        +19.4         +6.9
shift    +1805.8       +1965.1       +19.4         +5.1
=======  ============  ============  ============  ============

It still reports FAIL, only because the pending rows for hold in shift and
bist and output hold in shift now have nothing failing under them.

Not checked
-----------

- The other sign-off checks (routing, electrical, power, ir, drc, lvs) on the
  ECO's output, and its GDS, which the ECO does not write.
- The 20,696 hold buffers are mostly on scan shift paths (run record
  pd_3_clock_tree). A chain order that keeps each link on one clock leaf
  would need fewer; that is scan stitching, not done here.
