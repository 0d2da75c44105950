Power grid and static IR drop at the bumps
==========================================

The block is fed from a 48 um bump array over the die, VDD and VSS in a
checkerboard, and the limit is 3% of the supply per rail at 1.25 times the
peak workload's power, which we hold as 2.4% at the peak. The flow's own
report (vectorless, slow corner, sources spread over the top straps) read
30% at 856 mW on the first layout, which says little about either the
workload or the bumps.

Peak power
----------

We estimate the peak from the power report of the routed netlist at the
typical corner (0.7 V, 25 C, the corner that sign-off uses for power) with
the flow's extracted parasitics. Every data net toggles in 20% of core_clk
cycles, the clocks run at their periods with every clock gate open (all
lanes and banks busy), and the macros come from the copies of their views
without power groups, so that each draws only its specified figure.

=============  ========  ===========================================
part           mW        source
=============  ========  ===========================================
sequential     47.0      power report, layout-7
combinational  48.8      power report, layout-7
clock tree     19.9      power report, layout-7
macros         46.5      20 x 2.0 + 4 x 1.5 + 0.5, locked limits
total          162.5     166.5 on the first layout
=============  ========  ===========================================

The propagated activity that OpenSTA uses by default gave 838 mW at the
same corner, because toggle densities add up through the adder trees. It is
not a workload figure.

Check
-----

``scripts/bumps.py`` places one feed point for each bump on the M9 strap of
its net under the bump, from the DEF, and writes ``signoff/bumps.toml`` and
OpenROAD voltage source files. ``make ir-drop`` runs
``scripts/ir_drop.tcl``: the power above, the specified macro power on each
macro instance, ``analyze_power_grid -vsrc`` for each net, and M8 and M9 at
0.401 ohm a square (``set_layer_rc -resistance 0.01``), as sign-off takes
them. Each source is a square of the strap's width.

What limited the drop
---------------------

The first grid had 1.6 um M8 and M9 straps on the 48 um pitch and M5 straps
every 5.4 um. On the first layout it dropped 40.7 mV (5.8%) on VDD. VSS
read 41.7%, which we did not explain before the grid was replaced. We then
covered M8 and M9 about two thirds (2 um M8 straps, the deck's limit, every
3 um, 4 um M9 straps every 6 um, with a strap of each net 3 um either side
of each bump column), and judged the rest by making parts of the network
ideal in turn, on the first layout at 166.5 mW:

=============================================  ==========
network                                        VDD drop
=============================================  ==========
dense M8 and M9 mesh                           24.96 mV
M8, M9, V7 and V8 ideal                        21.04 mV
M5 to M7 with V5 and V6 ideal                  20.73 mV
M1, M2 and the V1 to V4 stacks ideal           9.90 mV
everything below M8 ideal                      1.98 mV
=============================================  ==========

Most of the drop was in the rails and the via stacks from M2 to M5, so we
halved the M5 pitch to 2.7 um. On the same layout (147.5 mW with estimated
wires) that took VDD from 22.1 to 11.6 mV, and halving the M6 pitch as well
gained only 1 mV more, so M6 stays at 5.4 um.

The denser M5 then blocked the router at two register-file pins (6
violations), so M5 is kept out of a 1.2 um band in front of every macro's
pin edge while the grid is built. The straps still cross the macros.

Result
------

On layout-7, the last one (routed, extracted, 162.5 mW), ``make ir-drop``
gives:

.. code-block:: text

   Power: logic 116.0 mW, macros 46.5 mW, total 162.5 mW at activity 0.2
   VDD: worst drop 12.76 mV, 1.82% of 0.70 V (limit 2.40%) pass
   VSS: worst drop 9.53 mV, 1.36% of 0.70 V (limit 2.40%) pass

====  ==============  ==============  ==============  ================
rail  first grid      new grid        limit           worst at (um)
====  ==============  ==============  ==============  ================
VDD   40.7 mV, 5.8%   12.8 mV, 1.82%  16.8 mV, 2.4%   282.3, 32.1
VSS   41.7%           9.5 mV, 1.36%   16.8 mV, 2.4%   262.5, 166.9
====  ==============  ==============  ==============  ================

The first grid's figures are from the first layout at 165.5 mW. Layout-5
read the same within 0.3 mV. The flow's vectorless report on layout-7 now
reads 2.8% at 699 mW with its own sources, against 30% before.

Sign-off
--------

``signoff run signoff/timpani_pmi.toml --only power,ir`` on layout-7, with
the bumps of ``signoff/bumps.toml`` as sources, passed. The bench's workload
on the final netlist gave 150.1 mW (47.5 mW of it in the macros), a little
under our 162.5 mW, and the drops agree with ours at the same VDD spot:

.. code-block:: text

   drop/VDD  1.6194 % (at most 2.4), 11.3 mV at _166465_ (282.339, 32.13)
   drop/VSS  1.3841 % (at most 2.4), 9.69 mV at clkbuf_4_13__f__027727_ (282.474, 183.06)
   note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 12 points of power.sources

Not checked
-----------

- The 20% toggle rate is our assumption for the peak. The bench's workload
  gave less, and a heavier one would drop more in proportion.
- Current density (no limit in the kit) and the drop inside the macros.
