# Hand-off views for chip integration

HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1h
HANDOFF_OPENROAD = THREADS=$(HANDOFF_THREADS) timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash \
  -threads $(HANDOFF_THREADS) -exit
HANDOFF_REVISIONS := base eco1 eco2
PIN_ORDER_FILE := doc/pin_order.txt

# Name the revision's routed files by absolute path
# No rule builds that spelling, so make takes the database, DEF, netlist and
# GDS as they are and never reruns the flow or an ECO from a hand-off target.
HANDOFF_SOURCE = $(abspath $(FLOW_DIR))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,knysna_rp.gds knysna_rp.lef knysna_rp.v knysna_rp_ss.lib knysna_rp_ff.lib \
  knysna_rp_ss.spef knysna_rp_ff.spef knysna_rp_func.sdc knysna_rp_shift.sdc pin_order.txt)

.PHONY: handoff handoff-check $(addprefix handoff-,$(HANDOFF_REVISIONS)) pin-order pin-order-write pin-order-check pin-order-revision \
  $(addprefix pin-order-check-,$(HANDOFF_REVISIONS)) pin-order-check-bad

# Build every view of one revision and check the notch in its GDS
# The views are built one OpenROAD session at a time to bound the memory.
.NOTPARALLEL: handoff
handoff: $(HANDOFF_VIEWS)
	$(NOTCH_CHECK_RUN)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "handoff: views of $(FLOW_DIR) in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "handoff: %12d  %s\n", $$5, $$9}'

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): ; $$(MAKE) --no-print-directory handoff FLOW_DIR=build/$(revision)))

$(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work:
	mkdir -p $@

# Copy the GDS and the netlist
$(HANDOFF_DIR)/knysna_rp.gds: $(HANDOFF_SOURCE)/final.gds | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/knysna_rp.v: $(HANDOFF_SOURCE)/final.v | $(HANDOFF_DIR)/logs
	cp $< $@

# Write the abstract, check it against the database and route to it in a trial top
$(HANDOFF_DIR)/knysna_rp.lef $(HANDOFF_DIR)/work/notch.txt &: flow/abstract.tcl flow/abstract_route.tcl flow/platform.tcl \
  $(HANDOFF_SOURCE)/final.odb | $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	HANDOFF_DESIGN=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) CORNERS=slow $(HANDOFF_OPENROAD) flow/abstract.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/abstract.log | grep -E '^(PASS|FAIL|abstract:)|ERROR|^Error' \
	  || { rm -f $(HANDOFF_DIR)/knysna_rp.lef; exit 1; }
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/abstract_route.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/abstract_route.log | grep -E '^(PASS|FAIL|abstract_route:)|ERROR|^Error' \
	  || { rm -f $(HANDOFF_DIR)/knysna_rp.lef; exit 1; }

# Take the clock ports' driving cell out of the constraints, and keep the copies
# write_timing_model counts the driving cell into every arc from the clock
# port, which makes the block's hold look better at the top than it is.
.SECONDARY: $(HANDOFF_DIR)/work/func_model.sdc $(HANDOFF_DIR)/work/shift_model.sdc
$(HANDOFF_DIR)/work/%_model.sdc: constraints/%.sdc | $(HANDOFF_DIR)/work
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@ || { rm -f $@; echo "handoff: no driving cell line in $<"; exit 1; }

# Extract and write the timing model at one corner a session
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_ff := fast

$(HANDOFF_DIR)/knysna_rp_%.lib $(HANDOFF_DIR)/knysna_rp_%.spef: flow/timing_model.tcl flow/platform.tcl \
  $(HANDOFF_DIR)/work/func_model.sdc $(HANDOFF_SOURCE)/final.odb | $(HANDOFF_DIR)/logs
	HANDOFF_DESIGN=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(HANDOFF_CORNER_$*) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/work/func_model.sdc $(HANDOFF_OPENROAD) flow/timing_model.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/timing_model_$*.log | grep -E '^timing_model:|^worst|ERROR|^Error' \
	  || { rm -f $(HANDOFF_DIR)/knysna_rp_$*.lib $(HANDOFF_DIR)/knysna_rp_$*.spef; exit 1; }

# Spell out the reference registers in each mode's constraints
$(HANDOFF_DIR)/knysna_rp_%.sdc: flow/handoff_sdc.tcl flow/platform.tcl $(HANDOFF_DIR)/work/%_model.sdc \
  $(HANDOFF_DIR)/knysna_rp_ss.spef $(HANDOFF_DIR)/knysna_rp_ff.spef $(HANDOFF_SOURCE)/final.odb
	HANDOFF_DESIGN=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* \
	  HANDOFF_MODE_SDC=$(HANDOFF_DIR)/work/$*_model.sdc $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/handoff_sdc_$*.log | grep -E '^handoff_sdc:|^worst|ERROR|^Error' \
	  || { rm -f $@; exit 1; }

