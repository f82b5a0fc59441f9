# Physical flow: ORFS runs of the slice and the top, each in its own work folder

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_THREADS ?= 4

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

SLICE_WORK := $(FLOW_ROOT)/build/flow/atu_slice
SLICE_SDC ?= $(FLOW_ROOT)/constraints/atu_slice_flow.sdc
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/atu_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) SDC_FILE=$(SLICE_SDC)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/atu_slice/base

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-gp slice-report slice-views slice-congestion slice-clean
slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

slice-gp:
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place:
	$(SLICE_FLOW) place

slice-cts:
	$(SLICE_FLOW) cts

slice-route:
	$(SLICE_FLOW) route

slice-final:
	$(SLICE_FLOW) finish

slice-report:
	$(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/report.tcl \
	  REPORT_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=report_$(or $(STAGE),3_place)

slice-congestion:
	$(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/congestion.tcl \
	  REPORT_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=congestion_$(or $(STAGE),3_place)

# One session a corner: with several loaded, every view gets the slow
# clock-to-output. SLICE_VIEW_SOURCE=4_cts writes them from the clock tree
# database, whose arcs carry the slice's own insertion delay.
SLICE_VIEW_SOURCE ?= 3_place
# Slew limit of the view's data inputs (ps), at which the slow view is taken
SLICE_VIEW_INPUT_SLEW_LIMIT ?= 150
slice-views:
	$(SLICE_FLOW) $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb
	for corner in slow typ fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl CORNERS=$$corner \
	    VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_INPUT_SLEW_LIMIT=$(SLICE_VIEW_INPUT_SLEW_LIMIT) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

slice-clean:
	rm -rf $(SLICE_WORK)

TOP_WORK := $(FLOW_ROOT)/build/flow/ganymede_atu
TOP_SDC ?= $(FLOW_ROOT)/constraints/ganymede_atu_flow.sdc
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/ganymede_atu/config.mk \
  WORK_HOME=$(TOP_WORK) SDC_FILE=$(TOP_SDC)
TOP_RESULTS := $(TOP_WORK)/results/asap7/ganymede_atu/base

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gp top-report top-congestion top-clean
top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-gp:
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-place:
	$(TOP_FLOW) place

top-cts:
	$(TOP_FLOW) cts

top-route:
	$(TOP_FLOW) route

top-final:
	$(TOP_FLOW) finish

top-congestion:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/congestion.tcl \
	  REPORT_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=congestion_$(or $(STAGE),3_place)

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/report.tcl \
	  REPORT_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=report_$(or $(STAGE),3_place)

top-clean:
	rm -rf $(TOP_WORK)

# Floorplan and scan check of a placed database; CHECK_EDITS applies a
# script of edits first, as the failing case in tests/cases does
CHECK_STAGE ?= 3_place
.PHONY: slice-check top-check
slice-check:
	$(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl \
	  CHECK_ODB=$(SLICE_RESULTS)/$(CHECK_STAGE).odb CHECK_EDITS=$(CHECK_EDITS) \
	  RUN_LOG_NAME_STEM=check_$(CHECK_STAGE)

top-check:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl \
	  CHECK_ODB=$(TOP_RESULTS)/$(CHECK_STAGE).odb CHECK_EDITS=$(CHECK_EDITS) \
	  RUN_LOG_NAME_STEM=check_$(CHECK_STAGE)

# CI: the slice through global placement, held to its constraints, macros,
# supplies, floorplan and scan chains
.PHONY: flow-ci
flow-ci: slice-gp
	$(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/ci_checks.tcl CI_STAGE=3_3_place_gp \
	  RUN_LOG_NAME_STEM=ci_checks
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk slice-check CHECK_STAGE=3_3_place_gp

# The CI gate must fail on constraints that name a port the slice lacks
.PHONY: flow-ci-fault
flow-ci-fault: slice-gp
	! $(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/ci_checks.tcl CI_STAGE=3_3_place_gp \
	  SDC_FILE=$(FLOW_ROOT)/tests/cases/ci_checks_bad_slice.sdc RUN_LOG_NAME_STEM=ci_checks_fault

# Pictures of the placed levels for the run records, cut to eight colours
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_ROOT)/flow/lib/picture.tcl
.PHONY: pictures
pictures:
	PICTURE_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_ROOT)/runs/slice_placed.png \
	  PICTURE_WIDTH=560 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_ROOT)/runs/top_placed.png \
	  PICTURE_WIDTH=2400 $(PICTURE)
	magick $(FLOW_ROOT)/runs/slice_placed.png -colors 8 PNG8:$(FLOW_ROOT)/runs/slice_placed.png
	magick $(FLOW_ROOT)/runs/top_placed.png -resize 1000x -colors 8 PNG8:$(FLOW_ROOT)/runs/top_placed.png

# Utilization (standard cells and SRAMs over the core) and SLVT share of a
# level's database. UTIL_STAGE picks the database; util-fault must fail.
UTIL_STAGE ?= 6_final
UTIL = openroad -no_init -exit $(FLOW_ROOT)/flow/lib/utilization.tcl
.PHONY: slice-util top-util util-fault
slice-util:
	UTIL_ODB=$(SLICE_RESULTS)/$(UTIL_STAGE).odb UTIL_TARGET=54 UTIL_TOLERANCE=1.0 SLVT_MAX=28 $(UTIL)

top-util:
	UTIL_ODB=$(TOP_RESULTS)/$(UTIL_STAGE).odb SLVT_MAX=28 $(UTIL)

util-fault:
	! UTIL_ODB=$(SLICE_RESULTS)/$(UTIL_STAGE).odb SLVT_MAX=0.01 $(UTIL)

# Supply bumps as sign-off's feed points, printed as the [power] sources of
# signoff/ganymede_atu.power.toml
.PHONY: top-bumps
top-bumps:
	@BUMPS_ODB=$(TOP_RESULTS)/$(or $(STAGE),2_floorplan).odb openroad -no_init -exit $(FLOW_ROOT)/flow/lib/bumps.tcl 2>/dev/null

# ECO on the routed slice, as a variant of its own: flow/atu_slice/eco.tcl
# edits 6_final.odb into the variant's 6_1_fill.odb, and the flow's final
# report and GDS follow from there.
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/atu_slice/eco
.PHONY: slice-eco
slice-eco:
	mkdir -p $(SLICE_ECO_RESULTS)
	$(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/atu_slice/eco.tcl ECO_RESULTS=$(SLICE_ECO_RESULTS) \
	  RUN_LOG_NAME_STEM=eco
	$(SLICE_FLOW) FLOW_VARIANT=eco do-6_report
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_FLOW) FLOW_VARIANT=eco do-gds

# Pictures of the final databases, cut to eight colours
.PHONY: pictures-final
pictures-final:
	PICTURE_ODB=$(SLICE_ECO_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_ROOT)/runs/slice_final.png \
	  PICTURE_WIDTH=560 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_ROOT)/runs/top_final.png \
	  PICTURE_WIDTH=2400 $(PICTURE)
	magick $(FLOW_ROOT)/runs/slice_final.png -colors 8 PNG8:$(FLOW_ROOT)/runs/slice_final.png
	magick $(FLOW_ROOT)/runs/top_final.png -resize 1000x -colors 8 PNG8:$(FLOW_ROOT)/runs/top_final.png

# ECO on the routed top: flow/ganymede_atu/eco.tcl edits the run's
# 6_final.odb into the variant TOP_ECO_VARIANT in three rounds, each in
# sessions of its own: the round's edits and global route, its detailed route
# (flow/lib/eco_route.tcl) and the extraction that the next round reads
# (flow/lib/eco_extract.tcl), in the order and with the retries of
# flow/lib/eco_rounds.sh. Logs are named after the variant, since two ECOs
# of one route may run side by side.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ganymede_atu/$(TOP_ECO_VARIANT)
# 1 moves the hold cells off the slices' ready paths in round 1 (0 leaves them)
TOP_ECO_HOLD_MOVES ?= 1
.PHONY: top-eco top-eco-step
top-eco-step:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO_SCRIPT) ECO_RESULTS=$(TOP_ECO_RESULTS) \
	  TOP_ECO_HOLD_MOVES=$(TOP_ECO_HOLD_MOVES) RUN_LOG_NAME_STEM=$(TOP_ECO_VARIANT)_$(ECO_STEM)

