include tools/flow.mk
include tools/handoff.mk

.DEFAULT_GOAL := place

# LAYOUT STAGES
# Each stage keeps its database under build/flow and starts again from the first stage whose
# inputs changed.
.PHONY: synth floorplan place cts route final eco
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
route: flow-route
final: flow-final
	$(MAKE) --no-print-directory flow-eco-gds

# The ECO repairs what still fails on the routed design. Its result is the final layout.
eco: flow-eco

# DEF VIEWS
# Sign-off and the open tools read the layout as DEF.
.PHONY: placed-def
placed-def: $(FLOW_BUILD)/3_place.def

# MACRO POWER VIEWS
# Power and IR read the macros' Liberty without its power groups, and every target that runs
# sign-off makes them first.
VIEWS_DIR = build/views
VIEW_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: views
views: $(VIEW_MACROS:%=$(VIEWS_DIR)/%.lib)

$(VIEWS_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/macro_views.py
	python3 scripts/macro_views.py $(VIEWS_DIR) $<

# BUMPS AND STATIC IR DROP
# signoff/bumps.toml is committed: make bumps writes it anew from the final DEF. ir-drop
# places the bumps on that DEF again and fails where the committed file differs.
IR_DIR = $(FLOW_BUILD)/ir
.PHONY: bumps ir-drop
bumps: $(FINAL_DEF)
	python3 scripts/bumps.py $< signoff/bumps.toml

ir-drop: $(FINAL_DEF) $(FINAL_SPEF) views
	mkdir -p $(IR_DIR)
	python3 scripts/bumps.py $< $(IR_DIR)/bumps.toml --vsrc $(IR_DIR)/vsrc
	diff -I '^#' signoff/bumps.toml $(IR_DIR)/bumps.toml > /dev/null \
	  || { echo "signoff/bumps.toml does not match $<: run make bumps"; exit 1; }
	DEF_FILE=$< SPEF_FILE=$(FINAL_SPEF) VSRC_DIR=$(IR_DIR)/vsrc VIEWS_DIR=$(VIEWS_DIR) REPORT_DIR=$(IR_DIR) \
	  openroad -exit -no_init -threads 6 scripts/ir_drop.tcl > $(IR_DIR)/ir_drop.log 2>&1 \
	  || { tail -5 $(IR_DIR)/ir_drop.log; exit 1; }
	grep '^Power:' $(IR_DIR)/ir_drop.log
	cat $(IR_DIR)/ir_drop.txt

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# core_clk insertion delay in func and capture at every corner, and the SLVT share, on the
# final layout.
CHECK_DIR = $(FLOW_BUILD)/checks
INSERTION_LIMIT_PS ?= 380
SLVT_LIMIT_PCT ?= 35
.PHONY: check-insertion check-vt-share
check-insertion: $(FINAL_NETLIST) $(FINAL_SPEF)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for mode in func capture; do \
	  for corner in slow typical fast; do \
	    rm -f $(CHECK_DIR)/insertion_$${mode}_$$corner.txt; \
	    MODE=$$mode CORNER=$$corner NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) \
	      LIMIT_PS=$(INSERTION_LIMIT_PS) REPORT_DIR=$(CHECK_DIR) \
	      sta -exit -threads 4 scripts/check_insertion.tcl > $(CHECK_DIR)/insertion_$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	    cat $(CHECK_DIR)/insertion_$${mode}_$$corner.txt 2>/dev/null \
	      || { echo "$$mode $$corner: no result, see $(CHECK_DIR)/insertion_$${mode}_$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

check-vt-share: $(FINAL_NETLIST)
	scripts/vt_share.sh $< $(SLVT_LIMIT_PCT)

# Spare groups: count, area and the reach from every register and logic gate to the nearest
# group and to the nearest spare of each kind, against 20 um.
.PHONY: spares-report
spares-report: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)
	python3 scripts/spares.py report $< --table $(CHECK_DIR)/spare_groups.tsv > $(CHECK_DIR)/spares.txt \
	  || { cat $(CHECK_DIR)/spares.txt; exit 1; }
	cat $(CHECK_DIR)/spares.txt

