Test
====

Timpani-PMI is tested through 16 full-scan chains and a March C- memory BIST
on all 25 macros. We check the chains by a shift simulation of the final
netlist, and we prove that netlist equal to the RTL with scan held off. The
make targets are ``scan-sim``, ``scan-sim-bad`` and ``equiv``. Each runs
after ``make final`` on copies of the ECO's final netlist and the chain
order file in ``build/dft``.

Scan chains
-----------

After the floorplan every flop is swapped for its ASAP7 scan twin (SDFH),
except those of the TAP, the reset synchronizers and the report buffer's
clock mux, which control test, reset and a clock. After the first global
placement the scan flops are stitched by location into 16 chains, in
vertical bands of equal flop count, so that every chain starts and ends by
the scan pins on the south edge.

=====================================  ===========================================
item                                   final layout (LANES = 2)
=====================================  ===========================================
scan flops                             26,128
flops not scanned                      63 (TAP, reset synchronizers and clock
                                       mux)
chain length                           1,633 flops in every chain
lockup latches                         5, one in each of chains 11 to 15
ahb_clk flops                          455, all at the ends of chains 11 to 15
=====================================  ===========================================

SDFH has only a QN output, so every flop inverts from SI to QN. Each
chain's last flop drives scan_out through an AND3 gate that opens only while
test_mode and scan_en are both high, so scan_out stays low in functional use
and in capture. A chain of N flops therefore delivers scan_in after exactly
N shift cycles, complemented when N is odd.

