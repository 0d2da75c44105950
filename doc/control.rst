Control, host and test units
============================

These notes cover the request sequencer (search_ctrl, with its noise-term
pipeline search_noise), the AHB-Lite slave (ahb_regs), the report buffer
(report_buf with clock_mux), the memory BIST engine (mbist), the TAP
(tap_ctrl) and the two synchronizer wrappers (sync_2ff, reset_sync). What
they show at the ports is specified in the interface note. Here we record
how they do it and what the rest of the design and the constraints must
know.

Request sequencing
------------------

search_ctrl runs one request at a time. Between requests it is idle with
ingest_enable high, once it holds a configuration. req_first moves it to
ingest. At req_done it decides the code in the order of the interface
note (2, 3, 1) from the set it holds, and either goes straight to the report
or starts the beam pass. After beam_done it pulses search_start and walks the
pass order, one position a cycle:

* for each kept beam j (0 to kept_count - 1), the rank-1 pass if
  RANK_RESTRICT bit 0 is set,
* then the rank-2 passes q = 0 to 3 if bit 1 is set and beam
  ``(l + 4q) mod 16`` is allowed.

An allowed position is offered on pass_valid with its tag and held until
pass_ready. A position that is not allowed costs one cycle. If no pass was
offered, the report code is 4. Before report_request the sequencer waits
for front_idle, all lane_busy low and selector_idle on 8 consecutive
cycles, so a front_idle that follows a handover a few cycles late does no
harm. It then waits for both report_written and report_sent, in either
order, before it goes idle and ingest is enabled again.

report_seq is the request number. It steps when the report is done, and the
Gray report count is loaded with the Gray code of the new number when the
report is written, so REPORT_COUNT and the request number stay equal. Both
clear in core reset and at the start of a BIST run.

The noise terms are fixed per configuration. n1 and n2 are shifts of
cfg_noise. LOG2 of the 16-bit variance runs in a six-stage pipeline
(leading one, fraction, table, two partial products, sum, offsets) with no
reset, and settles six cycles after a new set is taken, long before the
first pass of a request.

The port-quiet window
~~~~~~~~~~~~~~~~~~~~~

The sequencer learns of a request only at req_first, some cycles after the
first beat was taken at the port. Before it takes a new configuration set
or accepts a BIST run, it lowers ingest_enable and waits until ingest_enable
has been low for 7 cycles with no req_first. A req_first in that window
makes it run the request first. This relies on the following from
cov_ingest:

* cov_ready is registered from ingest_enable with at most one cycle of delay,
  so with no request begun the port is shut two cycles after ingest_enable
  falls,
* once a first beat is taken, cov_ready stays high to the request's last
  beat whatever ingest_enable does, so lowering ingest_enable never stalls
  a request that the sequencer has not yet seen,
* req_first comes within 6 cycles of the first beat taken at the port,
* after cov_last no beat is taken until ingest_enable has been low with the
  last beat through the slice. ingest_enable is low from two cycles after
  req_done until the report has been sent, so the port cannot reopen before
  the sequencer has seen the end.

The sequencer also keeps ingest_enable low while its synchronized copy of
cfg_waiting (a committed set still to be sent or taken) is high. cfg_waiting
rises one ahb_clk cycle after a commit, and the port shuts at most 4 core_clk
cycles later (two synchronizer flops, ingest_enable, cov_ready). A first beat
taken in that window runs with the set the core holds, and the new set
applies to the request after (Interface, Configuration).

req_first, req_done and req_mismatch are registered on entry to
search_ctrl, which the 6 cycles above already allow for.

Crossings
---------

Every crossing lands in a sync_2ff, whose flops are named stage1 and
stage2. Data that crosses as a whole is held by its source and qualified by
a synchronized level.

