PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/timpani_pmi/base
FLOW_INPUTS = $(FLOW_BUILD)/inputs
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/timpani_pmi.v

# RTL, packages first. SOURCE_LIST names another list of files, one a line.
RTL_SOURCES = $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) \
              $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
SOURCE_LIST ?=
SOURCES = $(if $(SOURCE_LIST),$(shell cat $(SOURCE_LIST)),$(RTL_SOURCES))
SDC_SOURCES = $(wildcard $(PROJECT_DIR)/sdc/*.sdc $(PROJECT_DIR)/sdc/*.tcl)
LANES ?=

# SYNTHESIS
# gatesyn maps to LVT and SLVT at the slow corner with the functional constraints.
$(SYNTH_NETLIST): $(SOURCES) $(SDC_SOURCES) $(PROJECT_DIR)/tools/synth.tcl $(SOURCE_LIST)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(SOURCES) > $(SYNTH_DIR)/sources.txt
	cd $(PROJECT_DIR) && gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $@ sdc/func.sdc $(SYNTH_DIR)/sources.txt $(LANES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PROJECT_DIR)/scripts/vt_share.sh $@ | tee $(SYNTH_DIR)/vt_share.txt

# The layout flow takes the netlist as its own synthesis result. Its constraints source the
# flow SDC by path, so that the files beside it are found.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	echo "source $(PROJECT_DIR)/sdc/flow.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb

# LAYOUT
# ORFS with laypnr in place of openroad. -o keeps ORFS from synthesizing again.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# laypnr's tree builder aims the leaves at a slew of its own (LPN-0154 in the tree log: 32.6 ps
# at the slow corner) unless -max_slew gives one. 55 ps at the slow corner gives about 40 ps at
# the typical one, where sign-off's limit is 60 ps, with fewer and smaller buffers
# (runs/pd_10_power.rst). CTS_MAX_SLEW empty keeps the builder's aim.
CTS_MAX_SLEW ?= 55
FLOW_CTS_ARGS = $(if $(CTS_MAX_SLEW),CTS_ARGS="-sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_slew $(CTS_MAX_SLEW)")
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_CTS_ARGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# A changed script restarts the flow at the first stage that reads it.
$(FLOW_INPUTS)/floorplan: $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/floorplan.tcl \
                          $(PROJECT_DIR)/flow/pins.tcl $(PROJECT_DIR)/flow/pdn.tcl $(PROJECT_DIR)/flow/scan.tcl
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_INPUTS)/place: $(PROJECT_DIR)/flow/scan.tcl
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

# The tree's settings are kept in a file that is written only when they change.
CTS_SETTINGS = $(FLOW_INPUTS)/cts_settings
$(shell mkdir -p $(FLOW_INPUTS) && echo '$(FLOW_CTS_ARGS)' | cmp -s - $(CTS_SETTINGS) || echo '$(FLOW_CTS_ARGS)' > $(CTS_SETTINGS))

$(FLOW_INPUTS)/cts: $(CTS_SETTINGS) $(wildcard $(PROJECT_DIR)/flow/cts.tcl $(PROJECT_DIR)/flow/scan.tcl $(PROJECT_DIR)/flow/hold_cells.tcl)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_INPUTS)/global_route: $(wildcard $(PROJECT_DIR)/flow/power_recovery.tcl)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

$(FLOW_INPUTS)/route: $(wildcard $(PROJECT_DIR)/flow/route.tcl)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	touch $@

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final
flow-synth: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) synth

flow-floorplan: flow-synth $(FLOW_INPUTS)/floorplan
	$(ORFS) floorplan

flow-place: flow-floorplan $(FLOW_INPUTS)/place
	$(ORFS) place

flow-cts: flow-place $(FLOW_INPUTS)/cts
	$(ORFS) cts

flow-route: flow-cts $(FLOW_INPUTS)/global_route $(FLOW_INPUTS)/route
	$(ORFS) route

flow-final: flow-route
	$(ORFS) finish

# laypnr writes a database that OpenROAD can't read, so open tools and sign-off get DEF.
$(FLOW_BUILD)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ laypnr -exit $(PROJECT_DIR)/tools/write_def.tcl > $(FLOW_BUILD)/$*.def.log 2>&1 \
	  || { tail $(FLOW_BUILD)/$*.def.log; exit 1; }

# CELL COUNTS
# Each top-level unit stays a module in a pass of its own, so cells are counted by unit.
COUNT_DIR = $(FLOW_BUILD)/count
.PHONY: flow-synth-count
flow-synth-count:
	for lanes in 4 2; do \
	  mkdir -p $(COUNT_DIR)/lanes$$lanes; \
	  printf '%s\n' $(SOURCES) > $(COUNT_DIR)/lanes$$lanes/sources.txt; \
	  ( cd $(PROJECT_DIR) && gatesyn tools/synth.tcl $(COUNT_DIR)/lanes$$lanes/timpani_pmi.v sdc/func.sdc \
	    $(COUNT_DIR)/lanes$$lanes/sources.txt $$lanes hierarchy > $(COUNT_DIR)/lanes$$lanes/synth.log 2>&1 ) \
	    || { tail -20 $(COUNT_DIR)/lanes$$lanes/synth.log; exit 1; }; \
	done
	for lanes in 4 2; do \
	  echo "LANES=$$lanes"; \
	  python3 $(PROJECT_DIR)/scripts/unit_cells.py $(COUNT_DIR)/lanes$$lanes/timpani_pmi.v timpani_pmi; \
	done

# ECO
# flow/eco.tcl runs in laypnr on the final database, since OpenROAD can't read it. One round
# runs for each SDC, each on the last one's result: the flow's SDC times core_clk and ahb_clk
# apart, only the shift SDC times the paths between them, and only the bist SDC clocks the
# report buffer's read port from core_clk, as sign-off does.
# Before detailed routing laypnr's repair_timing resizes cells all over the design, and its
# hold repair pads every end that meets hold narrowly. -few_cells and -hold_missed_only keep
# an ECO to the failing paths, so that it reroutes few nets, and -hold_beyond aims the failing
# ends 10 ps past the margin. The 5 ps hold margin covers the gap between the ECO's timing and
# sign-off's, which read -2.2 ps at FF on a shift end that the ECO had left at +1.4 ps.
# FLOW_VARIANT eco holds the final database, DEF, netlist, SPEF and the GDS that the stock merge
# step streams from that DEF, after the spare cells.
ECO_DIR = $(FLOW_BUILD)/eco_rounds
FINAL_DIR = $(FLOW_BUILD)/results/asap7/timpani_pmi/eco
FINAL_ODB = $(FINAL_DIR)/6_final.odb
FINAL_DEF = $(FINAL_DIR)/6_final.def
FINAL_NETLIST = $(FINAL_DIR)/6_final.v
FINAL_SPEF = $(FINAL_DIR)/6_final.spef
FINAL_GDS = $(FINAL_DIR)/6_final.gds
ECO_ODB = $(ECO_DIR)/7_eco.odb
ECO_SDCS = sdc/flow.sdc sdc/shift.sdc sdc/bist.sdc
# The port rounds come last and read the constraints without input drivers: an input whose
# paths miss hold at a minimum input delay of 0 gets buffers after its port buffer.
ECO_PORT_SDCS = sdc/flow.sdc sdc/shift.sdc
# The setup round aims 20 ps past zero: the power recovery leaves many paths near its 25 ps on
# global routes, and the first 1.3 layout ended at +13.1 ps in sign-off against +15 asked.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_OPTIONS = -few_cells
ECO_HOLD_OPTIONS = -hold_missed_only -hold_beyond 10
.PHONY: flow-eco flow-eco-gds
flow-eco: $(FINAL_ODB)
flow-eco-gds: $(FINAL_GDS)

$(ECO_ODB): $(FLOW_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/eco.tcl $(addprefix $(PROJECT_DIR)/,$(ECO_SDCS)) $(SDC_SOURCES)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cd $(PROJECT_DIR) && input=$<; round=0; \
	for sdc in $(ECO_SDCS) $(ECO_PORT_SDCS:%=ports:%); do \
	  round=$$((round + 1)); ports=0; \
	  case $$sdc in ports:*) ports=1; sdc=$${sdc#ports:};; esac; \
	  log=$(ECO_DIR)/eco_$${round}_$$(basename $$sdc .sdc).log; \
	  ECO_INPUT=$$input ECO_SDC=$(PROJECT_DIR)/$$sdc ECO_PORT_HOLD=$$ports ECO_DIR=$(ECO_DIR) ECO_OUTPUT=$(ECO_DIR)/7_eco \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" \
	    ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    laypnr -exit -threads $(NUM_CORES) flow/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^ECO" $$log; \
	  input=$(ECO_DIR)/7_eco.odb; \
	done

$(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.spef: $(ECO_ODB)

# SPARE CELLS
# scripts/spares.py plans the spare groups on the ECO's DEF, and flow/spares.tcl puts them into
# free sites of the routed database in laypnr, ties their inputs, hangs their clock pins on the
# tree and routes only those nets. Its result is the final layout, and 7_eco.def stays as the
# start of sign-off's frozen check.
SPARE_DIR = $(FLOW_BUILD)/spares
# The planning reach is the largest of SPARE_PLAN_REACHES (um) whose placed groups keep every
# register and gate within the 20 um spare reach of each kind, so the count follows placement.
SPARE_PLAN_REACHES ?= 19 18 17 16 15
SPARE_HOLD_FLOOR ?= 15
$(FINAL_ODB): $(ECO_ODB) $(ECO_DIR)/7_eco.def $(PROJECT_DIR)/flow/spares.tcl $(PROJECT_DIR)/scripts/spares.py
	rm -rf $(SPARE_DIR)
	mkdir -p $(SPARE_DIR) $(FINAL_DIR)
	rm -f $(FINAL_DIR)/6_final.*
	cd $(PROJECT_DIR) && for reach in $(SPARE_PLAN_REACHES); do \
	  python3 $(PROJECT_DIR)/scripts/spares.py plan $(ECO_DIR)/7_eco.def $(SPARE_DIR)/plan.tsv --plan-reach $$reach || exit 1; \
	  SPARE_INPUT=$(ECO_ODB) SPARE_INPUT_SPEF=$(ECO_DIR)/7_eco.spef SPARE_SDC=$(PROJECT_DIR)/sdc/flow.sdc \
	    SPARE_PLAN=$(SPARE_DIR)/plan.tsv SPARE_DIR=$(SPARE_DIR) SPARE_OUTPUT=$(SPARE_DIR)/8_spares SPARE_HOLD_FLOOR=$(SPARE_HOLD_FLOOR) \
	    laypnr -exit -threads $(NUM_CORES) flow/spares.tcl > $(SPARE_DIR)/spares.log 2>&1 \
	    || { tail -20 $(SPARE_DIR)/spares.log; exit 1; }; \
	  grep "^Spares: [^s]" $(SPARE_DIR)/spares.log; \
	  if python3 $(PROJECT_DIR)/scripts/spares.py report $(SPARE_DIR)/8_spares.def --table $(SPARE_DIR)/groups.tsv \
	      > $(SPARE_DIR)/report.txt; then \
	    echo "Spares: planning reach $$reach um" | tee $(SPARE_DIR)/reach.txt; break; \
	  fi; \
	  cat $(SPARE_DIR)/report.txt; \
	  echo "Spares: planning reach $$reach um misses the spare reach"; \
	done; \
	test -f $(SPARE_DIR)/reach.txt || { echo "Spares: no planning reach of $(SPARE_PLAN_REACHES) meets the spare reach"; exit 1; }
	cat $(SPARE_DIR)/report.txt
	python3 $(PROJECT_DIR)/scripts/spares.py leaves $(SPARE_DIR)/8_spares.def $(ECO_DIR)/7_eco.spef $(SPARE_DIR)/8_spares.spef \
	  $(SPARE_DIR)/leaves.tsv
	for ext in def v spef; do cp $(SPARE_DIR)/8_spares.$$ext $(FINAL_DIR)/6_final.$$ext; done
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_DIR)/6_final.sdc
	cp $(SPARE_DIR)/8_spares.odb $@

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_ODB)

# The stock merge step streams the GDS from the final DEF and stamps each library and cell
# with the time of the run. scripts/gds_dates.py sets every stamp to zero, so that the same
# DEF always gives the same bytes.
$(FINAL_GDS): $(FINAL_ODB) $(PROJECT_DIR)/scripts/gds_dates.py
	mkdir -p $(FLOW_BUILD)/logs/asap7/timpani_pmi/eco
	$(ORFS) FLOW_VARIANT=eco do-gds > $(SPARE_DIR)/gds.log 2>&1 || { tail -20 $(SPARE_DIR)/gds.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/gds_dates.py $@
	ls -l $@

# SIGN-OFF EARLY CHECK
.PHONY: flow-early
flow-early: $(FLOW_BUILD)/3_place.def views
	test -f $(PROJECT_DIR)/signoff/timpani_pmi.toml
	cd $(PROJECT_DIR) && signoff run signoff/timpani_pmi.toml --early $< --out $(FLOW_BUILD)/early

# SCAN LINK HOLD SPLIT
# The scan links of the clock tree and global route databases, sorted by what sets their hold
# slack at the fast corner in shift, and the functional ends under the margin in func, with the
# flow's hold buffers taken out again. Wires are estimated from placement in both.
SPLIT_DIR = $(FLOW_BUILD)/hold_split
SPLIT_STAGES = 4_cts 5_1_grt
# links and ends with a hold slack under this margin (ps) are written
SPLIT_MARGIN_PS ?= 10
.PHONY: scan-hold-split
scan-hold-split:
	for stage in $(SPLIT_STAGES); do \
	  mkdir -p $(SPLIT_DIR)/$$stage; \
	  for mode in func shift; do \
	    SPLIT_MARGIN_PS=$(SPLIT_MARGIN_PS) SPLIT_DB=$(FLOW_RESULTS)/$$stage.odb SPLIT_OUT=$(SPLIT_DIR)/$$stage SPLIT_REMOVE_HOLD=1 SPLIT_MODE=$$mode \
	      SPLIT_SDC_DIR=$(PROJECT_DIR)/sdc laypnr -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/scan_hold_split.tcl \
	      > $(SPLIT_DIR)/$$stage/split_$$mode.log 2>&1 || { tail -5 $(SPLIT_DIR)/$$stage/split_$$mode.log; exit 1; }; \
	    grep '^Split' $(SPLIT_DIR)/$$stage/split_$$mode.log; \
	  done; \
	  python3 $(PROJECT_DIR)/scripts/scan_hold_split.py --margin $(SPLIT_MARGIN_PS) $(SPLIT_DIR)/$$stage/links.tsv \
	    > $(SPLIT_DIR)/$$stage/split.txt || exit 1; \
	  cat $(SPLIT_DIR)/$$stage/split.txt; \
	  python3 $(PROJECT_DIR)/scripts/func_hold_split.py --margin $(SPLIT_MARGIN_PS) --fed $(SPLIT_DIR)/$$stage/hold_fed.tsv \
	      $(SPLIT_DIR)/$$stage/ends_func.tsv \
	    > $(SPLIT_DIR)/$$stage/func_split.txt || exit 1; \
	  cat $(SPLIT_DIR)/$$stage/func_split.txt; \
	done

# CLOCK ARRIVALS OF REGISTER GROUPS
# The early clock arrival at FF of the Gram register's shadow and broadcast flops on the tree
# database, for the functional hold split (scripts/clock_group_arrivals.tcl).
ARRIVAL_STAGE ?= 4_cts
ARRIVAL_GROUPS ?= shadow u_gram_reg.gen_shadow*term_inverted*/CLK broadcast u_gram_reg.gen_broadcast*group_terms*/CLK
.PHONY: clock-group-arrivals
clock-group-arrivals:
	mkdir -p $(SPLIT_DIR)
	ARRIVAL_DB=$(FLOW_RESULTS)/$(ARRIVAL_STAGE).odb ARRIVAL_SDC=$(PROJECT_DIR)/sdc/func.sdc ARRIVAL_GROUPS="$(ARRIVAL_GROUPS)" \
	  laypnr -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/clock_group_arrivals.tcl \
	  > $(SPLIT_DIR)/arrivals_$(ARRIVAL_STAGE).log 2>&1 || { tail -5 $(SPLIT_DIR)/arrivals_$(ARRIVAL_STAGE).log; exit 1; }
	grep '^Arrival' $(SPLIT_DIR)/arrivals_$(ARRIVAL_STAGE).log

# HOLD REPAIR MARGIN
# The hold slack of the same ends at FF in func at global route (routed globally again in the
# session, as the flow's stage does), after detailed routing (the stage's SPEF) and in a
# sign-off run (its sta.tsv), and the margin that covers the low tail of routed less
# global-route slack plus the ECO's own (scripts/hold_margin.py). MARGIN_RESULTS holds the
# layout's 5_1_grt.odb, 6_final.odb and 6_final.spef; MARGIN_SIGNOFF is the run's folder.
MARGIN_DIR = $(FLOW_BUILD)/hold_margin
MARGIN_RESULTS ?= $(FLOW_RESULTS)
MARGIN_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/full
.PHONY: hold-margin
hold-margin:
	mkdir -p $(MARGIN_DIR)
	DUMP_DB=$(MARGIN_RESULTS)/5_1_grt.odb DUMP_SDC=$(PROJECT_DIR)/sdc/func.sdc DUMP_WIRES=global DUMP_OUT=$(MARGIN_DIR)/grt.tsv \
	  laypnr -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/hold_slack_dump.tcl > $(MARGIN_DIR)/grt.log 2>&1 \
	  || { tail -5 $(MARGIN_DIR)/grt.log; exit 1; }
	DUMP_DB=$(MARGIN_RESULTS)/6_final.odb DUMP_SDC=$(PROJECT_DIR)/sdc/func.sdc DUMP_WIRES=$(MARGIN_RESULTS)/6_final.spef \
	  DUMP_OUT=$(MARGIN_DIR)/routed.tsv \
	  laypnr -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/hold_slack_dump.tcl > $(MARGIN_DIR)/routed.log 2>&1 \
	  || { tail -5 $(MARGIN_DIR)/routed.log; exit 1; }
	grep -h '^Dump' $(MARGIN_DIR)/grt.log $(MARGIN_DIR)/routed.log
	python3 $(PROJECT_DIR)/scripts/hold_margin.py $(MARGIN_DIR)/grt.tsv $(MARGIN_DIR)/routed.tsv \
	  $(MARGIN_SIGNOFF)/timing/func/FF/sta.tsv --eco-margin $(ECO_HOLD_MARGIN) > $(MARGIN_DIR)/margin.txt \
	  || { cat $(MARGIN_DIR)/margin.txt; exit 1; }
	cat $(MARGIN_DIR)/margin.txt
