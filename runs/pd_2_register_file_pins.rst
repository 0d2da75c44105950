Router violations at the register files
=======================================

With the pipelined RTL (120,285 cells) and the denser grid, detailed routing
left a few markers, all at the west pin edge of the two R0 and MX
accumulators (fakeregfile_128x64): end-of-line and metal spacing faults and a
short between a data net and the macro's VDD bar on M4, at (268.10, 7.97)
and (268.10, 13.34). The final extraction then stopped on the shorts, so
layout-1 has no parasitics.

A register file has its 144 signal pins on a 0.144 um pitch along one edge,
each a 24 nm square on M4 beside the macro's own M4 supply bars, twice as
dense as a bank's. Three causes were taken apart in turn.

- M5 straps in the halo. A VSS and a VDD strap stood 0.75 to 1.05 um in
  front of the pins. The grid script now blocks M5 in a
  band from 1.2 um outside each macro's pin edge to 0.5 um inside it while
  pdngen runs, and removes the blockage again. The same six violations
  remained (layout-2), so the straps were not the cause on their own.
- A full channel. The 8 um channel between a lane's two accumulators holds
  the registers and hold buffers of 288 pins. In layout-2 it held 1,136
  cells (247 hold buffers) at 69% of its rows, against 40 to 56% elsewhere.
  We widened it to 12 um.
- The pins' place against the M5 tracks. Widening the channel moved the
  accumulator by 4 um, which put its pins a quarter track off the M5 tracks
  (0.012 um + 0.048 um k), and the router then left 287 violations there
  (layout-3). The banks, whose pins are twice as far apart, route at any
  offset. The floorplan now moves an R0 or MX register file by whole sites
  to the nearest place where its pins lie midway between two M5 tracks, as
  they did in layout-2.

======  ================================  ==========  ==================
layout  change                            violations  accumulator x (um)
======  ================================  ==========  ==================
1       new RTL, M5 at 2.7 um             6           268.056
2       M5 kept out of the pin band       6           268.056
3       channel 8 to 12 um                287         272.052
4       pins between M5 tracks            (stopped)   report buffer off
5       nearest such site, either way     0           271.944
6       macro clock buffers (no change    3           271.944
        to the floorplan)
7       route clean-up after layout 6     0           271.944
======  ================================  ==========  ==================

Layout-4 stopped at macro placement, because the search only moved east and
pushed the report buffer off the core. It searches both ways now.

Layout-6 changed only the clock tree, and the router again left three
markers at the same pin as in layout-2 (wdata_in[53] of lane 1's first
accumulator, 24 nm below a VDD bar). The fault comes and goes with the
routing around it, so the route stage now ends with a clean-up
(``flow/route.tcl``): the nets at each marker and those of the macro pins
within 0.5 um lose their wires and are routed again, up to three times. In
layout-7 one round rerouted 7 nets (3 markers) and left none.

The wider channel did not thin out the cells in it as much as hoped: the
placer filled the extra room with lane logic, and in layout-7 it held 1,602
cells (350 hold buffers) at 63% of its rows.

Not checked: sign-off's own routing check on layout-7, and whether the
channel could go back to 8 um now that the pins sit between the tracks.
