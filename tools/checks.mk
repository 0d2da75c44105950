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
