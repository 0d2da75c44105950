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
except those of the TAP, the core reset synchronizer, the AHB slave's
synchronizer of the core-in-reset flag and the report buffer's clock mux,
which control test, reset and a clock. After the first global
placement the scan flops are stitched by location into 16 chains, in
vertical bands of equal flop count, so that every chain starts and ends by
the scan pins on the south edge.

=====================================  ===========================================
item                                   layout flow20 (LANES = 2), run full13
=====================================  ===========================================
scan flops                             26,139
flops not scanned                      63 (TAP, the two reset synchronizers
                                       and clock mux)
chain length                           1,631 to 1,637 flops
lockup latches                         6, one in each of chains 10 to 15
ahb_clk flops                          461, all at the ends of chains 10 to 15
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
removed                                         1,634 cycles against 1,633 in the file,
                                                837 of 1,705 bits wrong (flow20)
netlist copy with the SI pin of the middle      chain 9 fails: no known bit, 1,707 of
flop of chain 9 left open                       1,707 bits unknown (flow20)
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
twelve runs of design.json take about 10 s together in Verilator:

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
                            and 2, wait states, a transfer right after ahb_rst_n,
                            a commit 1 to 6 ns before a request's first beat,
                            two commits during a search
test=mbist                  TAP, BIST from idle, during a search and during a
                            stream of requests with every macro passing, a
                            BIST request at a request's first beats, and
                            ``FIGURE bist_cycles``
test=mbist_fault            BIST with faulty macros, below
test=reset_core             core_rst_n alone in every phase of the traffic,
                            cov_ready and rpt_valid low as soon as it falls,
                            fetches swept across its fall, MBIST_STATUS
                            captured just after it
test=reset_ahb              ahb_rst_n alone, also in each cycle of the
                            configuration handshake, and a BIST run while it
                            is held low
test=reset_tap              trst_n alone, in scans and during BIST
test=resets_together        all three resets at once, from the start state and
                            from mid-traffic
test=fullscale_ties         full-scale inputs and ties, including no signal at
                            NOISE_VAR 1, where the rank-2 determinant is 4,096,
                            and two requests that put the n = 1 determinant of
                            hypothesis 0 next to its Booth and square limits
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

Directed cases
~~~~~~~~~~~~~~