# Each target script must fail on a bad input: an insertion limit below the tree's delay,
# an SLVT limit below the netlist's share, and a chain file with 100 flops taken from
# chain 3, which puts the chains more than 2% apart, and a placed DEF whose die is 1.08 um
# wider than the fixed outline.
CHECK_BAD_DIR = $(CHECK_DIR)/bad
.PHONY: checks-bad
checks-bad: $(FINAL_NETLIST) $(FINAL_SPEF) $(FLOW_BUILD)/3_place.def
	mkdir -p $(CHECK_BAD_DIR)
	! MODE=func CORNER=slow NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) LIMIT_PS=300 REPORT_DIR=$(CHECK_BAD_DIR) \
	  sta -exit -threads 4 scripts/check_insertion.tcl > $(CHECK_BAD_DIR)/insertion.log 2>&1
	grep 'limit 300 ps, FAIL' $(CHECK_BAD_DIR)/insertion_func_slow.txt
	! scripts/vt_share.sh $(FINAL_NETLIST) 5 > $(CHECK_BAD_DIR)/vt_share.txt
	grep 'over the limit of 5%: FAIL' $(CHECK_BAD_DIR)/vt_share.txt
	awk -F '\t' '!($$1 == 3 && $$2 >= 1500 && $$2 < 1600)' $(FLOW_RESULTS)/scan_chains.tsv > $(CHECK_BAD_DIR)/short_chain.tsv
	! DEF_FILE=$(FLOW_BUILD)/3_place.def CHAINS_FILE=$(CHECK_BAD_DIR)/short_chain.tsv \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_BAD_DIR)/floorplan.log 2>&1
	grep 'MISS: scan chains of .* more than 2% apart' $(CHECK_BAD_DIR)/floorplan.log
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 300672 201150 ) ;/' $(FLOW_BUILD)/3_place.def > $(CHECK_BAD_DIR)/wide_die.def
	! DEF_FILE=$(CHECK_BAD_DIR)/wide_die.def CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.tsv \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_BAD_DIR)/floorplan_wide.log 2>&1
	grep 'MISS: die 300.672 x 201.150 um, wanted the fixed 299.592 x 201.150 um' $(CHECK_BAD_DIR)/floorplan_wide.log
	echo "insertion, SLVT share and floorplan checks fail as they must on bad inputs"

# The hold split's summary fails on an end whose slack is not data less hold, skew and one
# uncertainty, and on an end with a field missing (tests/cases/hold_split). It needs no layout.
.PHONY: hold-split-bad
hold-split-bad:
	! python3 scripts/func_hold_split.py tests/cases/hold_split/residual_off.tsv > build/hold_split_bad.txt 2>&1
	grep -q 'the slack is not data less hold, skew and one uncertainty: 6.00 to 8.00 ps left over' build/hold_split_bad.txt
	! python3 scripts/func_hold_split.py tests/cases/hold_split/field_missing.tsv > build/hold_split_bad.txt 2>&1
	grep -q 'lacks library_hold_ps' build/hold_split_bad.txt
	echo "func_hold_split.py fails as it must on both bad inputs"

# WORKLOAD POWER BY KIND OF CELL
# The power of a whole sign-off run split into clock gates, clock tree buffers, flops, hold
# buffers, repair buffers and logic, checked against sign-off's own groups. POWER_RUN is the
# run's output folder. With POWER_BASE, a run of the layout without spares, the spares' leaf
# load is split out too. power-split-bad feeds it a run whose groups don't add up and one with a
# short line, and a spare leaf table that names a driver missing from the base run
# (tests/cases/power_split).
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_NAME ?= $(notdir $(POWER_RUN))
POWER_BASE ?=
.PHONY: power-split power-split-bad
power-split:
	mkdir -p $(CHECK_DIR)
	status=0; python3 scripts/power_split.py $(POWER_RUN) --name $(POWER_NAME) --tsv $(CHECK_DIR)/power_split_$(POWER_NAME).tsv \
	  $(if $(POWER_BASE),--base $(POWER_BASE) --leaves $(SPARE_DIR)/leaves.tsv) \
	  > $(CHECK_DIR)/power_split_$(POWER_NAME).txt || status=1; cat $(CHECK_DIR)/power_split_$(POWER_NAME).txt; exit $$status

