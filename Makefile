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
CLOCK_GATE_SKIP := rp_tokenizer*
ASYNC_FLOPS := u_*reset_sync.release_* u_regs.u_front.core_caught*
CORE_UTILIZATION := 0.46
MACRO_HALO := 2.0
PLACE_DENSITY ?= 0.55
SCAN_CHAINS := 16
MAX_ROUTING_LAYER := M7
SUPPLY_LAYER := M9
SDC_FILE := constraints/func.sdc

export PLATFORM_DIR FLOW_HOME FLOW_DIR DESIGN_JSON THREADS MACROS VT_LIST CLOCK_PERIOD_PS \
  CLOCK_GATE_MIN_BITS CLOCK_GATE_SKIP ASYNC_FLOPS CORE_UTILIZATION MACRO_HALO PLACE_DENSITY SCAN_CHAINS MAX_ROUTING_LAYER \
  SUPPLY_LAYER SDC_FILE

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
LOGS = $(FLOW_DIR)/logs

.PHONY: synth floorplan place cts route droute closure final flow-ci check-floorplan check-floorplan-bad check-floorplan-die-bad clean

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

# Clock tree, routing and GDS at both corners
ROUTE_CORNERS := slow fast
REPAIR_TNS_PERCENT := 10
export REPAIR_TNS_PERCENT

# Clock tree structure
# Every clock gate is cloned into SLVT leaf gates of at most LEAF_GATE_SINKS
# registers, leaf clusters are bounded for 60 ps pin edges, and each macro is
# fed MACRO_CLOCK_LEVELS buffer levels above its nearest register leaf.
# TREE_ONLY=1 stops the stage after the tree report, before any repair.
LEAF_GATE_SINKS ?= 32
LEAF_GATE_MASTER ?= ICGx2_ASAP7_75t_SL
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 40
MACRO_CLOCK_LEVELS ?= 3
TREE_ONLY ?= 0
export LEAF_GATE_SINKS LEAF_GATE_MASTER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MACRO_CLOCK_LEVELS TREE_ONLY

# Repairs after the tree
# Each repair is given 20 passes. That bounds the setup repair at placement,
# but at global route both repairs ran on for over 25 minutes (runs/route-2.rst),
# so the hold repair there is also bounded by its buffer count.
CTS_SETUP_REPAIR ?= 1
ROUTE_SETUP_REPAIR ?= 1
ROUTE_HOLD_REPAIR ?= 1
ROUTE_HOLD_BUFFER_PERCENT ?= 0.6
ROUTE_SLEW_MARGIN ?= 25
export ROUTE_HOLD_BUFFER_PERCENT ROUTE_SLEW_MARGIN

# Pin the routing stages' thread counts
# The router and the repairs give the same result again only at the same
# thread count, and signoff-9's base was routed at these.
ROUTE_THREADS ?= 12
DROUTE_THREADS ?= 11
CLOSURE_THREADS ?= 12
$(FLOW_DIR)/route.odb: private THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/droute.odb: private THREADS = $(DROUTE_THREADS)
$(FLOW_DIR)/closure_swaps.txt $(FLOW_DIR)/closure.odb $(FLOW_DIR)/final.odb: private THREADS = $(CLOSURE_THREADS)

