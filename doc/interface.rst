Interface
=========

Timpani-PMI has three clocks, each with its own reset, two valid/ready
streams on core_clk, an AHB-Lite slave on ahb_clk and an IEEE 1149.1 TAP on
tck. This note gives what is seen at the ports and in the registers, fully
enough to verify the block from.

Ports
-----

=================  ====  =====  =========  ==================================================
port               dir   width  clock      use
=================  ====  =====  =========  ==================================================
core_clk           in    1                 datapath clock, 680 ps
core_rst_n         in    1      async      core reset, asserted asynchronously, low
ahb_clk            in    1                 AHB clock, 2.5 ns
ahb_rst_n          in    1      ahb_clk    AHB reset (HRESETn), released synchronously, low
tck                in    1                 TAP clock, 20 ns
trst_n             in    1      async      TAP reset, low
tms, tdi           in    1      tck        TAP inputs, sampled on the rising edge
tdo, tdo_en        out   1      tck        TAP output and its enable, change on the falling edge
cov_valid          in    1      core_clk   covariance beat valid
cov_ready          out   1      core_clk   covariance beat accepted when both are high
cov_data           in    128    core_clk   four entries, see the numeric formats
cov_last           in    1      core_clk   last beat of the request
rpt_valid          out   1      core_clk   report beat valid
rpt_ready          in    1      core_clk   report beat taken when both are high
rpt_data           out   64     core_clk   report word
rpt_last           out   1      core_clk   second (last) word of the report
ahb_hsel ...       in           ahb_clk    AHB-Lite slave: hsel, haddr[11:0], htrans[1:0], hwrite,
                                           hsize[2:0], hburst[2:0], hprot[3:0], hwdata[31:0], hready
ahb_hreadyout      out   1      ahb_clk    low inserts a wait state
ahb_hrdata         out   32     ahb_clk    read data
ahb_hresp          out   1      ahb_clk    always 0 (OKAY)
scan_en            in    1                 scan shift enable
scan_in            in    16                scan chain inputs
scan_out           out   16                scan chain outputs
test_mode          in    1                 0 in functional use; 1 in scan shift and capture
=================  ====  =====  =========  ==================================================

In functional use test_mode and scan_en are 0 and scan_in is ignored.

Covariance stream
-----------------

A request is ``132 S`` beats for S subbands, cov_last on the last. A beat is
taken in each cycle with cov_valid and cov_ready both high. From the first
beat of a request to its last, cov_ready is high. cov_ready is low
while the core is in reset, until the core holds a configuration after a
reset, from the last beat of a request until that request's report has been
sent, between requests while a committed set is still to be sent or taken,
and from the time a memory BIST request finds no request being taken or
searched until the run ends. A BIST request never stalls a request. An
idle core that holds a set, with no commit or BIST request waiting, raises
cov_ready within 8 core_clk cycles after the last word of a report is taken.

A request always ends at cov_last. The configuration used for it is the one
the core holds when the first beat is taken. The request is an error, and
gets an error report without a search, when:

==== ==================================================================
code condition
==== ==================================================================
2    the configured subband count is 0 or over 18
3    NOISE_VAR is 0
1    cov_last comes on a beat other than beat ``132 S`` (early or late)
4    no hypothesis is allowed (no allowed beam, or no allowed rank)
==== ==================================================================

Codes are checked in the order of the table, and the first that applies is
reported. With code 1 the beats up to cov_last are taken and discarded.
An error report with code 1, 2 or 3 is offered within 20 core_clk cycles of
the last beat, and one with code 4 within 400.

Report stream
-------------

Each request gives exactly one report of two words, word 0 first, rpt_last
on word 1. rpt_valid holds with its word until rpt_ready takes it. The
search of the next request does not start until this report is taken,
because cov_ready stays low until then.

Word 0 is the accumulator word of the winning hypothesis:

=======  =============================================================
bits     field
=======  =============================================================
27:0     wideband metric, signed, log2 units of 1/4096
63:28    subband co-phase n of subband s at [29+2s : 28+2s]
=======  =============================================================

Word 1:

=======  =============================================================
bits     field
=======  =============================================================
0        rank minus one (0 for rank 1, 1 for rank 2)
4:1      beam l
6:5      layer-2 offset index q (k1 = 4q); 0 in rank 1
8:7      panel co-phase p1
10:9     panel co-phase p2
12:11    panel co-phase p3
17:13    configured subband count
18       valid: a hypothesis was found and no error occurred
21:19    status code (0 for a valid report, else the error code)
31:22    zero
47:32    request number, counting every request since the core's reset or
         the last memory BIST run
63:48    zero
=======  =============================================================

An error report has word 0 and bits 12:0 of word 1 at zero.

AHB-Lite registers
------------------

