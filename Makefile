include tools/flow.mk

.DEFAULT_GOAL := place

# LAYOUT STAGES
# Each stage keeps its database under build/flow and starts again from the first stage whose
# inputs changed.
.PHONY: synth floorplan place cts route final
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
route: flow-route
final: flow-final $(FLOW_BUILD)/6_final.def

# DEF VIEWS
# Sign-off and the open tools read the layout as DEF.
.PHONY: placed-def
placed-def: $(FLOW_BUILD)/3_place.def

# CELL COUNTS BY UNIT, AT LANES=4 AND LANES=2
.PHONY: synth-count
synth-count: flow-synth-count

# CHECKS
.PHONY: check-floorplan early layout-png
check-floorplan: $(FLOW_BUILD)/3_place.def
	DEF_FILE=$< CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.tsv \
	  openroad -exit -no_init scripts/check_floorplan.tcl

early: flow-early

layout-png: $(FLOW_BUILD)/3_place.def
	mkdir -p runs
	DEF_FILE=$< PNG_FILE=runs/timpani_pmi_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_png.tcl
include tools/checks.mk
