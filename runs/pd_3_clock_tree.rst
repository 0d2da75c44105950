core_clk insertion delay and the macro clock pins
=================================================

The cap is 380 ps from the core_clk port to every register and macro clock
pin, in func and capture, at every corner. ``make check-insertion`` measures
it on the final netlist with the flow's extracted parasitics, in OpenSTA, one
session for each mode and corner, with propagated clocks and without the
on-chip variation derates. A sink is every register, latch and macro clock
pin that core_clk alone reaches in the mode. A falling edge counts from half
a period.

Cause
-----

The clock tree script keeps the macros' clock pins off the tree, because the
tree builder would balance them apart from the registers, and afterwards
hangs each pin on the leaf net of its nearest register. A macro clock pin is
25 fF at the macro's edge, so that leaf got a large load and a long stub. On
the first layout the macros were clocked 30 to 100 ps after their registers:

.. code-block:: text

   func slow: core_clk insertion delay 288.3 to 402.7 ps over 23862 sinks,
     limit 380 ps, FAIL (u_cov_store.gen_bank[19].u_ram.u_macro/clk)

A path into a late macro needs that much more delay for hold, on top of the
macro's own 63 ps at the fast corner.

Fix
---

Each macro clock pin now gets a buffer of its own, driven from the net above
its register's leaf buffer, so that it stands level with the leaf buffers,
and placed outside the halo next to the pin. With a buffer of the leaf's own
size, two banks got a BUFx4 with a 64 ps slew at the pin and stayed over the
cap (layout-5). With a BUFx12f, the tree's largest buffer, at every macro
pin, the macros arrive with their registers (layout-7).

======  =======  =============  =============  ===========
layout  mode     slow (ps)      typical (ps)   fast (ps)
======  =======  =============  =============  ===========
0       func     288 to 403     not run        not run
5       func     319 to 388     242 to 289     196 to 233
5       capture  319 to 388     242 to 289     196 to 233
7       func     320 to 367     242 to 276     196 to 226
7       capture  320 to 367     242 to 276     196 to 226
======  =======  =============  =============  ===========

The worst sink at the slow corner is still a bank's clock pin (bank 17),
13 ps under the cap. The register clock pins lie between 320 and about
350 ps.

Hold
----

Of the 20,696 hold buffers in layout-7, 16,932 lie on the way to a scan
input (SI) and 84 on the way to a macro input. With the macros clocked with
their registers, the data paths into the 2,198 macro inputs mostly cover the
macros' hold need by themselves. The shift paths from one scan flop's QN to
the next one's SI are what take the buffers, about one for each link of the
chains, and they need it in shift mode at sign-off too.

The check fails as it must
--------------------------

``make check-insertion INSERTION_LIMIT_PS=300`` on layout-7:

.. code-block:: text

   func slow: core_clk insertion delay 319.7 to 366.9 ps over 25737 sinks
     (0 shared with other clocks), limit 300 ps, FAIL
     (u_cov_store.gen_bank[17].u_ram.u_macro/clk)
   make: *** [Makefile] Error 1

A missing netlist or SPEF, or a script error that leaves no result line,
fails the target as well.

Not checked
-----------

- The report buffer's read clock pin is reached by core_clk only in BIST
  mode, which the cap does not cover. It is not counted in func or capture.
- The insertion delay of ahb_clk and tck, which have no cap.
