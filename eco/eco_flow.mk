# Late-change layouts on the routed databases

ECO_THREADS ?= 8
ECO_SETUP_MARGIN ?= 10
ECO_ROUTE_ITERATIONS ?= 1200
export ECO_SETUP_MARGIN ECO_ROUTE_ITERATIONS
ECO_TIMEOUT ?= 4h
ECO_SYNTH_TIMEOUT ?= 30m
ECO_START_eco1 := build/base/final.odb
ECO_START_eco2 := build/eco1/final.odb
# Route both revisions again in full
# Kept wires left ECO 1 19.2 ps short (run eco1-8), since that mode repairs on
# placement parasitics only. On eco1-11 the detailed route of ECO 2's changed
# nets among kept wires stood at 955 violations (run eco2-7).
ECO_ROUTE_eco1 ?= full
ECO_ROUTE_eco2 ?= full
# Route the revisions in detail at 14 threads
# Nothing else runs beside them. The router repeats exactly only at the same
# count.
ECO_DROUTE_THREADS ?= 14
ECO_OPENROAD = timeout $(ECO_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit

# Close the revisions without the loop reserve
# A revision keeps no reserve in the loop, so the loop's margin is the setup margin.
# Its setup misses are wider than the base's, so every cell of a failing path
# may take a faster twin, over up to eight rounds.
ECO_CLOSURE_SETTINGS := CLOSURE_LOOP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_PATH_CELLS=100 CLOSURE_SETUP_ROUNDS=8

# Rules for one revision, given its name
define eco_revision
.PHONY: $(1)-synth $(1)-table $(1)-route $(1)-final $(1)-signoff $(1)-scan-en $(1)-map

$(1)-synth: build/$(1)/synth.v
$(1)-table: build/$(1)/synth_table.tcl
$(1)-route: build/$(1)/route.odb
$(1)-final: build/$(1)/final.gds

# Sign the revision off in the base's outline and pins
$(1)-signoff: build/$(1)/final.gds
	signoff run signoff/knysna_rp_$(1).toml --record -j $(SIGNOFF_JOBS) --out build/signoff_$(1) 2>&1 \
	  | tee build/$(1)/logs/signoff.log

# Measure scan_en at the revision's boundary
$(1)-scan-en: build/$(1)/final.odb
	$$(call scan_en_report,build/$(1),build/$(1)/src/$(SDC_FILE))

# Map the revision's new and moved cells over the die
$(1)-map: build/$(1)/final.gds
	python3 flow/eco_map.py --start $$(ECO_START_$(1):.odb=.def) --revision build/$(1)/final.def --out build/$(1)/cells.png

# Copy the sources and apply the revision's patches
build/$(1)/src/design.json: eco/apply.sh $(DESIGN_JSON) $(RTL_FILES) $(wildcard eco/*/*.patch)
	eco/apply.sh $(1)

# Synthesize the patched copy with the flow's own script
build/$(1)/synth.v: flow/synth.tcl build/$(1)/src/design.json
	mkdir -p build/$(1)/reports build/$(1)/logs
	FLOW_DIR=build/$(1) DESIGN_JSON=build/$(1)/src/design.json timeout $(ECO_SYNTH_TIMEOUT) \
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee build/$(1)/logs/synth.log > /dev/null
	grep -E '^synth:' build/$(1)/logs/synth.log
	test -s $$@

# Write the synthesized netlist as a table for the ECO script
build/$(1)/synth_table.tcl: flow/eco_cones.tcl flow/platform.tcl build/$(1)/synth.v
	FLOW_DIR=build/$(1) $(ECO_OPENROAD) flow/eco_cones.tcl 2>&1 | tee build/$(1)/logs/eco_table.log \
	  | grep -E '^eco:|ERROR|^Error'

# Extract the start database in a run of its own
build/$(1)/start.spef: flow/extract.tcl flow/platform.tcl $$(ECO_START_$(1))
	mkdir -p build/$(1)/logs
	EXTRACT_DESIGN=$$(ECO_START_$(1)) EXTRACT_SPEF=$$@ $$(RUN_OPENROAD) flow/extract.tcl 2>&1 \
	  | tee build/$(1)/logs/extract.log | grep -E '^extract:|ERROR|^Error'
	test -s $$@

# Patch the start database with the changed cones, place them and route globally
build/$(1)/route.odb: flow/eco.tcl flow/eco_cones.tcl flow/fill_restore.tcl flow/platform.tcl \
  build/$(1)/synth_table.tcl build/$(1)/start.spef $$(ECO_START_$(1))
	FLOW_DIR=build/$(1) ECO_START=$$(ECO_START_$(1)) ECO_ROUTE=$$(ECO_ROUTE_$(1)) SDC_FILE=build/$(1)/src/$(SDC_FILE) \
	  CORNERS="$(ROUTE_CORNERS)" THREADS=$(ECO_THREADS) $(ECO_OPENROAD) flow/eco.tcl 2>&1 \
	  | tee build/$(1)/logs/eco.log | grep -E '^eco:|ERROR|^Error'

# Route in detail and close with the base flow's own stages
# A revision routed incrementally keeps its fill and the start's wires, and
# only the nets without wires are routed, with the clock rules lifted.
build/$(1)/droute.odb: private THREADS = $(ECO_DROUTE_THREADS)
ifeq ($$(ECO_ROUTE_$(1)),incremental)
build/$(1)/droute.odb: flow/route_incremental.tcl flow/platform.tcl build/$(1)/route.odb
	FLOW_DIR=build/$(1) ROUTE_DIR=build/$(1) $$(RUN_OPENROAD) flow/route_incremental.tcl 2>&1 \
	  | tee build/$(1)/logs/droute.log | grep -E '^route_incremental:|DRT-0199|ERROR|^Error'
else
build/$(1)/droute.odb: flow/droute.tcl flow/platform.tcl build/$(1)/route.odb
	FLOW_DIR=build/$(1) CORNERS="$(ROUTE_CORNERS)" $$(RUN_OPENROAD) flow/droute.tcl 2>&1 \
	  | tee build/$(1)/logs/droute.log | grep -E '^droute:|DRT-0199|ERROR|^Error'
endif

build/$(1)/closure_swaps.txt: flow/closure.tcl flow/platform.tcl build/$(1)/droute.odb
	FLOW_DIR=build/$(1) SDC_FILE=build/$(1)/src/$(SDC_FILE) $(ECO_CLOSURE_SETTINGS) \
	  CORNERS="$(ROUTE_CORNERS)" $(RUN_OPENROAD) flow/closure.tcl 2>&1 \
	  | tee build/$(1)/logs/closure.log | grep -E '^closure:|^worst|ERROR|^Error'

build/$(1)/closure.odb: flow/closure_apply.tcl flow/platform.tcl build/$(1)/closure_swaps.txt
	FLOW_DIR=build/$(1) CLOSURE_OUTPUT=closure $(RUN_OPENROAD) flow/closure_apply.tcl 2>&1 \
	  | tee build/$(1)/logs/closure_apply.log | grep -E '^closure:|ERROR|^Error'

# Repair what the round leaves with the base flow's repair stage
build/$(1)/final.odb: $(REPAIR_SCRIPTS) build/$(1)/closure.odb
	$$(call routed_repair,build/$(1),build/$(1)/src/$(SDC_FILE),$(ECO_CLOSURE_SETTINGS),kept)

# Stream the GDS as the base flow does, from the revision's own folder
build/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p build/$(1)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef build/$(1)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files build/$(1)/klayout_tech.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --reference-dir build/$(1)

build/$(1)/final.gds: build/$(1)/final.odb build/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=knysna_rp -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1
	grep -E '^\[(ERROR|WARNING)\]' build/$(1)/logs/gds.log | sort | uniq -c | head -20 || true
	test -s $$@
	@echo "gds: wrote $$@"
endef

$(foreach revision,eco1 eco2,$(eval $(call eco_revision,$(revision))))
