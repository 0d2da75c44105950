# HANDOFF
# The views that an integrator of the hard block needs, from the final routed database, in
# build/handoff. The inputs are variables, so that a handoff can be written from another
# stage of the layout.
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff
HANDOFF_WORK = $(PROJECT_DIR)/build/handoff-work
HANDOFF_SOURCE ?= $(FLOW_BUILD)/results/asap7/timpani_pmi/eco
HANDOFF_ODB ?= $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_DEF ?= $(HANDOFF_SOURCE)/6_final.def
HANDOFF_NETLIST ?= $(HANDOFF_SOURCE)/6_final.v
HANDOFF_SPEF ?= $(HANDOFF_SOURCE)/6_final.spef
HANDOFF_GDS ?= $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv

HANDOFF_VIEW_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture bist tap
HANDOFF_VIEWS = $(HANDOFF_VIEW_CORNERS:%=$(HANDOFF_DIR)/timpani_pmi_%.lib)
HANDOFF_SDCS = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/timpani_pmi_%.sdc)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,timpani_pmi.gds timpani_pmi.lef timpani_pmi.v timpani_pmi.spef scan_chains.tsv) \
                $(HANDOFF_SDCS) $(HANDOFF_VIEWS)
HANDOFF_CHECK = python3 $(PROJECT_DIR)/scripts/check_handoff.py --dir $(HANDOFF_DIR) --def $(HANDOFF_DEF)

# Each database session loads the whole layout. The lock keeps them to one at a time, also
# under make -j.
HANDOFF_LAYPNR = flock $(HANDOFF_WORK)/laypnr.lock laypnr -exit -threads 4 $(PROJECT_DIR)/tools/handoff.tcl

.PHONY: handoff handoff-check-bad
handoff: $(HANDOFF_FILES)
	$(HANDOFF_CHECK)

# COPIES
$(HANDOFF_DIR)/timpani_pmi.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/timpani_pmi.v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/timpani_pmi.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.tsv: $(HANDOFF_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/timpani_pmi.lef: $(HANDOFF_ODB) $(PROJECT_DIR)/tools/handoff.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ $(HANDOFF_LAYPNR) > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	grep '^Handoff' $(HANDOFF_WORK)/lef.log

# TIMING VIEWS
# One session a corner, each with that corner's libraries alone. The functional SDC is read
# without its input drivers, since write_timing_model would add the clock port's driver to
# every arc.
$(HANDOFF_VIEWS): $(HANDOFF_DIR)/timpani_pmi_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(SDC_SOURCES) $(PROJECT_DIR)/tools/handoff.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_CORNERS=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(PROJECT_DIR)/sdc/func.sdc HANDOFF_DRIVERS=0 HANDOFF_LIB=$@ \
	  $(HANDOFF_LAYPNR) > $(HANDOFF_WORK)/view_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/view_$*.log; exit 1; }
	grep '^Handoff' $(HANDOFF_WORK)/view_$*.log

# MODE CONSTRAINTS
# Each mode's SDC is written out flat at the slow corner. Its port budgets then name the
# reference registers that this layout gives them, and it sources no other file.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/timpani_pmi_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(SDC_SOURCES) $(PROJECT_DIR)/tools/handoff.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_CORNERS=slow HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(PROJECT_DIR)/sdc/$*.sdc HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_LAYPNR) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	grep '^Handoff' $(HANDOFF_WORK)/sdc_$*.log

# CHECK ON BAD INPUTS
# The check must fail on the slow view given as the fast one, on a fast view written with the
# slow corner loaded too, on a fast view without its tdo pin, and on an abstract whose size
# differs from the die.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-check-bad: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_BAD)
	! $(HANDOFF_CHECK) --fast $(HANDOFF_DIR)/timpani_pmi_slow.lib > $(HANDOFF_BAD)/slow_as_fast.txt
	grep "FAIL fast view's worst clock-to-output .* is not below the slow view's" $(HANDOFF_BAD)/slow_as_fast.txt
	HANDOFF_CORNERS="fast slow" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(PROJECT_DIR)/sdc/func.sdc HANDOFF_DRIVERS=0 HANDOFF_LIB=$(HANDOFF_BAD)/mixed_fast.lib \
	  $(HANDOFF_LAYPNR) > $(HANDOFF_BAD)/mixed_fast.log 2>&1 || { tail -20 $(HANDOFF_BAD)/mixed_fast.log; exit 1; }
	! $(HANDOFF_CHECK) --fast $(HANDOFF_BAD)/mixed_fast.lib > $(HANDOFF_BAD)/mixed_fast.txt
	grep "FAIL fast view's core_clk minimum period .* is not below the slow view's" $(HANDOFF_BAD)/mixed_fast.txt
	awk '/^ *pin\("tdo"\) *\{/ { skip = 1 } \
	     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	     { print }' $(HANDOFF_DIR)/timpani_pmi_fast.lib > $(HANDOFF_BAD)/no_tdo.lib
	! $(HANDOFF_CHECK) --fast $(HANDOFF_BAD)/no_tdo.lib > $(HANDOFF_BAD)/no_tdo.txt
	grep 'FAIL no_tdo.lib lacks 1 of the netlist.s ports: tdo$$' $(HANDOFF_BAD)/no_tdo.txt
	sed -E 's/^( *SIZE )[0-9.]+/\1300/' $(HANDOFF_DIR)/timpani_pmi.lef > $(HANDOFF_BAD)/wide.lef
	! $(HANDOFF_CHECK) --lef $(HANDOFF_BAD)/wide.lef > $(HANDOFF_BAD)/wide.txt
	grep 'FAIL wide.lef is' $(HANDOFF_BAD)/wide.txt
	echo "check_handoff.py fails as it must on all four bad inputs"