power-split-bad:
	mkdir -p build
	! python3 scripts/power_split.py tests/cases/power_split/sequential_off > build/power_split_bad.txt 2>&1
	grep -q 'FAIL: sequential: flops and latches: split 0.500 mW, sign-off 0.600 mW' build/power_split_bad.txt
	! python3 scripts/power_split.py tests/cases/power_split/bad_line > build/power_split_bad.txt 2>&1
	grep -q 'FAIL: line 4 of .* has 4 fields' build/power_split_bad.txt
	! python3 scripts/power_split.py tests/cases/power_split/sequential_off --base tests/cases/power_split/sequential_off \
	  --leaves tests/cases/power_split/leaves_unknown.tsv > build/power_split_bad.txt 2>&1
	grep -q 'FAIL: 1 leaf drivers are not in .*instances.tsv, such as clkbuf_leaf_9_core_clk' build/power_split_bad.txt
	echo "power_split.py fails as it must on all three bad inputs"

# The same run's power further split: the clock tree above and below the clock gates with
# each gate's open share in the workload, flops by cell, repair buffers by cause, internal,
# switching and leakage power, each VT, and the largest cells and nets.
# power-classes-bad runs the hand-worked case and two bad inputs (tests/cases/power_classes).
.PHONY: power-classes power-classes-bad
power-classes:
	mkdir -p $(CHECK_DIR)
	status=0; python3 scripts/power_classes.py $(POWER_RUN) --tsv $(CHECK_DIR)/power_classes_$(POWER_NAME).tsv \
	  > $(CHECK_DIR)/power_classes_$(POWER_NAME).txt || status=1; cat $(CHECK_DIR)/power_classes_$(POWER_NAME).txt; exit $$status

power-classes-bad:
	scripts/power_classes_test.sh

# The rise of a run's workload power over POWER_BASE (the layout before the spare stage), cell by
# cell, by cause: the spares, their leaf drivers, the other sinks of those leaf nets, and every
# other cell by class, and the nets whose capacitance changed. power-delta-bad feeds it a base that lacks a cell and a base that holds a
# spare, and the good case (tests/cases/power_delta).
.PHONY: power-delta power-delta-bad
power-delta:
	mkdir -p $(CHECK_DIR)
	status=0; python3 scripts/power_delta.py $(POWER_RUN) $(POWER_BASE) $(FINAL_DEF) --spef --base-def $(ECO_DIR)/7_eco.def --tsv $(CHECK_DIR)/power_delta_$(POWER_NAME).tsv \
	  > $(CHECK_DIR)/power_delta_$(POWER_NAME).txt || status=1; cat $(CHECK_DIR)/power_delta_$(POWER_NAME).txt; exit $$status

power-delta-bad:
	mkdir -p build
	python3 scripts/power_delta.py tests/cases/power_delta/run tests/cases/power_delta/base tests/cases/power_delta/spares.def \
	  > build/power_delta_bad.txt
	grep -q 'rise of everything else: 10.00 uW, of it 10.00 uW on the sinks of spare leaves' build/power_delta_bad.txt
	! python3 scripts/power_delta.py tests/cases/power_delta/run tests/cases/power_delta/base_missing \
	  tests/cases/power_delta/spares.def > build/power_delta_bad.txt 2>&1
	grep -q 'FAIL: 1 cells of .* are not in .*base_missing/power/instances.tsv, such as _1_' build/power_delta_bad.txt
	! python3 scripts/power_delta.py tests/cases/power_delta/run tests/cases/power_delta/run \
	  tests/cases/power_delta/spares.def > build/power_delta_bad.txt 2>&1
	grep -q 'FAIL: the base run .* holds 1 spare cells, such as spare_000_flop_0' build/power_delta_bad.txt
	echo "power_delta.py gives the good case and fails as it must on both bad inputs"

