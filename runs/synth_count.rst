First synthesis count and the LANES decision
============================================

We synthesized the complete RTL at the slow corner (LVT and SLVT, 680 ps,
registers kept, clock gates kept) at LANES = 4 and LANES = 2, flat and with
every top-level unit kept as its own module (``make synth-count``), from
commit 8d3e88d.

.. list-table::
   :header-rows: 1

   * - unit
     - plan at 2 lanes
     - synthesized at 2 lanes
     - synthesized at 4 lanes
   * - metric lanes (all)
     - 32,000
     - 65,181
     - 129,029 (four lanes)
   * - projection
     - 13,000
     - 36,484
     - 66,545
   * - gram_reg
     - 9,000
     - 17,382
     - 17,394
   * - beam_pass
     - 1,500
     - 3,932
     - 3,985
   * - cov_store
     - 3,000
     - 3,695
     - 3,683
   * - cov_ingest
     - 2,000
     - 3,463
     - 3,567
   * - selector
     - 1,000
     - 1,296
     - 1,752
   * - ahb_regs
     - 1,500
     - 1,301
     - 1,335
   * - search_ctrl
     - 800
     - 1,318
     - 1,198
   * - mbist
     - 2,000
     - 254
     - 256
   * - tap_ctrl
     - 400
     - 239
     - 251
   * - report_buf
     - 300
     - 201
     - 203
   * - total, units kept apart
     - about 70,000
     - 134,783
     - 229,263
   * - total, flat
     -
     - 116,732
     - 199,568

The per-macro BIST comparators sit in the SRAM wrappers, so they count under
cov_store, the lanes and report_buf rather than mbist.

The plan's table was low in three places:

* An exact rotation by a run-time sixteenth root, with the specified
  rounding, costs about 1,300 to 1,700 cells, against the 400 assumed. The
  projection needs 16 of them at two lanes.
* Each lane forms seven quadratic forms over all 4,224 Gram bits every
  cycle, and its two 27x27 determinants need six multipliers. A lane is
  about 32,600 cells with its units kept apart.
* ASAP7 flops have only an inverted output, so the two Gram registers
  (8,448 flops) carry about as many inverters again.

Decision
--------

LANES = 2 is the value nearest the specified 82,000 instances (116,732 flat
against 199,568), so the block is built at two lanes. The flat count is over
the roughly 110,000 cells that the sign-off command fits on this machine in
one level. Going below the range (one lane) would bring the count near
82,000, but one lane takes about 26,000 cycles for an 18-subband request,
which misses the 20,000-cycle target. We keep two lanes, meet the throughput
target, and take the sign-off memory risk, which the machine's notes put at
113,000 cells fitted with four parallel jobs. The planned size in the
documents is corrected to the synthesized count.

The first flat run also showed a worst slack of -846 ps by the synthesis
estimate, set by the beam pass's top-four insertion. Synthesis relaxes the
whole clock when one path misses by that much, so that path is fixed first
(see the timing run records).