top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	flow/lib/eco_rounds.sh "$(MAKE) TOP_WORK=$(TOP_WORK) TOP_ECO_VARIANT=$(TOP_ECO_VARIANT) FLOW_THREADS=$(FLOW_THREADS)" \
	  $(TOP_ECO_RESULTS) 1 3
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

# Round 4 of the top ECO, on sign-off's own extraction of the database that
# round 3 left: sign-off extracts it, the round mends what that reads over
# the limits, and the variant's final database and GDS are written again.
# It runs twice. In make-signoff-9 the first pass left three hold misses of
# up to 2.5 ps at FF once routed again, so a second pass repairs on
# sign-off's extraction of the first one's result, and moves no clock.
TOP_FIX_PARASITICS := $(FLOW_ROOT)/build/top_eco_fix
TOP_LOGS := $(TOP_WORK)/logs/asap7/ganymede_atu/base
.PHONY: top-eco-fix
top-eco-fix:
	for pass in 1 2; do \
	  rm -rf $(TOP_FIX_PARASITICS)_$$pass && \
	  $(SIGNOFF) run signoff/ganymede_atu.toml --only parasitics --out $(TOP_FIX_PARASITICS)_$$pass && \
	  flow/lib/eco_rounds.sh "$(MAKE) TOP_WORK=$(TOP_WORK) TOP_ECO_VARIANT=$(TOP_ECO_VARIANT) FLOW_THREADS=$(FLOW_THREADS) \
	    ECO_FIX_PASS=$$pass TOP_ECO_FIX_PARASITICS=$(TOP_FIX_PARASITICS)_$$pass/parasitics" $(TOP_ECO_RESULTS) 4 4 && \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds || exit 1; \
	  for log in $(TOP_LOGS)/$(TOP_ECO_VARIANT)_*_4*.log; do mv $$log $${log%.log}_pass$$pass.log; done; \
	done