# The margin measurement fails on a slack file with a line of three fields and on files that
# join too few ends (tests/cases/hold_margin). It needs no layout.
.PHONY: hold-margin-bad
hold-margin-bad:
	mkdir -p build
	! python3 scripts/hold_margin.py tests/cases/hold_margin/grt_bad_line.tsv tests/cases/hold_margin/routed.tsv \
	  tests/cases/hold_margin/sta.tsv > build/hold_margin_bad.txt 2>&1
	grep -q 'grt_bad_line.tsv line 2: 3 fields, wanted 2' build/hold_margin_bad.txt
	! python3 scripts/hold_margin.py tests/cases/hold_margin/grt_few.tsv tests/cases/hold_margin/routed.tsv \
	  tests/cases/hold_margin/sta.tsv > build/hold_margin_bad.txt 2>&1
	grep -q 'only 2 ends join across the three stages' build/hold_margin_bad.txt
	echo "hold_margin.py fails as it must on both bad inputs"

# SPARE CELLS AND GDS DATES
# The spare report fails on a final DEF without group 5, and the GDS date script on a GDS cut
# short after 1,000 bytes.
.PHONY: spares-bad gds-dates-bad
spares-bad: $(FINAL_DEF)
	awk '/^ *- spare_005_/ { skip = 1 } skip && /;[ ]*$$/ { skip = 0; next } !skip' $< > $(SPARE_DIR)/without_group_5.def
	! python3 scripts/spares.py report $(SPARE_DIR)/without_group_5.def > $(SPARE_DIR)/bad.txt
	grep 'MISS: .* registers and gates lie farther than 20.0 um from the nearest group' $(SPARE_DIR)/bad.txt
	rm -f $(SPARE_DIR)/without_group_5.def
	echo "spares.py fails as it must on a layout without group 5"

gds-dates-bad: $(FINAL_GDS)
	head -c 1000 $< > $(SPARE_DIR)/cut.gds
	! python3 scripts/gds_dates.py $(SPARE_DIR)/cut.gds > $(SPARE_DIR)/gds_bad.txt 2>&1
	grep -q 'FAIL: .*cut.gds: record of 44 bytes at byte 962 runs past the end' $(SPARE_DIR)/gds_bad.txt
	rm -f $(SPARE_DIR)/cut.gds
	echo "gds_dates.py fails as it must on a GDS cut short"

# CELL COUNTS BY UNIT, AT LANES=4 AND LANES=2
.PHONY: synth-count
synth-count: flow-synth-count

# CHECKS
.PHONY: check-floorplan early layout-png
check-floorplan: $(FLOW_BUILD)/3_place.def
	DEF_FILE=$< CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.tsv \
	  openroad -exit -no_init scripts/check_floorplan.tcl

early: flow-early

layout-png: $(FINAL_DEF)
	mkdir -p runs
	DEF_FILE=$< PNG_FILE=runs/timpani_pmi_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 2 scripts/layout_png.tcl
	DEF_FILE=$< PNG_FILE=runs/timpani_pmi_small.png PNG_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 2 scripts/layout_png.tcl
	python3 scripts/spares.py picture $< runs/timpani_pmi_spares.png

