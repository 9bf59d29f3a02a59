# Knysna-RP

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Tools and kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Flow settings
FLOW_DIR ?= build/base
DESIGN_JSON ?= design.json
THREADS ?= 8
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
VT_LIST ?= LVT RVT SLVT
CLOCK_PERIOD_PS := 941.1
CLOCK_GATE_MIN_BITS := 8
ASYNC_FLOPS := u_*reset_sync.release_* u_regs.u_front.core_caught*
CORE_UTILIZATION := 0.46
MACRO_HALO := 2.0
PLACE_DENSITY ?= 0.55
SCAN_CHAINS := 16
MAX_ROUTING_LAYER := M7
SUPPLY_LAYER := M9
SDC_FILE := constraints/func.sdc

export PLATFORM_DIR FLOW_HOME FLOW_DIR DESIGN_JSON THREADS MACROS VT_LIST CLOCK_PERIOD_PS \
  CLOCK_GATE_MIN_BITS ASYNC_FLOPS CORE_UTILIZATION MACRO_HALO PLACE_DENSITY SCAN_CHAINS MAX_ROUTING_LAYER \
  SUPPLY_LAYER SDC_FILE

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
LOGS = $(FLOW_DIR)/logs

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad clean

# Stages
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png

$(FLOW_DIR)/synth.v: flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(FLOW_DIR)/reports $(LOGS)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	grep -E '^synth:' $(LOGS)/synth.log
	cat $(FLOW_DIR)/reports/synth_cells_by_unit.txt

$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl flow/platform.tcl $(FLOW_DIR)/synth.v
	$(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | grep -E '^floorplan:|ERROR|^Error'

$(FLOW_DIR)/scan.odb: flow/scan_swap.tcl flow/platform.tcl $(FLOW_DIR)/floorplan.odb
	$(RUN_OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan_swap.log | grep -E '^scan_swap:|ERROR|^Error'

$(FLOW_DIR)/pdn.odb: flow/pdn.tcl flow/platform.tcl $(FLOW_DIR)/scan.odb
	$(RUN_OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log | grep -E '^pdn:|PSM-0040|ERROR|^Error'

$(FLOW_DIR)/place.odb: flow/place.tcl flow/scan_stitch.tcl flow/platform.tcl $(SDC_FILE) $(FLOW_DIR)/pdn.odb
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log | grep -E '^(place|scan_stitch):|^placed cells|^  [a-zA-Z]|^L core|^worst|^placement runtime|^tns|^wns|ERROR|^Error'

$(FLOW_DIR)/place.png: flow/layout_image.py $(FLOW_DIR)/place.odb
	cd $(FLOW_DIR) && $(KLAYOUT) -b -rd def_path=place.def -rd image_path=place.png -r $(CURDIR)/flow/layout_image.py

# Checks
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DESIGN=$(FLOW_DIR)/place.odb CHECK_FLOORPLAN=$(FLOW_DIR)/scan.odb \
	  $(RUN_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|check:)'

# Rotate a bank to R90 in a copy of the placed DEF and expect the check to refuse it
check-floorplan-bad: $(FLOW_DIR)/place.odb
	sed -E '/u_bank_a0\.u_macro fakeram/ s/ (N|S|FN|FS) ;/ W ;/' $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_rotated.def
	! CHECK_DESIGN=$(FLOW_DIR)/place_rotated.def CHECK_FLOORPLAN=$(FLOW_DIR)/scan.odb \
	  $(RUN_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_bad.log | grep -E '^(PASS|FAIL|check:)'
	grep -q '^FAIL  macro orientation' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the rotated bank was refused as expected"

flow-ci: check-floorplan $(FLOW_DIR)/place.png

# Model, cases and bench
SIGNOFF_CONFIG := signoff/knysna_rp.toml
SIGNOFF_JOBS ?= 6

.PHONY: model-test cases cases-check bench early ci signoff

model-test:
	python3 -m unittest discover -s model/tests -t .

cases:
	python3 model/generate_cases.py

# Regenerate the cases into a scratch folder and compare with the committed ones
cases-check:
	rm -rf build/cases_check && mkdir -p build/cases_check
	cp -r model build/cases_check/ && mkdir -p build/cases_check/tests/cases
	cd build/cases_check && python3 model/generate_cases.py > /dev/null
	diff -r tests/cases build/cases_check/tests/cases
	@echo "cases-check: committed cases match the generator"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_bench

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb -j $(SIGNOFF_JOBS)

# Run every check that CI runs, and close with a count
ci:
	@passed=0; failed=0; \
	for step in model-test cases-check bench flow-ci check-floorplan-bad early; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)
