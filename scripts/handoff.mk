# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views and per-mode reports
# ----------------------------------------------------------------------------

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR     := $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK    := $(HANDOFF_ROOT)/build/checks/handoff
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff
REPORTS_DIR     := $(HANDOFF_ROOT)/build/reports

# The final databases are read where the flow left them (LAYOUT_GOMERA and
# LAYOUT_LANE, as for the layout checks), and no flow stage is rerun.
LAYOUT_GOMERA ?= $(HANDOFF_ROOT)/build/flow/gomera/results/ihp-sg13g2/gomera/base
LAYOUT_LANE   ?= $(HANDOFF_ROOT)/build/flow/lane/results/ihp-sg13g2/gomera_lane/base
SIGNOFF_GOMERA ?= $(HANDOFF_ROOT)/build/signoff/gomera
SIGNOFF_LANE   ?= $(HANDOFF_ROOT)/build/signoff/gomera_lane
PYTHON_EXE    ?= python3

# A database carries no commit, so each level is taken to be built from
# this checkout unless its commit is given.
HANDOFF_COMMIT        := $(shell git -C $(HANDOFF_ROOT) describe --always --dirty --abbrev=7)
HANDOFF_GOMERA_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_LANE_COMMIT   ?= $(HANDOFF_COMMIT)

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS    = 256x32 256x48 256x64
HANDOFF_TYP_LIBS = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(HANDOFF_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(foreach size,$(HANDOFF_SRAMS),$(HANDOFF_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

HANDOFF_INPUTS = $(addprefix $(LAYOUT_GOMERA)/,6_final.odb 6_final.gds) \
                 $(addprefix $(LAYOUT_LANE)/,6_final.odb 6_final.gds gomera_lane.lef \
                   gomera_lane_slow.lib gomera_lane_typ.lib gomera_lane_fast.lib)

OPENROAD_BATCH = openroad -no_init -no_splash -threads 1 -exit

.PHONY: handoff handoff-inputs handoff-gomera-views handoff-lane-views handoff-sdc handoff-copies \
        handoff-check handoff-check-cases reports

# ============================================================================
# Views
# ============================================================================

# Inputs are tested here rather than named as prerequisites, because the
# flow's rules would otherwise rebuild a database older than its scripts.
handoff-inputs:
	for file in $(HANDOFF_INPUTS) $(HANDOFF_TYP_LIBS); do \
	  test -f $$file || { echo "handoff: $$file not found"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)/views

HANDOFF_VIEWS = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
                HANDOFF_RCX_RULES=$(HANDOFF_PLATFORM)/IHP_rcx_patterns.rules

handoff-gomera-views: handoff-inputs
	$(HANDOFF_VIEWS) HANDOFF_NAME=gomera HANDOFF_ODB=$(LAYOUT_GOMERA)/6_final.odb HANDOFF_ABSTRACT=1 \
	  $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views/gomera.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views/gomera.log; exit 1; }

handoff-lane-views: handoff-inputs
	$(HANDOFF_VIEWS) HANDOFF_NAME=gomera_lane HANDOFF_ODB=$(LAYOUT_LANE)/6_final.odb HANDOFF_ABSTRACT=0 \
	  $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views/gomera_lane.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views/gomera_lane.log; exit 1; }

handoff-copies: handoff-inputs
	cp $(LAYOUT_GOMERA)/6_final.gds $(HANDOFF_DIR)/gds/gomera.gds
	cp $(LAYOUT_LANE)/6_final.gds $(HANDOFF_DIR)/gds/gomera_lane.gds
	cp $(LAYOUT_LANE)/gomera_lane.lef $(HANDOFF_DIR)/lef/
	cp $(foreach corner,slow typ fast,$(LAYOUT_LANE)/gomera_lane_$(corner).lib) $(HANDOFF_DIR)/lib/

# One session for each level and mode. The lane has no BIST mode of its own.
HANDOFF_SDC_RUN = HANDOFF_ROOT=$(HANDOFF_ROOT) $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/sdc.tcl

handoff-sdc: handoff-gomera-views handoff-lane-views handoff-copies
	$(foreach mode,func shift mbist,\
	  HANDOFF_LIBERTY="$(HANDOFF_TYP_LIBS) $(HANDOFF_DIR)/lib/gomera_lane_typ.lib" \
	  HANDOFF_ODB=$(LAYOUT_GOMERA)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/spef/gomera_typ.spef \
	  HANDOFF_SDC=constraints/gomera.sdc SIGNOFF_MODE=$(mode) HANDOFF_OUTPUT=$(HANDOFF_DIR)/sdc/gomera_$(mode).sdc \
	  $(HANDOFF_SDC_RUN) > $(HANDOFF_WORK)/views/gomera_$(mode)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views/gomera_$(mode)_sdc.log; exit 1; };)
	$(foreach mode,func shift,\
	  HANDOFF_LIBERTY="$(firstword $(HANDOFF_TYP_LIBS))" \
	  HANDOFF_ODB=$(LAYOUT_LANE)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/spef/gomera_lane_typ.spef \
	  HANDOFF_SDC=constraints/gomera_lane.sdc SIGNOFF_MODE=$(mode) HANDOFF_OUTPUT=$(HANDOFF_DIR)/sdc/gomera_lane_$(mode).sdc \
	  $(HANDOFF_SDC_RUN) > $(HANDOFF_WORK)/views/gomera_lane_$(mode)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views/gomera_lane_$(mode)_sdc.log; exit 1; };)

handoff: handoff-sdc
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_DIR) \
	  --chip-commit $(HANDOFF_GOMERA_COMMIT) --lane-commit $(HANDOFF_LANE_COMMIT) \
	  --checkout-commit $(HANDOFF_COMMIT) --chip-source $(LAYOUT_GOMERA) --lane-source $(LAYOUT_LANE)

# ============================================================================
# View check
# ============================================================================

HANDOFF_CHECK = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_views.py --handoff $(HANDOFF_DIR) --jobs 3
HANDOFF_CASES = $(HANDOFF_WORK)/cases

handoff-check:
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check

# A cut or edited copy of each lane view must fail the check
handoff-check-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	$(foreach view,gds/gomera_lane.gds lef/gomera_lane.lef lib/gomera_lane_typ.lib spef/gomera_lane_typ.spef,\
	  head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(view)) / 2 )) $(HANDOFF_DIR)/$(view) > $(HANDOFF_CASES)/$(notdir $(view)) &&) true
	sed '$$d' $(HANDOFF_DIR)/verilog/gomera_lane.v > $(HANDOFF_CASES)/gomera_lane.v
	{ cat $(HANDOFF_DIR)/sdc/gomera_lane_func.sdc; echo "set_load 0.05 [get_ports no_such_port]"; } \
	  > $(HANDOFF_CASES)/gomera_lane_func.sdc
	$(foreach case,gomera_lane.gds gomera_lane.lef gomera_lane_typ.lib gomera_lane_typ.spef gomera_lane.v gomera_lane_func.sdc,\
	  ! $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/logs $(HANDOFF_CASES)/$(case) &&) true

# ============================================================================
# Reports
# ============================================================================

reports: handoff
	$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/reports/reports.py --handoff $(HANDOFF_DIR) \
	  --gomera $(LAYOUT_GOMERA) --lane $(LAYOUT_LANE) \
	  --signoff-gomera $(SIGNOFF_GOMERA) --signoff-lane $(SIGNOFF_LANE) --out $(REPORTS_DIR) --jobs 3
