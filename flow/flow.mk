# ----------------------------------------------------------------------------
# flow.mk  Make targets for the lane and chip flows
# ----------------------------------------------------------------------------

GOMERA_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(GOMERA_ROOT)/flow
FLOW_BUILD  := $(GOMERA_ROOT)/build/flow

# Each run is pinned to its own thread count, and at most two run at once.
FLOW_THREADS ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS)

FLOW_RTL    := $(sort $(wildcard $(GOMERA_ROOT)/rtl/*.v))
COMMON_DEPS := $(addprefix $(FLOW_DIR)/,common.mk scan_flops.v make_tracks.tcl fastroute.tcl parasitics.tcl \
                 repair_rounds.tcl post_grt.tcl lane/rc_fit.tcl gomera/rc_fit.tcl)
CTS_DEPS    := $(FLOW_DIR)/post_cts.tcl
ROUTE_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
ECO_DEPS    := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/repair_rounds.tcl $(FLOW_DIR)/route_nets.tcl \
               $(FLOW_DIR)/diodes.tcl
ECO_CORNERS := slow fast typ
ROUTE_CHECK_DEPS := $(FLOW_DIR)/route_check.tcl $(FLOW_DIR)/route_check_drc.tcl $(FLOW_DIR)/route_nets.tcl
# The ECO stage's first round writes its slow-corner setup slack. The second
# round runs when that is negative (status 0 here); a missing file or any
# other content gives status 2, which stops the recipe.
ECO_MISSED   = status=0; awk 'NF == 1 && $$1 ~ /^-?[0-9]+[.][0-9]+$$/ {n++; v = $$1} \
                 END {exit (NR == 1 && n == 1) ? !(v < 0) : 2}' $(1)/5_4_eco_setup.txt || status=$$?; \
               if [ $$status -eq 2 ]; then echo "no slack in $(1)/5_4_eco_setup.txt" >&2; exit 1; fi; \
               test $$status -eq 0
FINAL_STEPS := do-6_final.sdc do-6_report
PLACE_STEPS := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
GPL_STEPS   := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
CHECK       := $(GOMERA_ROOT)/scripts/check_floorplan.tcl

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route lane-eco lane-final \
        lane-abstract lane-timing \
        gomera-synth gomera-floorplan gomera-gpl gomera-place gomera-cts gomera-grt gomera-route gomera-eco \
        gomera-final gomera-timing lane-report gomera-report floorplan-check

# ============================================================================
# Lane
# ============================================================================

LANE_ORFS       = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/lane/config.mk WORK_HOME=$(FLOW_BUILD)/lane
LANE_RESULTS    = $(FLOW_BUILD)/lane/results/ihp-sg13g2/gomera_lane/base
LANE_PLACED_ODB = $(LANE_RESULTS)/3_place.odb

$(LANE_RESULTS)/1_synth.odb: $(FLOW_RTL) $(GOMERA_ROOT)/constraints/gomera_lane.sdc $(COMMON_DEPS) $(FLOW_DIR)/lane/config.mk
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(FLOW_DIR)/lane/pdn.tcl
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/lane/scan_stitch.tcl
	$(LANE_ORFS) $(GPL_STEPS)

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) $(PLACE_STEPS)

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(CTS_DEPS)
	$(LANE_ORFS) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(FLOW_DIR)/lane/global_route.tcl
	$(LANE_ORFS) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_ORFS) $(ROUTE_STEPS)

# The ECO stage repairs the routed database on its extracted wires, routes
# again what changed and writes the final stage's 6_1_fill.odb, so the final
# stage only reports and streams it. It reads all three sign-off corners,
# because the chip of run C6 missed hold at the typical one.
$(LANE_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/5_route.odb $(ECO_DEPS)
	rm -f $(LANE_RESULTS)/5_4_eco_setup.txt
	$(LANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS="$(ECO_CORNERS)"
	if $(call ECO_MISSED,$(LANE_RESULTS)); then \
	  $(LANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 CORNERS="$(ECO_CORNERS)" ECO_ROUND=2; \
	fi

# The router's check of the whole design after the ECO stage, whose own route
# reports only what it finds while it routes (flow/route_check.tcl). It
# reroutes the nets on any marker, rewrites 6_1_fill.odb if it did, and
# writes its summary line last.
$(LANE_RESULTS)/5_6_route_check.txt: $(LANE_RESULTS)/6_1_fill.odb $(ROUTE_CHECK_DEPS)
	rm -f $@
	$(LANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_check.tcl RUN_LOG_NAME_STEM=5_6_route_check

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_6_route_check.txt
	$(LANE_ORFS) $(FINAL_STEPS)

# The route check on the kit's example design as the flow installed here
# routes it, in three cases: the design as routed and a planted short must
# end with no marker, the short rerouted; a cell moved onto another must
# stop the stage (tests/cases/route_check_case.tcl).
ROUTE_CASES      = $(FLOW_BUILD)/route_check_cases
ROUTE_CASE_ORFS  = $(ORFS) DESIGN_CONFIG=$(FLOW_HOME)/designs/ihp-sg13g2/gcd/config.mk WORK_HOME=$(ROUTE_CASES)/gcd
ROUTE_CASE_ODB   = $(ROUTE_CASES)/gcd/results/ihp-sg13g2/gcd/base/5_route.odb
ROUTE_CASE_CHECK = $(ROUTE_CASE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_check.tcl REPORTS_DIR=$(ROUTE_CASES)/$(1) \
                   ROUTE_CHECK_ODB=$(ROUTE_CASES)/$(1).odb ROUTE_CHECK_OUT=$(ROUTE_CASES)/$(1)_out.odb \
                   ROUTE_CHECK_TXT=$(ROUTE_CASES)/$(1).txt RUN_LOG_NAME_STEM=route_check_$(1)

.PHONY: route-check-cases
route-check-cases: $(ROUTE_CHECK_DEPS) $(GOMERA_ROOT)/tests/cases/route_check_case.tcl
	$(ROUTE_CASE_ORFS) route
	rm -f $(ROUTE_CASES)/*.odb $(ROUTE_CASES)/*.txt
	cp $(ROUTE_CASE_ODB) $(ROUTE_CASES)/routed.odb
	$(foreach case,short overlap,\
	  ROUTE_CASE=$(case) ROUTE_CASE_IN=$(ROUTE_CASE_ODB) ROUTE_CASE_OUT=$(ROUTE_CASES)/$(case).odb \
	    openroad -no_init -no_splash -exit $(GOMERA_ROOT)/tests/cases/route_check_case.tcl &&) true
	$(call ROUTE_CASE_CHECK,routed) > $(ROUTE_CASES)/routed.log
	grep -x "markers 0 reroutes [0-9]* rounds [0-9]*" $(ROUTE_CASES)/routed.txt
	$(call ROUTE_CASE_CHECK,short) > $(ROUTE_CASES)/short.log
	grep -x "markers 0 reroutes [1-9][0-9]* rounds [0-9]*" $(ROUTE_CASES)/short.txt
	! $(call ROUTE_CASE_CHECK,overlap) > $(ROUTE_CASES)/overlap.log
	test ! -e $(ROUTE_CASES)/overlap.txt
	grep -m 1 "ERROR" $(ROUTE_CASES)/overlap.log
	@echo "route-check-cases: passed"

# The lane is filled in its own GDS, so that its density can be checked
# alone. Only Metal1 to Metal5 are filled, and the pins are kept clear,
# because the chip routes to the pins and over the lane on the top metals and
# fills those itself. Each layer is filled only inside its obstruction in the
# lane's abstract, since the chip may route wherever the abstract leaves free,
# inside the lane's outline too.
LANE_FILL_METALS = Metal1,Metal2,Metal3,Metal4,Metal5

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/gomera_lane.lef $(GOMERA_ROOT)/scripts/fill/fill.py
	$(LANE_ORFS) do-gds
	$(FILL) $@ -o $(LANE_RESULTS)/6_final_filled.gds --block --metals $(LANE_FILL_METALS) \
	  --abstract $(LANE_RESULTS)/gomera_lane.lef
	mv $(LANE_RESULTS)/6_final_filled.gds $@

# The chip reads the routed lane through its abstract. Each timing view is
# written in a session with only its own corner loaded, since with several
# loaded the fast view takes the slow clock-to-output. Each library is renamed
# after its corner, so that the chip can load all of them in one session.
LANE_CORNERS = slow fast typ
LANE_VIEWS   = $(LANE_RESULTS)/gomera_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_RESULTS)/gomera_lane_$(corner).lib)

# CI reads the views from the placed lane (LANE_VIEW_STAGE=3_place), so that
# the chip can be synthesized and placed without routing the lane first.
LANE_VIEW_STAGE ?= 6_final

# The final views are timed on sign-off's extraction of the routed lane,
# scaled to each corner as sign-off scales it (flow/views.tcl).
VIEW_SCALE = slow 1.12 typ 1 fast 0.88

ifeq ($(LANE_VIEW_STAGE),6_final)
$(LANE_VIEWS) &: $(LANE_RESULTS)/6_final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/eco_extract.tcl
	ECO_EXTRACT_ODB=$(LANE_RESULTS)/6_final.odb ECO_EXTRACT_SPEF=$(LANE_RESULTS)/views.spef \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/eco_extract.tcl > $(LANE_RESULTS)/views_extract.log
	set -- $(VIEW_SCALE); while [ $$# -gt 0 ]; do \
	  sed "/^\*C_UNIT/s/.*/*C_UNIT $$2 PF/" $(LANE_RESULTS)/views.spef > $(LANE_RESULTS)/views_$$1.spef; \
	  $(LANE_ORFS) CORNERS=$$1 VIEW_SPEF=$(LANE_RESULTS)/views_$$1.spef run RUN_SCRIPT=$(FLOW_DIR)/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$1 || exit 1; \
	  sed -i "1s/^library *( *gomera_lane *)/library (gomera_lane_$$1)/" $(LANE_RESULTS)/gomera_lane_$$1.lib; \
	  shift 2; \
	done
else
$(LANE_VIEWS) &: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb
	$(foreach corner,$(LANE_CORNERS),\
	  $(LANE_ORFS) CORNERS=$(corner) ABSTRACT_SOURCE=$(LANE_VIEW_STAGE) do-generate_abstract && \
	  sed -i '1s/^library *( *gomera_lane *)/library (gomera_lane_$(corner))/' $(LANE_RESULTS)/gomera_lane_$(corner).lib &&) true
endif

lane-synth:     $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-gpl:       $(LANE_RESULTS)/3_3_place_gp.odb
lane-place:     $(LANE_PLACED_ODB)
lane-cts:       $(LANE_RESULTS)/4_cts.odb
lane-grt:       $(LANE_RESULTS)/5_1_grt.odb
lane-route:     $(LANE_RESULTS)/5_route.odb
lane-eco:       $(LANE_RESULTS)/6_1_fill.odb
lane-final:     $(LANE_RESULTS)/6_final.gds
lane-abstract:  $(LANE_VIEWS)

# Cells, utilization and slack at placement, one session per mode
lane-timing: $(LANE_PLACED_ODB)
	$(foreach mode,func shift,\
	  $(LANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl SIGNOFF_MODE=$(mode) RUN_LOG_NAME_STEM=place_timing_$(mode) &&) true

# Cells, area and slack of a later stage (STAGE=4_cts, 5_1_grt, 5_route or 6_final)
STAGE ?= 6_final

lane-report:
	$(LANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/stage_report.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

# ============================================================================
# Chip
# ============================================================================

GOMERA_ORFS       = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/gomera/config.mk WORK_HOME=$(FLOW_BUILD)/gomera
GOMERA_RESULTS    = $(FLOW_BUILD)/gomera/results/ihp-sg13g2/gomera/base
GOMERA_SYNTH_V    = $(GOMERA_RESULTS)/1_2_yosys.v
GOMERA_GPL_ODB    = $(GOMERA_RESULTS)/3_3_place_gp.odb
GOMERA_PLACED_ODB = $(GOMERA_RESULTS)/3_place.odb

GOMERA_FLOORPLAN_DEPS = $(addprefix $(FLOW_DIR)/gomera/,die.tcl pinout.tcl pads.tcl macros.tcl rows.tcl pdn.tcl pdn_ring.tcl)

$(GOMERA_RESULTS)/1_synth.odb: $(FLOW_RTL) $(GOMERA_ROOT)/constraints/gomera.sdc $(COMMON_DEPS) \
                               $(FLOW_DIR)/gomera/config.mk $(FLOW_DIR)/gomera/keep_pads.tcl $(LANE_VIEWS)
	$(GOMERA_ORFS) clean_synth
	$(GOMERA_ORFS) synth

$(GOMERA_SYNTH_V): $(GOMERA_RESULTS)/1_synth.odb

$(GOMERA_RESULTS)/2_floorplan.odb: $(GOMERA_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.odb $(GOMERA_FLOORPLAN_DEPS)
	$(GOMERA_ORFS) do-floorplan

$(GOMERA_GPL_ODB): $(GOMERA_RESULTS)/2_floorplan.odb $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/gomera/scan_stitch.tcl
	$(GOMERA_ORFS) $(GPL_STEPS)

$(GOMERA_PLACED_ODB): $(GOMERA_GPL_ODB)
	$(GOMERA_ORFS) $(PLACE_STEPS)

$(GOMERA_RESULTS)/4_cts.odb: $(GOMERA_PLACED_ODB) $(CTS_DEPS) $(FLOW_DIR)/gomera/clock_balance.tcl $(FLOW_DIR)/gomera/clock_tree.tcl \
                             $(FLOW_DIR)/gomera/route_capacity.tcl
	$(GOMERA_ORFS) do-cts

$(GOMERA_RESULTS)/5_1_grt.odb: $(GOMERA_RESULTS)/4_cts.odb $(FLOW_DIR)/gomera/global_route.tcl $(FLOW_DIR)/gomera/route_capacity.tcl \
                              $(FLOW_DIR)/diodes.tcl
	$(GOMERA_ORFS) do-5_1_grt

$(GOMERA_RESULTS)/5_route.odb: $(GOMERA_RESULTS)/5_1_grt.odb
	$(GOMERA_ORFS) $(ROUTE_STEPS)

# The chip's reroute keeps the layer reservations and SRAM covers of its own
# global route. At a tenth on every layer, detailed routing still held 563
# markers after 11 iterations, shorts on Metal4, Metal5 and TopMetal1.

# On run R3 the chip's sizing reached +0.104 ns on the stage's estimate and
# read -0.015 ns once its changes were routed (u_icache.invalidate_count[1]),
# so the chip's ECO keeps a setup margin of 0.2 ns. Its SRAM clock pins are
# trimmed towards their aim on the routed tree first (sram_clock_trim.tcl),
# and the buffers on the forwarded mem_clk's way to its pad are sized up
# (eco.tcl, ECO_FORWARD_CLOCKS).
$(GOMERA_RESULTS)/6_1_fill.odb: $(GOMERA_RESULTS)/5_route.odb $(ECO_DEPS) $(FLOW_DIR)/gomera/route_capacity.tcl \
                                $(FLOW_DIR)/gomera/sram_clock_trim.tcl
	rm -f $(GOMERA_RESULTS)/5_4_eco_setup.txt
	$(GOMERA_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS="$(ECO_CORNERS)" \
	  ECO_ROUTE_TCL=$(FLOW_DIR)/gomera/route_capacity.tcl ECO_CLOCK_TCL=$(FLOW_DIR)/gomera/sram_clock_trim.tcl \
	  ECO_SETUP_MARGIN=0.2 ECO_FORWARD_CLOCKS=mem_clk
	if $(call ECO_MISSED,$(GOMERA_RESULTS)); then \
	  $(GOMERA_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 CORNERS="$(ECO_CORNERS)" ECO_ROUND=2 \
	    ECO_ROUTE_TCL=$(FLOW_DIR)/gomera/route_capacity.tcl ECO_SETUP_MARGIN=0.2 ECO_FORWARD_CLOCKS=mem_clk; \
	fi

$(GOMERA_RESULTS)/5_6_route_check.txt: $(GOMERA_RESULTS)/6_1_fill.odb $(ROUTE_CHECK_DEPS) $(FLOW_DIR)/gomera/route_capacity.tcl
	rm -f $@
	$(GOMERA_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_check.tcl RUN_LOG_NAME_STEM=5_6_route_check \
	  ECO_ROUTE_TCL=$(FLOW_DIR)/gomera/route_capacity.tcl

$(GOMERA_RESULTS)/6_final.odb: $(GOMERA_RESULTS)/5_6_route_check.txt
	$(GOMERA_ORFS) $(FINAL_STEPS)

# The seal ring comes from the kit's script and is merged with the GDS. The
# fill of all layers is then drawn flat in the top cell by the project's own
# script, because the kit's Activ fill had not ended after 27 minutes on a
# die of this size.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GOMERA_SEAL = $(FLOW_BUILD)/gomera/sealring.gds
PYTHON_EXE ?= python3
FILL        = $(PYTHON_EXE) $(GOMERA_ROOT)/scripts/fill/fill.py

$(GOMERA_SEAL): $(GOMERA_RESULTS)/6_final.odb
	read -r width height < <(awk '/^UNITS DISTANCE/ {units = $$4} /^DIEAREA/ {print $$7 / units, $$8 / units; exit}' $(GOMERA_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$width -rd height=$$height -rd output=$@

$(GOMERA_RESULTS)/6_final.gds: $(GOMERA_SEAL) $(GOMERA_ROOT)/scripts/fill/fill.py $(LANE_RESULTS)/6_final.gds
	$(GOMERA_ORFS) do-gds
	$(FILL) $@ -o $(GOMERA_RESULTS)/6_final_filled.gds
	mv $(GOMERA_RESULTS)/6_final_filled.gds $@

gomera-synth:     $(GOMERA_SYNTH_V)
gomera-floorplan: $(GOMERA_RESULTS)/2_floorplan.odb
gomera-gpl:       $(GOMERA_GPL_ODB)
gomera-place:     $(GOMERA_PLACED_ODB)
gomera-cts:       $(GOMERA_RESULTS)/4_cts.odb
gomera-grt:       $(GOMERA_RESULTS)/5_1_grt.odb
gomera-route:     $(GOMERA_RESULTS)/5_route.odb
gomera-eco:       $(GOMERA_RESULTS)/6_1_fill.odb
gomera-final:     $(GOMERA_RESULTS)/6_final.gds

gomera-timing: $(GOMERA_PLACED_ODB)
	$(foreach mode,func shift mbist,\
	  $(GOMERA_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl SIGNOFF_MODE=$(mode) RUN_LOG_NAME_STEM=place_timing_$(mode) &&) true

gomera-report:
	$(GOMERA_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/stage_report.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

# ============================================================================
# Floorplan check
# ============================================================================

# Holds each level's placed database and settings to the floorplan and scan
# targets. Global placement still lets cells into the halos, so both levels
# are checked after legalization.
floorplan-check: $(LANE_PLACED_ODB) $(GOMERA_PLACED_ODB)
	$(LANE_ORFS) run RUN_SCRIPT=$(CHECK) CHECK_LEVEL=lane CHECK_ODB=$(LANE_PLACED_ODB) RUN_LOG_NAME_STEM=check_floorplan
	$(GOMERA_ORFS) run RUN_SCRIPT=$(CHECK) CHECK_LEVEL=gomera CHECK_ODB=$(GOMERA_PLACED_ODB) RUN_LOG_NAME_STEM=check_floorplan
