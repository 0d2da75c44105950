SLVT share of the cells
=======================

SLVT cells may be at most 35% of the cells. Sign-off does not count them, so
``make check-vt-share`` runs ``scripts/vt_share.sh`` on the final netlist.
It counts every standard cell by its threshold flavour, leaves fill, decap
and tap cells out, and fails above the limit, on a netlist that it cannot
read, or on one without standard cells. Synthesis prints the same count for
its own netlist.

========================  ==========  ==========  ========
netlist                   cells       SLVT        share
========================  ==========  ==========  ========
synthesis, old RTL        116,950     9,785       8.4%
layout-0, final           165,561     45,960      27.8%
layout-7, final           151,114     16,404      10.9%
========================  ==========  ==========  ========

Timing repair on the first layout swapped some 90,000 cells' threshold while
it chased the 19 ps miss. With the pipelined RTL the layout needs far fewer
SLVT cells.

The check fails as it must with a limit below the measured share:

.. code-block:: text

   $ make check-vt-share SLVT_LIMIT_PCT=10
   scripts/vt_share.sh .../6_final.v 10
   SL 16404 10.9%
   L 134710 89.1%
   SLVT share 10.9% of 151114 cells is over the limit of 10%: FAIL
   make: *** [Makefile:82: check-vt-share] Error 1

Not checked: the share after an ECO, which swaps thresholds too. Run the
check on ``build/flow/eco/7_eco.v`` when an ECO changes the layout.