=====================  ==========  ==========  ===============================  ===========================
signal                 from        to          receiving flops                  scheme
=====================  ==========  ==========  ===============================  ===========================
cfg_req                ahb_clk     core_clk    u_search_ctrl.u_cfg_req_sync     synchronizer
cfg_data[38:0]         ahb_clk     core_clk    u_search_ctrl cfg_* registers    qualified by cfg_req
cfg_ack                core_clk    ahb_clk     u_ahb_regs.u_cfg_ack_sync        synchronizer
cfg_waiting            ahb_clk     core_clk    u_search_ctrl                    synchronizer
                                               .u_cfg_waiting_sync
report_count_gray      core_clk    ahb_clk     u_ahb_regs.u_count_sync          synchronizer, Gray code
core_in_reset          core_clk    ahb_clk     u_ahb_regs.u_core_reset_sync     synchronizer
core_busy              core_clk    ahb_clk     u_ahb_regs.u_busy_sync           synchronizer
last_code[2:0]         core_clk    ahb_clk     u_ahb_regs.u_code_sync           synchronizer, taken when
                                                                                two samples agree
core_cfg_valid         core_clk    ahb_clk     u_ahb_regs.u_cfg_valid_sync      synchronizer
buf_hold               core_clk    ahb_clk     u_ahb_regs.u_hold_sync           synchronizer
buf_hold_ack           ahb_clk     core_clk    u_search_ctrl.u_hold_ack_sync    synchronizer
bist_req               tck         core_clk    u_search_ctrl.u_bist_req_sync    synchronizer
bist_done,             core_clk    tck         u_tap_ctrl.u_bist_sync           synchronizer
bist_running                                   (bit 0 done, bit 1 running)
mbist_pass[24:0]       core_clk    tck         u_tap_ctrl dr_shift              qualified by bist_done
rbuf_bist_clock        core_clk    ahb_clk     u_report_buf.u_clock_mux         synchronizer, gated by the
(via ahb_request)                              .u_ahb_sync                      mux select
ahb_enable             ahb_clk     core_clk    u_report_buf.u_clock_mux         synchronizer, gated by the
                                               .u_core_sync                     mux select
=====================  ==========  ==========  ===============================  ===========================

The AHB side's synchronizers have no reset. ahb_rst_n lasts at least four
cycles, which flushes them, so on release they hold the core's values. A
reset value of the acknowledge would let the slave reload cfg_data while
the core still acknowledges a request cut short by the reset.

The core-side synchronizers of bist_req and buf_hold_ack reset to 1. A
bist_req still high after a core reset is then never seen low, so it cannot
start a run, and BIST cannot be accepted before the real acknowledge is
known to be low.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The slave loads cfg_data from the committed set and raises cfg_req in the
same cycle, only when cfg_req and the synchronized cfg_ack are both low, a
send is pending, the core is not in reset, and three cycles have passed
since ahb_rst_n. The wait gives an acknowledge of a request cut short by the
reset time to arrive. cfg_data has no reset, so an AHB reset never changes
a set that the core may be taking. The core takes cfg_data in the cycle it
raises cfg_ack, from the synchronized cfg_req, only between requests after
the port-quiet window. While the synchronized core_in_reset is high, the
slave holds cfg_req low and marks a send pending, so the committed set is
sent again once the core is out of reset.

cfg_waiting is a flop loaded with ``send_pending | cfg_req`` in every cycle,
so it rises one cycle after a commit and stays high, without a gap, until
the request of the set committed last has been acknowledged and dropped.
ahb_rst_n clears it, so an AHB reset does not hold the covariance port.

Report count
~~~~~~~~~~~~

The count's bits can settle one ahb_clk cycle ahead of the core-in-reset
flag, because each bit resolves on its own. The slave therefore passes the
synchronized Gray count through one more register before it converts and
loads it, and clears the copy while the synchronized flag, buf_hold or
buf_hold_ack is high. A core reset, whose count jump is not a single Gray
step, never shows in REPORT_COUNT.

