# Late-change layouts on the routed databases

ECO_THREADS ?= 4
ECO_TIMEOUT ?= 4h
ECO_SYNTH_TIMEOUT ?= 30m
ECO_START_eco1 := build/base/final.odb
ECO_START_eco2 := build/eco1/final.odb
ECO_OPENROAD = timeout $(ECO_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit

# Rules for one revision, given its name
define eco_revision
.PHONY: $(1)-synth $(1)-table $(1)-final

$(1)-synth: build/$(1)/synth.v
$(1)-table: build/$(1)/synth_table.tcl
$(1)-final: build/$(1)/final.gds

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

# Patch the start database with the changed cones, then place and route them
build/$(1)/final.odb: flow/eco.tcl flow/eco_cones.tcl flow/platform.tcl build/$(1)/synth_table.tcl $$(ECO_START_$(1))
	FLOW_DIR=build/$(1) ECO_START=$$(ECO_START_$(1)) SDC_FILE=build/$(1)/src/$(SDC_FILE) \
	  CORNERS="$(ROUTE_CORNERS)" THREADS=$(ECO_THREADS) $(ECO_OPENROAD) flow/eco.tcl 2>&1 \
	  | tee build/$(1)/logs/eco.log | grep -E '^eco:|DRT-0199|ERROR|^Error'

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
