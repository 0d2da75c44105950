# FOUR-STATE RESET CHECK
# Poppy simulates in four states from an all-unknown start; the check fails on any unknown
# control output after the minimum resets. xcheck-bad skips the core reset and must fail.
XCHECK_DIR = $(PROJECT_DIR)/build/xcheck
XCHECK_FILES = tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
               tb/models/ICGx2_ASAP7_75t_L.sv \
               $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))') \
               tb/xcheck/xcheck_tb.sv

.PHONY: xcheck xcheck-bad
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	cd $(PROJECT_DIR) && poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 --threads 4 \
	  > $(XCHECK_DIR)/run.log 2>&1 || { tail -5 $(XCHECK_DIR)/run.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log
	tail -1 $(XCHECK_DIR)/run.log

xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	cd $(PROJECT_DIR) && ! poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 --threads 4 \
	  +skip_core_reset > $(XCHECK_DIR)/bad.log 2>&1
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad.log
	echo "xcheck fails as it must without the core reset"

# DFT INPUTS
# The scan simulation and the equivalence proof take copies of the flow's last netlist and
# chain order file.
DFT_DIR = $(PROJECT_DIR)/build/dft
DFT_NETLIST = $(DFT_DIR)/netlist.v
DFT_CHAINS = $(DFT_DIR)/scan_chains.tsv

.PHONY: dft-inputs
dft-inputs: $(FINAL_NETLIST)
	mkdir -p $(DFT_DIR)
	cp $(FINAL_NETLIST) $(DFT_NETLIST)
	cp $(FLOW_RESULTS)/scan_chains.tsv $(DFT_CHAINS)
	head -1 $(DFT_NETLIST)

# SCAN SHIFT SIMULATION
# Poppy shifts a pattern through all 16 chains of the netlist in four states, with the kit's
# cell models and the macro models, and checks each scan_out against the chain order file.
SCAN_DIR = $(DFT_DIR)/scan
SCAN_CELLS = $(DFT_DIR)/cells
SCAN_MACROS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
SCAN_SIM = poppy sim --top scan_shift_tb -nospecify --threads 4

# The kit has Verilog for its RVT cells only. Every Vt has the same function, so the models
# are copied under the LVT and SLVT names that the netlist uses.
.PHONY: scan-cells
scan-cells:
	mkdir -p $(SCAN_CELLS)
	ls $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > /dev/null
	for file in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in L SL; do \
	    name=$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_CELLS)/$$name; \
	  done; \
	done

# scan_files LIST, NETLIST
scan_files = { ls $(SCAN_CELLS)/*.v; printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(SCAN_MACROS)) \
  $(2) $(PROJECT_DIR)/tb/scan/scan_shift_tb.sv; } > $(1)

.PHONY: scan-sim scan-sim-bad
scan-sim: dft-inputs scan-cells
	mkdir -p $(SCAN_DIR)
	$(call scan_files,$(SCAN_DIR)/files.f,$(DFT_NETLIST))
	cd $(PROJECT_DIR) && $(SCAN_SIM) -f $(SCAN_DIR)/files.f +chains=$(DFT_CHAINS) \
	  > $(SCAN_DIR)/run.log 2>&1 || { tail -20 $(SCAN_DIR)/run.log; exit 1; }
	grep -q '^SCAN PASS' $(SCAN_DIR)/run.log
	grep '^scan shift\|^chain\|^SCAN' $(SCAN_DIR)/run.log

# One chain file gives chain 5 a flop less than the netlist, and one netlist copy leaves the
# scan input of a flop in chain 9 open. Each run must fail on its own chain alone.
SCAN_BAD = $(SCAN_DIR)/bad
scan-sim-bad: dft-inputs scan-cells
	mkdir -p $(SCAN_BAD)
	python3 $(PROJECT_DIR)/scripts/scan_faults.py $(DFT_CHAINS) $(DFT_NETLIST) $(SCAN_BAD)
	$(call scan_files,$(SCAN_BAD)/short.f,$(DFT_NETLIST))
	$(call scan_files,$(SCAN_BAD)/cut.f,$(SCAN_BAD)/cut.v)
	cd $(PROJECT_DIR) && ! $(SCAN_SIM) -f $(SCAN_BAD)/short.f +chains=$(SCAN_BAD)/short_chains.tsv \
	  > $(SCAN_BAD)/short.log 2>&1
	grep -q 'SCAN FAIL: 1 of 16 chains wrong' $(SCAN_BAD)/short.log
	grep '^chain 5 fails' $(SCAN_BAD)/short.log
	cd $(PROJECT_DIR) && ! $(SCAN_SIM) -f $(SCAN_BAD)/cut.f +chains=$(DFT_CHAINS) \
	  > $(SCAN_BAD)/cut.log 2>&1
	grep -q 'SCAN FAIL: 1 of 16 chains wrong' $(SCAN_BAD)/cut.log
	grep '^chain 9 fails' $(SCAN_BAD)/cut.log
	echo "scan-sim fails as it must on the short chain file and on the cut scan input"

# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL in functional mode. The RTL
# is copied first and synthesized again by the flow's own script, only to write the stages
# that guide the proof. That netlist must equal the one that went into layout, or the layout
# is older than the RTL and the proof would compare two designs.
EQ_DIR = $(DFT_DIR)/eqcheck
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
            $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
          $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)

.PHONY: equiv
equiv: dft-inputs
	@test -z "$(LANES)" || { echo "eqcheck: the reference is written at the RTL's own LANES"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/rtl $(EQ_DIR)/synth $(EQ_DIR)/in
	cp $(SOURCES) $(EQ_DIR)/rtl/
	printf '%s\n' $(addprefix $(EQ_DIR)/rtl/,$(notdir $(SOURCES))) > $(EQ_DIR)/rtl/sources.txt
	cd $(PROJECT_DIR) && NUM_CORES=4 gatesyn tools/eq_synth.tcl $(EQ_DIR)/in/stages $(EQ_DIR)/synth/timpani_pmi.v \
	  sdc/func.sdc $(EQ_DIR)/rtl/sources.txt > $(EQ_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/synth/synth.log; exit 1; }
	cmp -s $(EQ_DIR)/synth/timpani_pmi.v $(FLOW_RESULTS)/1_2_yosys.v \
	  || { echo "eqcheck: the layout was not built from this RTL; run make route again"; exit 1; }
	gatesyn ref --top timpani_pmi $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --findings $(EQ_DIR)/findings.txt \
	  -o $(EQ_DIR)/in/ref.v $$(cat $(EQ_DIR)/rtl/sources.txt) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/eqcheck_job.py --netlist $(DFT_NETLIST) --findings $(EQ_DIR)/findings.txt \
	  --work $(EQ_DIR) --threads 4 --budget 1800 --libs $(EQ_LIBS)
	cd -P $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { grep -v 'at work' run.log | tail -20; exit 1; }
	grep 'Verdict: EQUIVALENT' $(EQ_DIR)/run.log | sed 's/^.*Verdict/Verdict/'