Every access is taken as a 32-bit word access at ``haddr[11:2]``; hsize,
hburst and hprot are ignored. A write to a read-only or unmapped offset is
ignored, with an OKAY response. Reads of CONFIG_COMMIT and of unmapped
offsets return 0. Bits outside the listed fields read 0 and are ignored on
write. A transfer is taken in the first ahb_clk cycle after ahb_rst_n is
released.

======  ===============  ====  ==========  ==================================================
offset  name             type  reset       fields
======  ===============  ====  ==========  ==================================================
0x000   ID               RO    0x54504D49  block identifier
0x008   STATUS           RO                see below
0x010   NUM_SUBBANDS     RW    18          [4:0] subband count of a request
0x014   BEAM_SUBSET      RW    0xFFFF      [15:0] bit l allows beam l
0x018   RANK_RESTRICT    RW    3           [0] allows rank 1, [1] allows rank 2
0x01C   NOISE_VAR        RW    0x0100      [15:0] noise variance
0x020   CONFIG_COMMIT    WO                [0] write 1 to commit the four registers above
0x040   REPORT_COUNT     RO    0           [15:0] reports written since the core's reset or the last BIST
0x044   REPORT_SELECT    RW    0           [15:0] request number n; a write fetches report n
0x048   REPORT_STATUS    RO    3           [1:0] 0 valid, 1 not yet written, 2 overwritten,
                                           3 unavailable; [8] fetch in progress
0x050   REPORT_DATA0     RO    0           word 0 [31:0] of the fetched report
0x054   REPORT_DATA1     RO    0           word 0 [63:32]
0x058   REPORT_DATA2     RO    0           word 1 [31:0]
0x05C   REPORT_DATA3     RO    0           word 1 [63:32]
======  ===============  ====  ==========  ==================================================

STATUS:

=====  ==================================================================
bit    meaning
=====  ==================================================================
0      a request is being taken or searched, or its report is being sent
3:1    status code of the last report since the core's reset, 0 before the
       first
4      a configuration transfer to the core is in progress
5      a commit is waiting to be sent
6      the core is in reset
7      memory BIST holds the report buffer
8      the core holds a configuration
=====  ==================================================================

Each bit follows the core within 6 core_clk plus 6 ahb_clk cycles.

Configuration
~~~~~~~~~~~~~

The four configuration registers are a staging set: writes always complete
at once and change nothing in the core. A write of 1 to CONFIG_COMMIT copies
the staging set into the committed set, which is then sent to the core as a
whole. The core takes a set only between requests, so a commit made during a
search applies to the next request. A set committed during a memory BIST
run is taken after the run, before the next request. A set committed to an
idle core is held by the core, and STATUS bits 5:4 read 0, within 24 ahb_clk
cycles of the commit. A commit made while an earlier one is still in
transfer is remembered (STATUS bit 5), and the set committed last is sent
once the transfer ends. The core takes no request while a committed set is
still to be sent or taken. A request therefore runs with the set committed
last before its first beat, except that a commit completed at most 1 ahb_clk
plus 4 core_clk cycles before the first beat, plus the crossing's path delay,
may reach the core after it and then applies to the request after. Sets are
never merged: the core always holds one whole committed set.

After ahb_rst_n, the committed set is the reset values and is sent to the
core. After core_rst_n, the core holds no set and keeps cov_ready low; the
AHB side sends its committed set again as soon as the core is out of reset,
including a commit made during the core's reset.

Report readback
~~~~~~~~~~~~~~~

The last reports are kept in a buffer of 32 slots, report n in slot
``n mod 32``. REPORT_COUNT is the number of reports written. It counts a
report at the earliest when the report's first word is offered, and at the
latest 16 core_clk plus 8 ahb_clk cycles after its last word is taken. A
write of n to REPORT_SELECT fetches both words of report n into REPORT_DATA0
to 3 and sets REPORT_STATUS:

* 1 (not yet written) if ``n >= REPORT_COUNT`` when the write is taken,
* 2 (overwritten) if, after the fetch, ``REPORT_COUNT - n > 30``, because the
  slot may have been rewritten during the fetch,
* 3 (unavailable) while memory BIST holds the buffer,
* 0 (valid) otherwise.

Once REPORT_COUNT has wrapped since the core's reset or the last BIST run,
differences are taken modulo 2^16, and report n is not yet written if
``REPORT_COUNT - n`` is 0 or at least 32,768.

The data registers hold what was fetched in every case; only status 0 makes
them a report. A read of REPORT_STATUS or REPORT_DATA0 to 3, or a write of
REPORT_SELECT, during a fetch is held with wait states until the fetch ends,
at most 8 ahb_clk cycles. Every other access completes without wait states.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which loads
IDCODE in Test-Logic-Reset and captures ``0001`` in Capture-IR. trst_n
resets it asynchronously. Test-Logic-Reset also clears MBIST_CTRL, whether
it is entered by trst_n or by TMS.