The Gray count has 17 bits. The sequencer sets the top bit at the first
wrap of the 16-bit request number and keeps it, the count stepping from
131,071 back to 65,536, which is one Gray bit. The top bit is the slave's
wrapped flag, cleared with the count.

Readback
~~~~~~~~

A fetch reads word 0 and word 1 in two cycles. Each word goes straight into
read_word and then into the data registers, and the status is set in the
fourth cycle, so a held access sees 4 wait states. The status uses the
count when the select is taken (not yet written: ``n >= REPORT_COUNT``, or
after a wrap ``REPORT_COUNT - n`` modulo 2^16 at 0 or at least 32,768) and
the count after the reads (overwritten if ``REPORT_COUNT - n > 30``). The count the slave uses
lags the core by up to three ahb_clk cycles. With two reports of margin in
the threshold, status 0 is never given to a mixed slot as long as reports
are written at least 7 core_clk cycles apart. The sequencer's own drain
wait alone keeps them 8 cycles apart.

Report buffer and read clock
----------------------------

The read clock of the 64x64 macro comes from clock_mux: ahb_clk in use and
core_clk while BIST owns the buffer. Each side enables its clock with a flop
on the falling edge of that clock, and asks for it only once the other
side's enable is low, so the two enables are never high together. The
select must stay put for 32 core_clk cycles after each change, which the
sequencer's switch waits guarantee.

The AHB-side enable chain has no reset, so ahb_rst_n never stops the read
clock, and an access in the first cycle after it finds the clock running.
The core-side flop that asks for ahb_clk (ahb_request) has no reset either,
so a core reset never stops the read clock under a fetch. Its inputs, the
select and the core enable, are reset, so in a core reset it asks for
ahb_clk as soon as the core enable has fallen.

For case analysis the two enable flops are:

=====================================  =================  =========  =========
register                               clock              func, tap  bist
=====================================  =================  =========  =========
u_report_buf.u_clock_mux.ahb_enable    falling ahb_clk    1          0
u_report_buf.u_clock_mux.core_enable   falling core_clk   0          1
=====================================  =================  =========  =========

The case values are those of the registers. On the kit's falling-edge flop,
whose only output is QN, the value on the QN pin is the inverse.

BIST sequence
~~~~~~~~~~~~~

A run is accepted only in the idle state, after the port-quiet window, when
the synchronized request is high, was seen low since the core's reset or
the last run, and the buffer acknowledge is low. The sequencer then:

1. raises buf_hold and waits for buf_hold_ack, which the slave gives during
   ahb_rst_n too, since it has no fetch to end then,
2. clears the request number and the Gray count and selects core_clk as the
   read clock, and waits 32 cycles,
3. pulses mbist_start and waits for mbist_finished,
4. selects ahb_clk again and waits 32 cycles,
5. drops buf_hold, waits for buf_hold_ack to fall, then raises bist_done
   and drops bist_running.

bist_done falls when the synchronized request falls, which also re-arms the
request. mbist clears the pass bits when a run starts and loads them when
it ends, and a core reset leaves them as they are, because the TAP sees
done through two tck flops and would otherwise capture done with cleared
bits.

BIST timing
-----------

mbist runs March C- over 256 addresses, one operation a cycle, on all 25
wrappers through one common bus. The 128- and 64-deep wrappers ignore the
addresses beyond their depth. Each wrapper registers the bus once and
compares one cycle after its macro read, and bist_expect follows bist_read
by one cycle to match.

==================  ==============================  ==========
step                operations                      cycles
==================  ==============================  ==========
clear               bist_clear to every wrapper     1
up w0               1 per address                   256
up r0 w1            2 per address                   512
up r1 w0            2 per address                   512
down r0 w1          2 per address                   512
down r1 w0          2 per address                   512
up r0               1 per address                   256
drain               read, compare, sticky fail      7
==================  ==============================  ==========