# Detailed routing iterations; the router's own limit is 64
DROUTE_END_ITERATION ?= 64
export DROUTE_END_ITERATION
PYTHON_EXE ?= python3
GDS_ALLOW_EMPTY := fake.*

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
droute: $(FLOW_DIR)/droute.odb
closure: $(FLOW_DIR)/final.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/cts.odb: flow/cts.tcl flow/clock_report.tcl flow/platform.tcl $(SDC_FILE) $(FLOW_DIR)/place.odb
	CORNERS="$(ROUTE_CORNERS)" SETUP_REPAIR=$(CTS_SETUP_REPAIR) $(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log | grep -E '^(cts|clk|reg_clk|clock) |^cts:|^worst|^tns|ERROR|^Error'

$(FLOW_DIR)/route.odb: flow/route.tcl flow/platform.tcl $(SDC_FILE) $(FLOW_DIR)/cts.odb
	CORNERS="$(ROUTE_CORNERS)" SETUP_REPAIR=$(ROUTE_SETUP_REPAIR) HOLD_REPAIR=$(ROUTE_HOLD_REPAIR) \
	  $(RUN_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log | grep -E '^route:|^worst|^tns|GRT-0(096|097|098|099|101|102|103)|ERROR|^Error'

# Draw the congestion map from the route guides on the placed floorplan
$(FLOW_DIR)/congestion.png: flow/congestion_map.py $(FLOW_DIR)/route.odb
	python3 flow/congestion_map.py --guides $(FLOW_DIR)/route.guide --def $(FLOW_DIR)/place.def --out $@

$(FLOW_DIR)/droute.odb: flow/droute.tcl flow/platform.tcl $(FLOW_DIR)/route.odb
	CORNERS="$(ROUTE_CORNERS)" $(RUN_OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/droute.log | grep -E '^droute:|DRT-0199|ERROR|^Error'

# Mend the last misses on the routed database by cells of the same footprint
# The setup and hold margins sit just inside the sign-off limits, and the loop
# rounds aim at the tokenizer loop's 70 ps reserve. A round with nothing to
# mend writes the routed database unchanged.
CLOSURE_SETUP_MARGIN ?= 3
CLOSURE_HOLD_MARGIN ?= 5
CLOSURE_SLEW_PS ?= 300
CLOSURE_LOOP_MARGIN ?= 70
CLOSURE_SLVT_CAP ?= 24
CLOSURE_PATH_CELLS ?= 2
CLOSURE_SETUP_ROUNDS ?= 4
export CLOSURE_SETUP_MARGIN CLOSURE_HOLD_MARGIN CLOSURE_SLEW_PS CLOSURE_LOOP_MARGIN CLOSURE_SLVT_CAP \
  CLOSURE_PATH_CELLS CLOSURE_SETUP_ROUNDS

$(FLOW_DIR)/closure_swaps.txt: flow/closure.tcl flow/platform.tcl $(SDC_FILE) $(FLOW_DIR)/droute.odb
	CORNERS="$(ROUTE_CORNERS)" $(RUN_OPENROAD) flow/closure.tcl 2>&1 | tee $(LOGS)/closure.log | grep -E '^closure:|^worst|ERROR|^Error'

$(FLOW_DIR)/closure.odb: flow/closure_apply.tcl flow/platform.tcl $(FLOW_DIR)/closure_swaps.txt
	CLOSURE_OUTPUT=closure $(RUN_OPENROAD) flow/closure_apply.tcl 2>&1 | tee $(LOGS)/closure_apply.log \
	  | grep -E '^closure:|ERROR|^Error'

# Repair what the closure round leaves, and route the change
# Where the round leaves a setup miss or hold under its margin, cells on the
# failing paths take stronger drives and the hold misses take delay cells.
# Hold at FF is checked first in func and shift, one session each as sign-off
# times them, and the stage aims each listed endpoint at the margin there.
# The drives are chosen in a session of their own, since the router destroys
# the wires of every net that a trial touched. The change is routed under
# repair/ and closed by a round of its own. The check then runs again, and
# while it finds a miss the repair runs again, up to REPAIR_ROUNDS times,
# after which the flow stops. Otherwise the closure database is final.
REPAIR_SETUP_MARGIN ?= 3
REPAIR_HOLD_MARGIN ?= 5
REPAIR_SETUP_ROUNDS ?= 4
REPAIR_NET_PINS ?= 32
REPAIR_ROUNDS ?= 3
REPAIR_THREADS ?= 8
REPAIR_ROUTE_THREADS ?= 14
REPAIR_TIMEOUT ?= 4h
REPAIR_ROUTE_BASE ?= full
export REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN REPAIR_SETUP_ROUNDS REPAIR_NET_PINS
REPAIR_SCRIPTS := flow/repair_rounds.sh flow/hold_check.sh flow/hold_check.tcl flow/extract.tcl flow/route_trial.tcl \
  flow/route_repair.tcl flow/route_sizing.tcl flow/fill_restore.tcl flow/route_window.tcl flow/route_incremental.tcl \
  flow/droute.tcl flow/closure.tcl flow/closure_apply.tcl flow/platform.tcl

# The arguments are the folder, its functional constraints, the settings of
# its closure round and how the change is routed, among the kept wires (kept)
# or every net again (full).
define routed_repair
	REPAIR_ROUNDS=$(REPAIR_ROUNDS) REPAIR_THREADS=$(REPAIR_THREADS) REPAIR_ROUTE_THREADS=$(REPAIR_ROUTE_THREADS) \
	  REPAIR_TIMEOUT=$(REPAIR_TIMEOUT) ROUTE_CORNERS="$(ROUTE_CORNERS)" OPENROAD=$(OPENROAD) THREADS=$(THREADS) \
	  flow/repair_rounds.sh $(1) $(2) "$(3)" $(4)
endef

$(FLOW_DIR)/final.odb: $(REPAIR_SCRIPTS) $(FLOW_DIR)/closure.odb
	$(call routed_repair,$(FLOW_DIR),$(SDC_FILE),,$(REPAIR_ROUTE_BASE))

# Stream the GDS with a run-time technology file whose LEF paths count from the DEF's folder
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_DIR)/klayout_tech.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=knysna_rp -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1
	grep -E '^\[(ERROR|WARNING)\]' $(LOGS)/gds.log | sort | uniq -c | head -20 || true
	test -s $@
	@echo "gds: wrote $@"


$(FLOW_DIR)/final.png: flow/layout_image.py $(FLOW_DIR)/final.odb
	cd $(FLOW_DIR) && $(KLAYOUT) -b -rd def_path=final.def -rd image_path=final.png -r $(CURDIR)/flow/layout_image.py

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

# Widen the die by 0.54 um in a copy of the placed DEF and expect the check to refuse it
check-floorplan-die-bad: $(FLOW_DIR)/place.odb
	awk '/^DIEAREA/ {$$7 = $$7 + 540} {print}' $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_wide.def
	grep -m1 '^DIEAREA' $(FLOW_DIR)/place_wide.def
	! CHECK_DESIGN=$(FLOW_DIR)/place_wide.def CHECK_FLOORPLAN=$(FLOW_DIR)/scan.odb \
	  $(RUN_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_die_bad.log | grep -E '^(PASS|FAIL|check:)'
	grep -q '^FAIL  outline' $(LOGS)/check_floorplan_die_bad.log
	@echo "check-floorplan-die-bad: the widened die was refused as expected"

flow-ci: check-floorplan $(FLOW_DIR)/place.png

# Model, cases and bench
SIGNOFF_CONFIG := signoff/knysna_rp.toml
SIGNOFF_JOBS ?= 6

.PHONY: model-test cases cases-check bench early ci ci-lane signoff signoff-run final-report final-report-bad scan-en-report \
  scan-shift scan-shift-bad four-state four-state-bad hold-check hold-check-bad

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

# Run every check that CI runs in three lanes side by side
# The lanes share no output folder. The first makes each revision's copy
# before it reads it, the second runs the base bench with coverage and
# mutants, and the third rebuilds the placement and checks it.
CI_LANE_CHECKS := model-test cases-check eco1-model-test eco1-cases-check eco1-design \
  eco2-model-test eco2-cases-check eco2-design
CI_LANE_BENCH := bench
CI_LANE_FLOW := flow-ci check-floorplan-bad check-floorplan-die-bad early

ci-lane:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_LANE_$(shell echo $(LANE) | tr a-z A-Z)); do \
	  echo "ci: $(LANE) lane: $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -n 30 build/ci/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > build/ci/$(LANE).count; \
	echo "ci: $(LANE) lane: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci:
	@rm -rf build/ci
	@start=$$(date +%s); status=0; \
	for lane in checks bench flow; do $(MAKE) --no-print-directory ci-lane LANE=$$lane & done; wait; \
	for lane in checks bench flow; do \
	  test -s build/ci/$$lane.count || { echo "ci: $$lane lane left no count"; status=1; continue; }; \
	  echo "ci: $$lane lane: $$(cat build/ci/$$lane.count)"; \
	  grep -q ' 0 failed$$' build/ci/$$lane.count || status=1; \
	done; \
	echo "ci: finished in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Sign off the routed design with the command and the project's own checks
SIGNOFF_OUT ?= build/signoff_full

signoff-run: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log

# Report the targets that the command does not measure; a miss must be listed as pending
final-report: $(FLOW_DIR)/final.odb
	CORNERS="$(ROUTE_CORNERS)" $(RUN_OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOGS)/final_report.log \
	  | grep -E '^(PASS|MISS|final_report:|placed cells|  [a-zA-Z]|L core|clock |clk |reg_clk |worst|tns)'
	@for key in $$(awk '$$1 == "MISS" {print $$2}' $(LOGS)/final_report.log); do \
	  grep -q "^$$key " signoff/pending || { echo "final-report: $$key missed and not listed in signoff/pending"; exit 1; }; \
	done

# Swap every logic cell to SLVT in a copy of the DEF and expect the share to be refused
final-report-bad: $(FLOW_DIR)/final.odb
	sed -E 's/(_ASAP7_75t_)(L|R) /\1SL /' $(FLOW_DIR)/final.def > $(FLOW_DIR)/final_slvt.def
	REPORT_DESIGN=$(FLOW_DIR)/final_slvt.def $(RUN_OPENROAD) flow/final_report.tcl 2>&1 \
	  | tee $(LOGS)/final_report_bad.log | grep -E '^(PASS|MISS)'
	grep -q '^MISS  slvt_share' $(LOGS)/final_report_bad.log
	@echo "final-report-bad: the all-SLVT copy was refused as expected"

# Measure scan_en's settle and hold times at the boundary, one corner a session
# The arguments are the revision's folder and its functional constraints.
define scan_en_report
	for corner in $(ROUTE_CORNERS); do \
	  rm -f $(1)/reports/scan_en_$$corner.txt $(1)/reports/scan_en_$${corner}_paths.txt; \
	  FLOW_DIR=$(1) SDC_FILE=$(2) CORNERS=$$corner $(RUN_OPENROAD) flow/scan_en_report.tcl 2>&1 \
	    | tee $(1)/logs/scan_en_$$corner.log | grep -E '^scan_en|ERROR|^Error'; \
	  test -s $(1)/reports/scan_en_$$corner.txt || exit 1; \
	done
endef

scan-en-report: $(FLOW_DIR)/final.odb
	$(call scan_en_report,$(FLOW_DIR),$(SDC_FILE))

# Flush every scan chain of the final netlist, then break one and expect a failure
scan-shift: $(FLOW_DIR)/final.odb
	python3 checks/scan_shift.py $(FLOW_DIR)/final.v 2>&1 | tee $(LOGS)/scan_shift.log

scan-shift-bad: $(FLOW_DIR)/final.odb
	! python3 checks/scan_shift.py --break-chain 5 $(FLOW_DIR)/final.v 2>&1 | tee $(LOGS)/scan_shift_bad.log
	grep -qE '^scan_shift: chain  5 .* FAIL$$' $(LOGS)/scan_shift_bad.log
	@echo "scan-shift-bad: the broken chain was refused as expected"

# Simulate both resets in four states, then cut one output's flop and expect a failure
four-state: $(FLOW_DIR)/final.odb
	python3 checks/four_state.py --strict-scan-out $(FLOW_DIR)/final.v 2>&1 | tee $(LOGS)/four_state.log

four-state-bad: $(FLOW_DIR)/final.odb
	! python3 checks/four_state.py --break-output reg_ack $(FLOW_DIR)/final.v 2>&1 | tee $(LOGS)/four_state_bad.log
	grep -qE '^four_state: reg_ack .* FAIL$$' $(LOGS)/four_state_bad.log
	@echo "four-state-bad: the cut reg_ack flop was refused as expected"

# Check hold at FF on the final database in both modes
# The flow's repair rounds end on this check, which must find no miss.
hold-check: $(FLOW_DIR)/final.odb
	flow/hold_check.sh $(FLOW_DIR)/final.odb $(FLOW_DIR)/hold_check final $(SDC_FILE)
	test "$$(cat $(FLOW_DIR)/hold_check/hold_misses.txt)" -eq 0

# Take every buffer out between the scan inputs and their first flops in a copy and expect a miss
hold-check-bad: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/hold_check_bad
	PROBE_DESIGN=$(FLOW_DIR)/final.odb PROBE_PORT='scan_in[*]' PROBE_OUTPUT=$(FLOW_DIR)/hold_check_bad/probe.odb \
	  $(RUN_OPENROAD) flow/hold_probe.tcl 2>&1 | tee $(LOGS)/hold_probe_bad.log | grep -E '^hold_probe:|ERROR|^Error'
	flow/hold_check.sh $(FLOW_DIR)/hold_check_bad/probe.odb $(FLOW_DIR)/hold_check_bad probe $(SDC_FILE)
	test "$$(cat $(FLOW_DIR)/hold_check_bad/hold_misses.txt)" -gt 0
	@echo "hold-check-bad: the copy without the scan inputs' buffers was refused as expected"

# Carry a closure database with a port hold miss through the repair rounds
# The hold buffers between the ports that PROBE_PORT matches and their first
# flops are taken out of a copy of the base's closure database, which then
# takes the base's repair stage. Input and wire buffers stay, as sign-off
# wants a buffer at each port. This is a run of its own and no part of the
# sign-off.
PROBE_PORT ?= scan_in[*]
PROBE_KEEP ?= ^(input|wire)
PROBE_DIR := build/probe

$(PROBE_DIR)/final.odb: flow/hold_probe.tcl $(REPAIR_SCRIPTS) $(FLOW_DIR)/closure.odb
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)/logs
	PROBE_DESIGN=$(FLOW_DIR)/closure.odb PROBE_PORT='$(PROBE_PORT)' PROBE_KEEP='$(PROBE_KEEP)' \
	  PROBE_OUTPUT=$(PROBE_DIR)/closure.odb $(RUN_OPENROAD) flow/hold_probe.tcl 2>&1 \
	  | tee $(PROBE_DIR)/logs/hold_probe.log | grep -E '^hold_probe:|ERROR|^Error'
	FLOW_DIR=$(PROBE_DIR) EXTRACT_DESIGN=$(PROBE_DIR)/closure.odb EXTRACT_SPEF=$(PROBE_DIR)/droute.spef \
	  $(RUN_OPENROAD) flow/extract.tcl 2>&1 | tee $(PROBE_DIR)/logs/extract.log | grep -E '^extract:|ERROR|^Error'
	cp $(FLOW_DIR)/synth.v $(PROBE_DIR)/synth.v
	$(call routed_repair,$(PROBE_DIR),$(SDC_FILE),,$(REPAIR_ROUTE_BASE))

# Sign off the three revisions and check their views
signoff:
	@passed=0; failed=0; \
	for step in signoff-run final-report final-report-bad scan-shift scan-shift-bad four-state four-state-bad \
	    hold-check hold-check-bad scan-en-report handoff-base pin-order-check-base pin-order-check-bad \
	    eco1-signoff eco1-scan-en handoff-eco1 pin-order-check-eco1 \
	    eco2-signoff eco2-scan-en handoff-eco2 pin-order-check-eco2; do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)

# Late-change revisions on patched copies of the sources, and hand-off views
include eco/eco1.mk eco/eco2.mk eco/eco_flow.mk flow/handoff.mk
