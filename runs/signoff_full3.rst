Second whole sign-off run
=========================

The second whole run (``make signoff``, out folder ``full3``, five jobs, 100
minutes) was made on the layout that the committed scripts of commit 7d48e43
built: scan output buffers in the stitching script, synchronizer first stages
kept off the ends of a chain's clock runs, and the ECO as the last stage of
``make final``, with the GDS streamed from its DEF. The RTL is the frozen RTL
of the first whole run. The testbench files changed while this run was under
way (the mutant tests, committed as a89af6e), so its bench, coverage, gatesim
and mutant results are not tied to one commit. The next whole run repeats them.

Verdict: SIGNOFF FAIL, 25 checks passing::

    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    FAIL  slack        hold/shift/FF: -0.002173 ns, u_ahb_regs.cfg_data[16] to
                       u_search_ctrl.cfg_beam_subset[11]; 2 of 53691 endpoints
    FAIL  mutants      nothing fails under the pending rows mutants:all and mutants:control
    FAIL  record       nothing fails under the pending row record
    figures: setup_slack_ns=0.02259 hold_slack_ns=-0.002173 power_mw=149.85
             ir_drop_pct=1.709 cell_area_um2=23920 utilisation_pct=68.1

Every other check passed, crossings included: the TAP reset entry and the new
chain ends cleared both crossings faults of the first run. Mutants caught 27
of 30 (90%, bar 85%) and 15 of 20 control mutants (75%, bar 70%), so their
pending rows had to go.

Causes and fixes
----------------

* core_rst_n. Timing repair after the tree had split the port's net, so the
  port drove the reset synchronizer's first flop directly, beside a repair
  buffer that fed the second. The ECO now puts a BUFx2 at every signal input
  that does not drive one buffer alone. On this layout that was core_rst_n,
  test_mode and four scan inputs.
* Shift hold at FF. The ECO's own timing had left this end at +1.4 ps, and
  sign-off read -2.2 ps. The ECO now repairs every end under a 5 ps hold
  margin.

A slack and electrical run on the mended layout (out folder ``ecotest2``)
passed both checks: setup +22.6 ps and hold +5.8 ps worst over every mode
and corner, and 31 of 31 electrical items.

=====================  ==============  ============================
figure                 this run        after the ECO fixes
=====================  ==============  ============================
setup, worst           +22.6 ps        +22.6 ps
hold, worst            -2.2 ps (FF)    +5.8 ps
ports without buffer   1 (core_rst_n)  0
=====================  ==============  ============================

Other figures of this run: power 149.8 mW on the workload at TT, IR drop
1.71% on VDD and 1.39% on VSS (at most 2.4%), lines 99.3% and branches
98.0% covered, DRC clean on the 126 sampled windows, LVS and equivalence
passing, clock skew 48 ps and latency 309 ps at SS.