======  ============  =====  ==================================================
IR      register      bits   use
======  ============  =====  ==================================================
0001    IDCODE        32     0x17150001
1000    MBIST_CTRL    1      [0] BIST request level, captured and updated
1001    MBIST_STATUS  28     read only, see below
1111    BYPASS        1      also every other code
======  ============  =====  ==================================================

IDCODE's version field (bits 31:28, now ``0001``) is how the top tells a
metal revision apart. Spare group 0 sits beside the four version flops
(``u_tap_ctrl.dr_shift[31:28]``, within 1 um of their centre), so a metal
fix can step the field with that group alone:

* its NAND2, NOR2 and inverters decode Capture-DR with IDCODE in the
  instruction register from the TAP's state and instruction nets,
* for each version bit that changes, the net into that flop's D pin is cut
  and the group's XOR2 (or its XNOR2 with the decode inverted) is put in
  between, with the decode on its other input.

Only the captured value changes. Shifting and every other instruction pass
through the XOR unchanged. Stepping from ``0001`` to ``0010`` changes bits 28
and 29, so it takes both the XOR2 and the XNOR2 of the group.

MBIST_STATUS, captured in Capture-DR:

=======  ==============================================================
bits     meaning
=======  ==============================================================
0        done: the run for the current request has ended
1        running
26:2     pass of macro k at bit 2+k (k 0 to 19 covariance banks,
         20 to 23 accumulators, 24 report buffer); valid when done is 1
27       all 25 macros passed; valid when done is 1
=======  ==============================================================

Memory BIST
-----------

A BIST run is a four-phase request: set MBIST_CTRL to 1, wait for done,
read the result, set MBIST_CTRL to 0, and done falls. MBIST_CTRL must stay
1 until done reads 1. If Test-Logic-Reset (by trst_n or TMS) clears it in a
run, it may be set again only once running reads 0. The core starts a run
only when the request is high, it has seen the request low since its reset or
since its last run, and no request is being taken or searched. A run starts
within 200 core_clk cycles of being allowed. A request raised during a search
waits until that search's report has been sent; cov_ready stays low from
then until the run ends.

A run tests all 25 macros in parallel with March C-, both ports of the
1R1W macros included. It overwrites the report buffer and clears
REPORT_COUNT: before it starts, the AHB side is told that the buffer is
unavailable, ends any fetch, and sets REPORT_STATUS to 3, where it stays
until the first fetch after the run.
A run takes under 12,000 core_clk cycles.

Resets
------

=============  ===================  ===================================================
reset          minimum length       effect of this reset alone
=============  ===================  ===================================================
core_rst_n     16 core_clk cycles   the request in progress and its report are lost;
                                    the report count returns to 0; a BIST run stops
                                    and is not restarted by a request still high;
                                    the pass bits of the last run are kept;
                                    the core waits for the AHB side's set
ahb_rst_n      4 ahb_clk cycles     configuration registers return to reset values and
                                    are sent to the core for its next request; a fetch
                                    is abandoned; the core's reports are kept; a BIST
                                    run starts and ends as it would without the reset
trst_n         1 tck cycle          the TAP returns to Test-Logic-Reset and the BIST
                                    request falls; a run in progress completes
=============  ===================  ===================================================

trst_n must be released with tms high, so that the TAP stays in
Test-Logic-Reset on the first tck edge after the release. cov_ready and
rpt_valid fall as soon as core_rst_n falls, with no clock edge, and stay low
while it is low. While ahb_rst_n is low the slave answers no transfer. The
minimum lengths of core_rst_n and ahb_rst_n cover each other's two-flop
synchronizers, so each of the two sides sees the other's reset. The TAP's
synchronizers take two tck cycles, longer than a core reset of minimum
length. MBIST_STATUS may therefore show done or running for up to two tck
cycles after core_rst_n falls, and a core reset leaves the pass bits of the
last run as they are, so done never comes with other pass bits.

Requests that meet
------------------

=======================================================================  ======================================
case                                                                     outcome
=======================================================================  ======================================
AHB read of a report slot being written                                  status 2 (overwritten) or an older
                                                                         whole report; never a mixture with
                                                                         status 0
configuration committed during a search                                  applied to the next request
two commits during one transfer                                          the later set is sent next, whole
commit in the last 1 ahb_clk plus 4 core_clk cycles before a first beat  the request runs with the old or the
                                                                         new whole set
BIST requested during a search                                           waits for the report, then runs
rpt_ready held low when the next report is ready                         the report waits; cov_ready stays low,
                                                                         so no later request is taken
core reset during a configuration transfer                               the AHB side sends its set again
AHB reset during a configuration transfer                                the core holds the old or the new
                                                                         whole set, then receives the reset set
=======================================================================  ======================================