A directed case is a vector set in ``tests/cases``, written by
``model/gen_vectors.py``, that no test of the bench reads. The bench reads a
case from ``tests/cases/NAME`` below the folder it runs in, and its workload
test sends every request of its case in order, with no gaps, and compares
every report bit for bit. So ``scripts/mutant_check.sh`` runs each directed
case as that test, in a folder of its own whose ``tests/cases/workload`` is
the case, after the runs of design.json (the run is named ``case=NAME``, and
the bench's own messages call the case ``workload``). ``make
directed-cases``, part of ``make ci``, runs them on the RTL, where every
run must pass, and on the mutants they were made for, each of which must be
caught. The simulator stops the bench at time 0, so these runs use
Verilator, as sign-off does for the bench (``tools/README.rst``).

There is one directed case, ``kept_boundary``: one request of one subband
with every beam allowed, both ranks and NOISE_VAR 256, on a model channel of
three clusters and two receivers (``channel_covariances`` with seed 146). Its
powers rank the beams 2, 3, 1, 8, 7, so beam 8 is kept fourth, 29,995,708
(0.35%) above beam 7 in ``P(l)``, and the winner is a rank-2 hypothesis on
beam 8 (q = 0, h = 54, metric 55,491). Beam 7 weighs ``Re S_1`` by
``c[7] = -15137`` and ``Im S_3`` by ``s[5] = 15137``, with ``S_1`` = 9,704 -
145,751j and ``S_3`` = -73,797 - 50,026j, so 15137 raised by x raises
``P(7)`` by 80,644 x, and x of 372 or more puts beam 7 in beam 8's place and
changes the report. The generator stops with an error if the channel no
longer gives beams 8 and 7 these places and this gap with the winner on
beam 8; with seed 147 in place of 146 it does stop.

Mutant checks
~~~~~~~~~~~~~

``scripts/mutant_check.sh N`` applies ``tests/cases/mutants/N.patch`` to a
copy of the RTL, builds the testbench on it and runs every run of
design.json and then every directed case until one fails, and exits
non-zero when none does or the build fails. ``none`` builds the RTL
unchanged, which every run must pass. N is the mutant's number in the
sign-off's draw, or a name for a mutant from outside the draw, and the
patches of single instances compare ``%m`` with the instance's path.

Mutant ``twiddle_15137`` comes from outside the draw. It moves the second
CSD digit of 15137 in the beam pass from -2^10 to -2^9, so the beam pass
weighs by 15649 where it should by 15137 (x = 512), and it changes no other
constant. Every run of design.json passes with it. ``kept_boundary`` catches
it: ``P(7)`` rises by 41,289,728 and passes ``P(8)``, beam 7 is kept in
place of beam 8, and the report gives rank 2, beam 7, metric 56,430 where the
model gives beam 8, metric 55,491 (``make directed-cases``, run directed1).

The case was built for that mutant alone, and the vectors still leave most
of the twiddle digits unpinned. ``model/twiddle_probe.py`` puts each
one-digit change of 16384, 15137, 11585 and 6270 (a digit moved one place up
or down, its sign flipped, or dropped: 62 changes) into the model's beam
powers and runs every request of every case. 39 of the 62 change no report,
large ones among them (15137 to 6945, 11585 to 19777, 6270 to 2174).
``kept_boundary`` shows 14 of the other 23, and no other case shows 11 of
those 14 (``runs/twiddle_probe.txt``, run probe1). The probe runs the model, not the RTL,
and no RTL mutant was built for the 39 changes; no case was built for them,
and they stay an open weakness.

These mutants survived the last whole sign-off run and are now caught:

======  ===============================================  ================================
mutant  change                                           caught by
======  ===============================================  ================================
5       lane 0 square of ``Re b_1``, cross product of    test=fullscale_ties, fullscale
        bits 23 and 24 stuck at 1                        request 10 (9 subbands,
                                                         NOISE_VAR 65535)
6       lane 0 product of ``det_1``, bit 6 of the        test=fullscale_ties, fullscale
        single multiple of Booth row 13 stuck at 0       request 9 (NOISE_VAR 2)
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

Mutants 5 and 6 need entries that no channel produces, so their two
requests are built from the model (``negative_layer`` and
``cancelling_layers`` in ``model/gen_vectors.py``). Both act only on the
n = 1 determinant of an even hypothesis. Note that in a q = 0 pass
``det_0`` and ``det_1`` are equal term by term, so n = 1 is never chosen
there and a mutant can show only by raising ``det_1``.

* Request 9 (mutant 6) puts -32768 on the axis or the box corner along the
  second layer of hypothesis 0 at beam 2. ``N2 + d_1`` is about -40.5
  million, below -2^25, so Booth row 13 is -1, and ``N2 + a_1`` is 96,
  with bit 6 set. ``det_1`` is about -3.9 x 10^9 and clamps to 1, and
  hypothesis 57 wins with metric 4,084. The mutant adds 2^32 to ``det_1``,
  and hypothesis 0 then wins with n = 1 and metric 59,796.
* Request 10 (mutant 5) needs a q = 1 pass and a large NOISE_VAR. Over the
  box of the entries, ``(a_1 + d_1) / 2 + |Re b_1|`` is at most 30.69
  million in any pass (odd beams with q = 1 or 3), so ``det_1 > 0`` with
  ``|Re b_1| >= 2^24`` needs ``N2`` above 2.87 million, NOISE_VAR of about
  44,800 or more. With both factors negative the same bound rules it out at any
  NOISE_VAR. Subband 0 takes every entry at the corner that maximizes that
  sum for hypothesis 0 of pass (beam 1, q = 1), which gives ``Re b_1`` =
  17,334,620 (bit 24 set, bit 23 clear), ``det_1`` about 1.4 x 10^12 and
  ``det_0 < 0``, so n = 1. Eight subbands of a rank-2 channel on the same
  hypothesis make it the winner with metric 137,096. The mutant takes 2^48
  from ``det_1``, and hypothesis 16 wins with 131,638.

These are still not caught. We rechecked each against the RTL and found no
input at the ports that shows it:

* 19, the reset term of the clock gate of shadow term 142. The shadow
  flops have no reset, and every term is loaded once in each subband before
  the reload that copies the shadow into the broadcast register. Without
  the reset term, term 142 keeps its old value through a core reset instead
  of loading the port's, and the first subband afterwards overwrites it
  before any reload.
* 93, the turn stage's valid bit in the projection's busy term. The 28
  reads of a subband travel as one train, so whenever the turn stage holds
  a valid token the capture stage or the product stage holds one too, and
  the gate stays open. A core reset clears every stage at once.
* 94, the report buffer's written flag a cycle early. The Gray copy of the
  count then changes at the same core_clk edge that writes word 1, instead
  of one cycle later. The AHB side takes the count through two synchronizer
  flops and two more registers before a fetch can use it, so word 1 is
  written at least four ahb_clk edges before it is read, at any clock
  ratio. A trial run with core_clk at 20 ns and ahb_clk at 2.5 ns, fetching
  every newest report as soon as the count allowed, passed with and without
  the mutant, so it was not kept.
* 98, reload_first loading in every cycle except the reload. done_info is
  loaded at the last read of a subband, 9 cycles before its reload, and
  changes next 23 cycles after it. The value held at the reload
  was loaded one cycle earlier from the same done_info, so the broadcast
  takes the same bit.
* 102, bit 0 of issue_cycle cleared while no subband is read. The count
  ends every subband at 28, whose bit 0 is already 0, and start loads 0.
  Before the first subband after a reset the field fills only invalid
  tokens, and every use of it (capture enables, half selects, panel
  starts, shadow loads) is qualified by the valid bit or reloaded by the
  first valid token.
* 103, trace_clear set by reset. It clears the trace once more after the
  reset, and the first beat of every request clears it again before the
  beam pass reads it.

The numbers above 100 are those of the draw the patches were written from.
The draw of run func14 (``signoff run --only
lock,design,bench,coverage,mutants`` on the RTL of commit 35d0686) makes the
same changes, but numbers 102 and 103 as 103 and 104, and 106 and 107 as 107
and 108; numbers 5 to 98 are unchanged. It caught 29 of 30 (96.7%) and 15 of
20 control mutants (75%), with the same six survivors.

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