The chain order file (``scan_chains.tsv`` in the flow's results) is the
hand-off to pattern generation. It has one line for each scan cell, in shift
order from scan_in:

=========  ==============================================================
column     content
=========  ==============================================================
chain      0 to 15, the index of scan_in and scan_out
position   0 at scan_in, counting lockup latches
instance   the flop, or ``lockup``
clock      the clock port that reaches the cell
inverted   1 where the cell holds the complement of what entered the chain
=========  ==============================================================

Lockup latches
--------------

Within a chain the flops of one clock are kept together, the core_clk flops
first, so a chain changes clock at most once. In shift the tester drives
core_clk and ahb_clk in phase at 5 ns, but their trees are built apart. A
DLLx1 latch is placed between the last core_clk flop and the first ahb_clk
flop, clocked like the core_clk flop. It is open while that clock is low and
holds the bit through the high phase, so the ahb_clk flop takes the right
bit at the next rising edge whatever the skew between the two trees. The
latch adds half a cycle and no shift cycle, which is why the chain order
file gives it a position but the chain length counts flops alone.

Shift simulation
----------------

``make scan-sim`` runs ``tb/scan/scan_shift_tb.sv`` on the final netlist
with the kit's cell models and the macro models of ``tb/models``. The kit
ships models for its RVT cells only, so they are copied under the LVT and
SLVT names. The simulation runs in four states with no timing, and every
flop starts unknown.

==================  ==========================================================
setting             value
==================  ==========================================================
clocks              core_clk and ahb_clk from one 5 ns tester clock, tck 20 ns
held                test_mode 1, scan_en 1, core_rst_n, ahb_rst_n and trst_n 1,
                    tms 1, other inputs 0
pattern             a 31-bit LFSR sequence for each chain, seeded apart
cycles              twice the longest chain plus 64 (3,096)
scan_in             changes 1 ns after the rising edge
scan_out            strobed 1 ns before the next rising edge
==================  ==========================================================

The testbench reads the chain order file and takes from it each chain's
length N (its flops) and the polarity of its output (from the last flop's
``inverted`` column). Then every chain must:

* show its first known scan_out bit after exactly N cycles, because before
  that it holds the unknown start state,
* deliver every later bit equal to the bit sent N cycles earlier, with the
  expected polarity,
* show no unknown bit from then on.

After the shift, scan_out must read 0 on every chain with test_mode or
scan_en low (capture, and functional use with either setting of scan_en),
whatever the chains hold.

Because each chain carries its own sequence and every bit that enters is
compared, a lost, doubled or crossed bit, a miswired lockup latch, a broken
scan enable and a wrong length in the file all fail. The run ends with
``SCAN PASS`` or ``SCAN FAIL`` and the simulator's exit code follows it.

``make scan-sim-bad`` shows that the check can fail. It runs the testbench
twice on broken inputs, made by ``scripts/scan_faults.py``, and passes only
if both runs fail on the broken chain alone.

==============================================  =========================================
broken input                                    result
==============================================  =========================================
chain file with the last flop of chain 5        chain 5 fails: first known bit after
removed                                         1,633 cycles against 1,632 in the file,
                                                834 of 1,698 bits wrong
netlist copy with the SI pin of the middle      chain 9 fails: no known bit, 1,697 of
flop of chain 9 left open                       1,697 bits unknown
==============================================  =========================================

The shift simulation leaves out timing, so it cannot show a missing lockup
latch or a hold miss between the two clock trees. Shift setup and hold,
lockup latches included, are covered by the shift-mode constraints at
sign-off. Capture and the contents of the macros, which are not in the
chains, are not simulated either.

Equivalence
-----------

``make equiv`` proves the last netlist of the flow equal to the RTL in
functional mode:

* The RTL files are copied and synthesized again by the flow's own script,
  which also writes the inner stages of synthesis that guide the proof. That
  netlist must be identical to the one that went into layout, or the target
  stops: the layout is then older than the RTL, and a proof would compare
  two different designs.
* The reference is the copied RTL, read as one flat module, with the 25
  macros as black boxes compared at their pins.
* scan_out is removed from the reference and from a copy of the netlist,
  where it stays as internal wires.
* core_clk, ahb_clk and tck are all listed as clocks, and scan_en and
  test_mode are held at 0.
* Registers are matched freely. Every power-up state of the netlist must be
  matched by one of the RTL, and an unknown value of the RTL (a case item
  without a default, a read past the end of an array) may be any value.

Only a complete proof passes. A difference, an undecided point or the end of
the 30-minute budget fails the target. The whole design is proved at once,
so no unit-by-unit proof is needed at this size.

The check was seen to fail twice. Against an RTL that had gained a pipeline
stage in the projection after layout, the proof found a difference at the
write data of an accumulator macro (this is now stopped earlier by the
netlist comparison). A netlist copy with one XOR2 cell of the datapath
replaced by XNOR2 gave no proof within 14 minutes, which also fails.

The proof leaves out:

* scan shift and capture (test_mode or scan_en at 1), and with them the core
  reset bypass of test_mode, which no check here exercises,
* glitches on clocks and resets, and the clock-domain crossings, which are
  left to the crossing check of sign-off,
* the contents of the macros,
* 22 register bits that synthesis removed because nothing reads them,
* timing.

Memory BIST
-----------

MBIST runs March C- on all 25 macros in parallel on core_clk, both ports of
the two-port macros included, and is started and read through the TAP as
Interface, TAP and Interface, Memory BIST describe. It has no part in the
checks above. The testbench's BIST test drives it through the TAP, and
sign-off runs every testbench run on the final netlist as well as on the RTL.

Functional testbench
--------------------

``tb/timpani_pmi_tb.sv`` works through the ports alone, so the same runs
serve the RTL and the final netlist. Every report on the stream is compared
bit for bit with the reference model's vectors in ``tests/cases``, and
every run ends in ``BENCH PASS`` or stops at its first ``BENCH FAIL``. The
twelve runs of design.json take about 9 s together in Verilator:

==========================  ===================================================
run                         what it checks
==========================  ===================================================
test=workload               three 18-subband requests back to back with no
                            stalls, and ``FIGURE report_cycles``
test=random                 mixed counts and sets with random gaps, REPORT_COUNT
                            and fetches sampled during traffic
test=subset_errors          a staged BEAM_SUBSET reaches the core only through
                            a commit, even across a core reset, then the subset
                            case (its last request keeps beam 11 as the fourth
                            beam) and the error case
test=backpressure           rpt_ready stalls, cov_valid gaps, a request offered
                            while a report waits
test=ahb                    register map, commit rules, readback status 0, 1
                            and 2, wait states, a transfer right after ahb_rst_n
test=mbist                  TAP, BIST from idle, during a search and during a
                            stream of requests with every macro passing, and
                            ``FIGURE bist_cycles``
test=mbist_fault            BIST with faulty macros, below
test=reset_core             core_rst_n alone in every phase of the traffic
test=reset_ahb              ahb_rst_n alone, also in each cycle of the
                            configuration handshake
test=reset_tap              trst_n alone, in scans and during BIST
test=resets_together        all three resets at once, from the start state and
                            from mid-traffic
test=fullscale_ties         full-scale inputs and ties, including no signal at
                            NOISE_VAR 1, where the rank-2 determinant is 4,096
==========================  ===================================================

The macro models in ``tb/models`` can stick one read data bit, so that a
run can show BIST finding a bad macro. The fault is off unless a run asks
for it:

=====================  ========================================================
plusarg                meaning
=====================  ========================================================
+mem_fault=A,B         every macro whose instance path contains A or B
+mem_fault_bit=N       the data bit, 0 by default
+mem_fault_value=V     its level on every read, 1 by default
=====================  ========================================================

The run ``+test=mbist_fault +mem_fault=u_acc0,u_report_buf`` faults the
report buffer and the first accumulator of each lane. MBIST_STATUS must then
show done, every bank passing, exactly two of the four accumulators and the
report buffer failing, and the all-pass bit low. The run sends only error
requests, whose reports use no accumulator, and reads no report back.

Mutant checks
~~~~~~~~~~~~~

``scripts/mutant_check.sh N`` applies ``tests/cases/mutants/N.patch`` to a
copy of the RTL, builds the testbench on it and runs every run until one
fails, and exits non-zero when none does or the build fails. ``none``
builds the RTL unchanged, which every run must pass. N is the mutant's
number in the sign-off's draw, and the patches of single instances compare
``%m`` with the instance's path.

These mutants survived the last whole sign-off run and are now caught:

======  ===============================================  ================================
mutant  change                                           caught by
======  ===============================================  ================================
7       lane 1 form A2, negate count bit 2 stuck at 1    test=fullscale_ties, ties
                                                         request 7 (no signal, NOISE_VAR 1)
11      committed subset follows the staged one          test=subset_errors, first request
13      BIST enable stuck at 0                           test=mbist_fault
14      report buffer BIST compare stuck at 0            test=mbist_fault
21      bit 3 of the fourth kept beam stuck at 0         test=subset_errors, subset
                                                         request 11
106     lane 0 accumulator 0 BIST range stuck at 0       test=mbist_fault
107     lane 0 accumulator 0 BIST read stuck at 0        test=mbist_fault
======  ===============================================  ================================

These are still not caught:

* 5 and 6, in the n = 1 determinant of lane 0. Both act only where n = 1
  is taken in a subband of the winning hypothesis. Mutant 5 also needs
  ``|Re b_1|`` of at least 2^24, and mutant 6 needs ``N2 + d_1`` of at
  least 2^25 in magnitude, where the full-scale and greedy vectors reach 6.8
  and 21 million. A bound over the input range (a linear program on one
  subband at NOISE_VAR 1, for 64 sampled passes and hypotheses) puts
  ``(N2 + a_1)(N2 + d_1)`` below 0.69 x 2^48 whenever mutant 5 acts, so
  ``det_1`` is negative and clamped to 1 with or without it. Only a large
  NOISE_VAR lifts that bound, and a vector would then need other subbands
  to make such a hypothesis win. A random search over 300 full-scale
  channels for each found no report that changes, and no directed vector
  has been built.
* 19, the reset term of one shadow register's clock gate. Every shadow
  term is written once a subband before the broadcast takes it, so what it
  loads during reset is never read.
* 93, the turn stage's valid bit in the projection's busy term. The 28
  reads of a subband travel as one train, so a neighbouring stage is valid
  whenever the turn stage is.
* 94, the report buffer's written flag a cycle early. REPORT_COUNT then
  moves in the cycle that word 1 is written instead of the next, which the
  synchronizers to ahb_clk cannot show.
* 98, reload_first loading outside the reload cycle. done_info is written
  several cycles before the reload that takes it and holds for the whole
  slot, so the value loaded a cycle early is the same.
* 102, bit 0 of issue_cycle cleared between subbands. The count stops at 28
  after every subband, and before the first one it only fills the cycle
  field of invalid tokens, which starts nothing.
* 103, trace_clear set by reset. The trace is cleared by the first beat of
  every request anyway.

Run times
---------

Run times were measured on the first routed layout with 4 threads. The
results are those of the final layout (commit 030a5cf).

================  ==========  ==============================================
target            run time    result
================  ==========  ==============================================
scan-sim          2.6 s       16 chains pass, 27,152 bits compared, scan_out
                              held low outside shift
scan-sim-bad      5.9 s       both broken inputs fail, as they must
equiv             2 min 14 s  equivalent (synthesis 60 s, proof 69 s)
================  ==========  ==============================================
