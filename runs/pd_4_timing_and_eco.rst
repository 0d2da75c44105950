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
functional and shift paths together. The sign-off modes are in the sign-off
subset below.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` on the final database: it extracts the
routed wires, times the design at SS and FF, and stops with the layout
unchanged when setup and hold are met. Otherwise it takes the fillers out,
opens an incremental global route, repairs setup and then hold, legalizes,
destroys the wires of every net on a new, resized, moved or removed
instance, routes those again, puts the fillers back and times the result.
It writes ``build/flow/eco/7_eco.odb``, ``.def`` and ``.v`` either way, and
fails if the router leaves a marker.

On layout-7 nothing fails, so it is a no-op:

.. code-block:: text

   ECO before: worst setup slack 18.0 ps, worst hold slack 6.3 ps
   ECO: no setup or hold violation, the layout is unchanged

To see the repair path work we ran it with a setup target of 25 ps
(``make eco ECO_SETUP_MARGIN=25``, into a scratch folder):

=======================  =================  =================
                         first version      final version
=======================  =================  =================
cells resized            10,172             71
buffers in and out       274 and 352        none
hold buffers             2,610              2
nets routed again        19,619             279
markers after routing    0                  0
setup before and after   18.0 to 29.4 ps    18.0 to 28.2 ps
hold before and after    6.3 to 8.6 ps      6.3 to 6.3 ps
=======================  =================  =================

The first version resized cells across the whole design (the repair sizes
everything together before detailed routing unless told to keep to the
failing paths), and repaired hold to a 5 ps margin although no endpoint
failed. The final version keeps the setup repair to the failing paths, and
repairs hold only where it fails, to 2 ps. One ECO took about six minutes
on 6 threads, most of it reading the database and extracting.

Sign-off subset
---------------

``signoff run signoff/timpani_pmi.toml --only slack`` on layout-7, in
``build/pd/signoff-slack``:

SLACK_RESULTS

Not checked
-----------

- Hold and setup of the ECO's output at sign-off; only the ECO's own
  extraction timed it.
- The 20,696 hold buffers are mostly on scan shift paths (run record
  pd_3_clock_tree). A chain order that keeps each link on one clock leaf
  would need fewer; that is scan stitching, not done here.