The engine takes 2,568 cycles from mbist_start to mbist_finished in the
testbench. The handshake around it (buffer hold, two clock switches,
release) adds about 90 cycles in the search_ctrl testbench, depending on the
phase of ahb_clk, so a run takes about 2,660 core_clk cycles from acceptance
to bist_done, against the limit of 12,000.

Resets
------

===========  =============================  =========================================================
unit         reset                          notes
===========  =============================  =========================================================
reset_sync   core_rst_n, asynchronous       two flops set asynchronously, released on core_clk; in
                                            test_mode stage2 is released on the first clock after
                                            the pin rises, so the reset follows the pin within one
                                            capture clock
search_ctrl  core reset, synchronous        the noise pipeline has no reset and settles in 6 cycles
mbist        core reset, synchronous        a run in progress stops; the pass bits have no reset
report_buf   core reset, synchronous        the core-side enable of the clock mux; its ahb_clk request
                                            and the AHB side have none
ahb_regs     ahb_rst_n, synchronous         used directly, no release synchronizer, so a transfer is
                                            taken in the first cycle after release; cfg_data, the
                                            synchronizers and read_word have no reset
tap_ctrl     trst_n, asynchronous           state, instruction, BIST request, tdo and tdo_en;
                                            Test-Logic-Reset also clears the BIST request; the BIST
                                            status synchronizers reset from a flop that trst_n sets
===========  =============================  =========================================================

In function mode core_rst_n reaches the asynchronous inputs of the two
synchronizer flops and the two gates that take cov_ready and rpt_valid low,
and the reset tree hangs on stage2 alone. With a bypass
mux after the flops, synthesis folds the pin into the reset logic of the
whole core, because stage2 is known to be high while the pin is low, and the
bound on core_rst_n in the constraints then covers every flop of the core.
trst_n is kept off the synchronous reset of the TAP's synchronizers for the
same reason.

Verification
------------

``tb/units/run_control.sh`` lints every unit (``verilator --lint-only
-Wall``) and builds and runs the four unit testbenches in Verilator,
writing logs to ``build/control``. Names of single testbenches (``lint``,
``ahb_regs``, ``tap_ctrl``, ``search_ctrl``, ``mbist``) given as arguments
limit the run to them. It ends with a ``N passed, N failed`` line and exits
non-zero on any failure, including a build that fails. The lint allows only
the package's unused constants and the AHB inputs that the slave
ignores by definition (``haddr[1:0]``, ``htrans[0]``, ``hwdata[31:16]``).

==============  ======================================================================
testbench       covers
==============  ======================================================================
ahb_regs_tb     register map and reset values, write in the first cycle after reset,
                reset set sent to the core, staging and commit, two commits in one
                transfer, core reset and AHB reset in each cycle of a transfer,
                readback status 0, 1 and 2 with data, wait states, fetches while
                reports are written, buffer hold, core reset at 12 phases with a
                monitor on REPORT_COUNT, readback before and after the count
                wraps, and the wrap cleared by the buffer hold and a core reset
tap_ctrl_tb     IDCODE after reset, Capture-IR, BYPASS on every unused code, Pause-DR,
                MBIST_CTRL and MBIST_STATUS handshake with a stand-in core, tdo and
                tdo_en only on the falling edge, Test-Logic-Reset by TMS, trst_n with
                tck stopped
mbist_tb        all 25 wrappers with the macro models, read clock through the mux in
                both modes with a glitch monitor, pass on good models, and one run per
                injected fault (stuck cell, stuck read line, write aliasing) on banks,
                accumulators and the report buffer
search_ctrl_tb  exhaustive LOG2 against the formula, pass order under subset and rank
                restrictions, codes 1 to 4 and their order, set offered during a
                request, slow report stream, BIST during a search, core reset during
                BIST with the request still high, offers racing a request at the port,
                the 17-bit report count through its wrap and its clears
==============  ======================================================================

Simulation does not model metastability, so the extra count register and
the two-sample filter on last_code are not exercised by these benches.
