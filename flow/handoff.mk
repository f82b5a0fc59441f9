# Hand-off views for chip integration, from the final databases of both levels
# (run after make signoff). Nothing here is committed but the scripts.

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_RUN ?= make-signoff
HANDOFF_SLICE = $(SLICE_ECO_RESULTS)
HANDOFF_TOP = $(TOP_ECO_RESULTS)
HANDOFF_CORNERS := slow typ fast
HANDOFF_LIBERTY_slow = $(call analysis_liberty,SS)
HANDOFF_LIBERTY_typ = $(call analysis_liberty,TT)
HANDOFF_LIBERTY_fast = $(call analysis_liberty,FF)

# $(1) level, $(2) results, $(3) netlist top module, $(4) mode, $(5) SDC files,
# $(6) extra Liberty (the slice's view at the top)
handoff_sdc = HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_slow) $(6)' HANDOFF_NETLIST=$(2)/6_final.v \
  HANDOFF_DESIGN=$(3) HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC='$(5)' \
  HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(4).sdc \
  sta -no_init -no_splash -exit $(HANDOFF_ROOT)/flow/lib/handoff_sdc.tcl

.PHONY: handoff handoff-top-views handoff-sdc-check-fault
handoff: handoff-top-views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/atu_slice $(HANDOFF_DIR)/ganymede_atu
	cp $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_DIR)/atu_slice/atu_slice.gds
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/ganymede_atu/ganymede_atu.gds
	cp $(HANDOFF_SLICE)/6_final.v $(HANDOFF_DIR)/atu_slice/atu_slice.v
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/ganymede_atu/ganymede_atu.v
	cp $(HANDOFF_SLICE)/atu_slice.lef $(HANDOFF_DIR)/atu_slice/
	cp $(HANDOFF_TOP)/ganymede_atu.lef $(HANDOFF_DIR)/ganymede_atu/
	# The kit has one set of extraction rules, so each corner's SPEF is the same extraction
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE)/atu_slice_$$corner.lib $(HANDOFF_DIR)/atu_slice/ && \
	  cp $(HANDOFF_TOP)/ganymede_atu_$$corner.lib $(HANDOFF_DIR)/ganymede_atu/ && \
	  cp $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_DIR)/atu_slice/atu_slice_$$corner.spef && \
	  cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/ganymede_atu/ganymede_atu_$$corner.spef || exit 1; \
	done
	$(call handoff_sdc,atu_slice,$(HANDOFF_SLICE),atu_slice,func,$(HANDOFF_ROOT)/constraints/atu_slice.sdc $(HANDOFF_ROOT)/constraints/func_mode.sdc,)
	$(call handoff_sdc,atu_slice,$(HANDOFF_SLICE),atu_slice,shift,$(HANDOFF_ROOT)/constraints/atu_slice_shift.sdc,)
	$(call handoff_sdc,ganymede_atu,$(HANDOFF_TOP),ganymede_atu,func,$(FLAT_SDC_func),$(HANDOFF_SLICE)/atu_slice_slow.lib)
	$(call handoff_sdc,ganymede_atu,$(HANDOFF_TOP),ganymede_atu,shift,$(FLAT_SDC_shift),$(HANDOFF_SLICE)/atu_slice_slow.lib)
	$(call handoff_sdc,atu_slice,$(HANDOFF_SLICE),atu_slice,scan_en,$(HANDOFF_ROOT)/constraints/atu_slice.sdc $(HANDOFF_ROOT)/constraints/atu_slice_scan_en.sdc,)
	$(call handoff_sdc,ganymede_atu,$(HANDOFF_TOP),ganymede_atu,scan_en,$(HANDOFF_ROOT)/constraints/ganymede_atu.sdc $(HANDOFF_ROOT)/constraints/ganymede_atu_scan_en.sdc,$(HANDOFF_SLICE)/atu_slice_slow.lib)
	for level in atu_slice ganymede_atu; do \
	  tclsh $(HANDOFF_ROOT)/flow/lib/handoff_sdc_check.tcl $$level $(HANDOFF_DIR)/$$level/$${level}_scan_en.sdc || exit 1; \
	done
	BUMPS_ODB=$(HANDOFF_TOP)/6_final.odb openroad -no_init -exit $(HANDOFF_ROOT)/flow/lib/bumps.tcl \
	  > $(HANDOFF_DIR)/ganymede_atu/ganymede_atu_bumps.toml 2> $(HANDOFF_DIR)/bumps.log || { cat $(HANDOFF_DIR)/bumps.log; exit 1; }
	PIN_MAP_ODB=$(HANDOFF_SLICE)/6_final.odb PIN_MAP_OUT=$(HANDOFF_DIR)/atu_slice/atu_slice_pins.csv \
	  openroad -no_init -exit $(HANDOFF_ROOT)/flow/lib/pin_map.tcl
	rm -f $(HANDOFF_DIR)/bumps.log
	tclsh $(HANDOFF_ROOT)/flow/lib/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_RUN) \
	  "$$(git -C $(HANDOFF_ROOT) rev-parse HEAD)$$(git -C $(HANDOFF_ROOT) diff --quiet HEAD || echo ' with local changes')"

# The top's abstract and Liberty, one session a corner. Its data inputs are
# limited to the design's slew limit of 320 ps, at which the setup arcs are
# taken (the slices' views take their own 150 ps budget).
TOP_VIEW_INPUT_SLEW_LIMIT ?= 320
handoff-top-views:
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/lib/views.tcl CORNERS=$$corner \
	    VIEW_SOURCE=6_final VIEW_INPUT_SLEW_LIMIT=$(TOP_VIEW_INPUT_SLEW_LIMIT) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# The scan_en check must fail on a view that holds scan_en constant, as the
# functional view does
HANDOFF_SDC_FAULT := $(HANDOFF_ROOT)/tests/cases/handoff_scan_en_held.sdc
handoff-sdc-check-fault:
	@if tclsh $(HANDOFF_ROOT)/flow/lib/handoff_sdc_check.tcl ganymede_atu $(HANDOFF_SDC_FAULT); then \
	  echo "handoff-sdc-check-fault: the check passed $(HANDOFF_SDC_FAULT)"; exit 1; \
	fi
	@echo "handoff-sdc-check-fault: the view without scan_en timing is detected"