# Insertion delay of every clock in func and capture at each corner, for the top's balancing.
# The figures are nominal, without on-chip variation derates. Only core_clk has a limit.
CLOCK_INSERTION_DIR = $(CHECK_DIR)/clock_insertion
.PHONY: clock-insertion
clock-insertion: $(FINAL_NETLIST) $(FINAL_SPEF)
	mkdir -p $(CLOCK_INSERTION_DIR)
	rm -f $(CHECK_DIR)/clock_insertion.txt $(CLOCK_INSERTION_DIR)/results.txt
	status=0; \
	for clock in core_clk ahb_clk tck; do \
	  report=insertion_$$clock; [ $$clock = core_clk ] && report=insertion; \
	  for mode in func capture; do \
	    for corner in slow typical fast; do \
	      rm -f $(CLOCK_INSERTION_DIR)/$${report}_$${mode}_$$corner.txt; \
	      CLOCK=$$clock MODE=$$mode CORNER=$$corner NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) \
	        REPORT_DIR=$(CLOCK_INSERTION_DIR) \
	        sta -exit -threads 4 scripts/check_insertion.tcl > $(CLOCK_INSERTION_DIR)/$${clock}_$${mode}_$$corner.log 2>&1 \
	        || status=1; \
	      cat $(CLOCK_INSERTION_DIR)/$${report}_$${mode}_$$corner.txt >> $(CLOCK_INSERTION_DIR)/results.txt 2>/dev/null \
	        || { echo "$$clock $$mode $$corner: no result, see $(CLOCK_INSERTION_DIR)/$${clock}_$${mode}_$$corner.log"; status=1; }; \
	    done; \
	  done; \
	done; \
	{ echo "# make clock-insertion on $(FINAL_NETLIST) and $(FINAL_SPEF), without derates"; \
	  awk 'BEGIN { printf "%-9s %-8s %-8s %9s %9s %7s  %s\n", "clock", "mode", "corner", "least ps", "most ps", "sinks", "result" } \
	       $$4 != "insertion" || $$7 != "to" || $$12 != "sinks" { print "unparsed: " $$0 > "/dev/stderr"; bad = 1; next } \
	       { sub(/:$$/, "", $$2); result = ($$0 ~ /, pass \(/) ? "pass" : "FAIL"; \
	         printf "%-9s %-8s %-8s %9.1f %9.1f %7d  %s\n", $$3, $$1, $$2, $$6, $$8, $$11, result } \
	       END { exit bad }' $(CLOCK_INSERTION_DIR)/results.txt; } > $(CHECK_DIR)/clock_insertion.txt || status=1; \
	cat $(CHECK_DIR)/clock_insertion.txt; \
	exit $$status
include tools/checks.mk

# CONTINUOUS INTEGRATION
# Each sign-off subset gets its own output folder, because a run empties its folder.
SIGNOFF_CONFIG = signoff/timpani_pmi.toml

.PHONY: ci model-test function-signoff layout-signoff
model-test:
	python3 -m unittest discover -s model

# The routing check reroutes its sample tiles one after another, so it runs beside the timing
# and constraint checks rather than ahead of them.
FUNCTION_JOBS ?= 6
ROUTING_JOBS ?= 4
LAYOUT_JOBS ?= 8
.PHONY: layout-routing layout-timing
function-signoff: views
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

layout-signoff: layout-routing layout-timing

layout-routing: final views
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTING_JOBS) --only routing --out build/signoff/routing

layout-timing: final views
	signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_JOBS) --only constrained,sdc,placement,macros,grid,slack --out build/signoff/layout

# WHOLE SIGN-OFF
# The whole run on the final layout, then the project's own target scripts on the same layout.
# Both always run, and the target fails if either does.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ARGS ?=
.PHONY: signoff project-checks
signoff: final views handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

project-checks: check-floorplan check-insertion check-vt-share checks-bad ir-drop xcheck xcheck-bad \
                scan-sim scan-sim-bad equiv handoff handoff-check-bad spares-report spares-bad gds-dates-bad

# DIRECTED CASES
# Vector sets that no test of the bench reads run through the bench's workload test, on the RTL and on
# the mutants they were made for, each of which must fail.
DIRECTED_MUTANTS = twiddle_15137
.PHONY: directed-cases
directed-cases:
	JOBS=4 scripts/mutant_check.sh none $(DIRECTED_MUTANTS)

# CI runs two halves side by side: the function checks, and the layout. The layout half builds
# the final database alone first, so that no two runs of the flow share a folder, and then runs
# the checks that read it, three at a time.
.PHONY: ci-function ci-layout
ci: views
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory -j1 model-test function-signoff directed-cases xcheck xcheck-bad hold-split-bad power-split-bad hold-margin-bad power-delta-bad power-classes-bad

ci-layout:
	$(MAKE) --no-print-directory -j1 final
	$(MAKE) --no-print-directory -j3 layout-routing layout-timing early check-floorplan equiv scan-sim scan-sim-bad \
	  spares-bad gds-dates-bad