# Write the pin table and hold it to the committed one
PIN_ORDER_RUN = PIN_DESIGN=$(FLOW_DIR)/final.odb PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt \
  PIN_ORDER_SOURCE="$(FLOW_DIR)/final.odb of $$(date -u -r $(FLOW_DIR)/final.odb '+%Y-%m-%d %H:%M UTC')" \
  CORNERS=slow $(HANDOFF_OPENROAD) flow/pin_order.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/pin_order.log \
  | grep -E '^(PASS|FAIL|pin_order:)|ERROR|^Error' || { rm -f $(HANDOFF_DIR)/pin_order.txt; exit 1; }

$(HANDOFF_DIR)/pin_order.txt: flow/pin_order.tcl flow/platform.tcl $(PIN_ORDER_FILE) $(HANDOFF_SOURCE)/final.odb \
  | $(HANDOFF_DIR)/logs
	PIN_ORDER_REFERENCE=$(PIN_ORDER_FILE) $(PIN_ORDER_RUN)

# Check that no mask shape of the GDS enters the notch
NOTCH_CHECK_RUN = $(KLAYOUT) -b -rd gds=$(HANDOFF_DIR)/knysna_rp.gds -rd notch=$(HANDOFF_DIR)/work/notch.txt \
  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd cells="$(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
  -r flow/notch_check.py 2>&1 | tee $(HANDOFF_DIR)/logs/notch_check.log

handoff-check: $(HANDOFF_DIR)/knysna_rp.gds $(HANDOFF_DIR)/work/notch.txt
	$(NOTCH_CHECK_RUN)

# Write the committed pin table from the base revision
pin-order:
	mkdir -p build/base/handoff/logs
	$(MAKE) --no-print-directory pin-order-write FLOW_DIR=build/base
	cp build/base/handoff/pin_order.txt $(PIN_ORDER_FILE)
	head -n 1 $(PIN_ORDER_FILE)

pin-order-write:
	$(PIN_ORDER_RUN)

# Hold one revision's pins to the committed table
pin-order-revision:
	test -s $(FLOW_DIR)/final.odb || { echo "FAIL  pin order: $(FLOW_DIR)/final.odb is missing"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/logs
	PIN_ORDER_REFERENCE=$(PIN_ORDER_FILE) $(PIN_ORDER_RUN)

$(foreach revision,$(HANDOFF_REVISIONS),$(eval pin-order-check-$(revision): ; \
  $$(MAKE) --no-print-directory pin-order-revision FLOW_DIR=build/$(revision)))

# Hold every revision's pins to the committed table
pin-order-check:
	@passed=0; failed=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  echo "pin-order-check: $$revision"; \
	  if $(MAKE) --no-print-directory pin-order-revision FLOW_DIR=build/$$revision; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "pin-order-check: $$revision FAILED"; fi; \
	done; \
	echo "pin-order-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Move rec_data[5] by ten M5 tracks in a copy of the DEF and expect a refusal
pin-order-check-bad: | $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	test -s $(FLOW_DIR)/final.def
	awk '/^ *- rec_data\[5\] / {pin = 1} pin && /PLACED/ {$$4 = $$4 + 480; pin = 0} {print}' $(FLOW_DIR)/final.def \
	  > $(HANDOFF_DIR)/work/moved_pin.def
	! cmp -s $(FLOW_DIR)/final.def $(HANDOFF_DIR)/work/moved_pin.def
	! PIN_DESIGN=$(HANDOFF_DIR)/work/moved_pin.def PIN_ORDER_FILE=$(HANDOFF_DIR)/work/moved_pin_order.txt \
	  PIN_ORDER_REFERENCE=$(PIN_ORDER_FILE) CORNERS=slow $(HANDOFF_OPENROAD) flow/pin_order.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/pin_order_bad.log | grep -E '^(PASS|FAIL|pin_order: line)|ERROR|^Error'
	grep -q '^FAIL  pin order: 1 of' $(HANDOFF_DIR)/logs/pin_order_bad.log
	grep -q 'reads: .* rec_data\[5\] ' $(HANDOFF_DIR)/logs/pin_order_bad.log
	@echo "pin-order-check-bad: the copy with rec_data[5] moved was refused as expected"
