# ----------------------------------------------------------------------------
# checks.mk  Scan, four-state, utilization and layout checks
# ----------------------------------------------------------------------------

CHECKS_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks

.PHONY: scan-shift xcheck utilization clock-tree tm2-spacing tm2-spacing-cases flat-timing density-check \
        fill-cases sram-pins sram-pins-cases scan-shift-timed

# The layout checks read the latest databases present and name their stage.
# They start no flow step, and fail where a database is missing.
scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py --work $(CHECKS_BUILD)/scan_shift

# The chip's four chains on SDF of both final databases, hold at the fast
# corner and the output strobe at the slow one
scan-shift-timed:
	python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py gomera --timed fast --timed slow \
	  --work $(CHECKS_BUILD)/scan_shift_timed

# RTL chip from reset through the idle program
xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck/xcheck.py --work $(CHECKS_BUILD)/xcheck

utilization:
	openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/utilization.tcl

# ============================================================================
# Final layout
# ============================================================================

LAYOUT_GOMERA ?= $(CHECKS_ROOT)/build/flow/gomera/results/ihp-sg13g2/gomera/base
LAYOUT_LANE   ?= $(CHECKS_ROOT)/build/flow/lane/results/ihp-sg13g2/gomera_lane/base
PYTHON_EXE    ?= python3
FLAT_STA       = python3 $(CHECKS_ROOT)/scripts/flat_sta/flat_sta.py --gomera $(LAYOUT_GOMERA) --lane $(LAYOUT_LANE) \
                 --work $(CHECKS_BUILD)/flat_sta
TM2_SPACING    = $(PYTHON_EXE) $(CHECKS_ROOT)/scripts/tm2_spacing/tm2_spacing.py
TM2_CASES      = $(CHECKS_BUILD)/tm2_spacing

# Both levels flat, three sta sessions at once
clock-tree:
	$(FLAT_STA) clock-tree

flat-timing:
	$(FLAT_STA) flat-timing

tm2-spacing:
	$(TM2_SPACING) $(LAYOUT_GOMERA)/6_final.gds

# The check must fail on the first two cases and pass on the rest
tm2-spacing-cases:
	mkdir -p $(TM2_CASES)
	$(foreach case,bad mixed spaced short narrow,\
	  $(PYTHON_EXE) $(CHECKS_ROOT)/tests/cases/tm2_spacing_case.py $(case) $(TM2_CASES)/$(case).gds &&) true
	$(foreach case,bad mixed,! $(TM2_SPACING) $(TM2_CASES)/$(case).gds &&) true
	$(foreach case,spaced short narrow,$(TM2_SPACING) $(TM2_CASES)/$(case).gds &&) true

# ============================================================================
# SRAM functional pins
# ============================================================================

SRAM_PINS       = python3 $(CHECKS_ROOT)/scripts/sram_pins/sram_pins.py
SRAM_PINS_CASES = $(CHECKS_ROOT)/tests/cases/sram_pins_cases.v

sram-pins:
	$(SRAM_PINS) $(LAYOUT_GOMERA)/6_final.v --liberty $(LAYOUT_LANE)/gomera_lane_typ.lib

# The check must pass on the clean case and fail on both planted muxes
sram-pins-cases:
	$(SRAM_PINS) $(SRAM_PINS_CASES) --top sram_pins_clean
	! $(SRAM_PINS) $(SRAM_PINS_CASES) --top sram_pins_address_mux
	! $(SRAM_PINS) $(SRAM_PINS_CASES) --top sram_pins_read_mux

# ============================================================================
# Fill and density
# ============================================================================

DENSITY_CHECK = $(PYTHON_EXE) $(CHECKS_ROOT)/scripts/fill/density_check.py --threads 3
FILL_CASES    = $(CHECKS_BUILD)/fill

density-check:
	$(DENSITY_CHECK) $(LAYOUT_GOMERA)/6_final.gds --work $(CHECKS_BUILD)/density

# The density check must fail on the die without fill and pass once filled
fill-cases:
	mkdir -p $(FILL_CASES)
	$(PYTHON_EXE) $(CHECKS_ROOT)/tests/cases/fill_case.py $(FILL_CASES)/bare.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=800 -rd height=800 \
	  -rd input=$(FILL_CASES)/bare.gds -rd output=$(FILL_CASES)/unfilled.gds
	! $(DENSITY_CHECK) $(FILL_CASES)/unfilled.gds --work $(FILL_CASES)/unfilled
	$(FILL) $(FILL_CASES)/unfilled.gds -o $(FILL_CASES)/filled.gds
	$(DENSITY_CHECK) $(FILL_CASES)/filled.gds --work $(FILL_CASES)/filled

# ============================================================================
# Pictures for the run records
# ============================================================================

comma        := ,
space        := $(eval) $(eval)
PICTURE_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef,$(subst $(space),$(comma),$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef))

# make picture ODB=build/.../4_cts.odb PNG=runs/NAME.png [LEF=extra.lef]
picture:
	mkdir -p $(CHECKS_BUILD)/picture
	echo "read_db $(ODB); write_def $(CHECKS_BUILD)/picture/picture.def" > $(CHECKS_BUILD)/picture/write_def.tcl
	openroad -no_init -no_splash -exit $(CHECKS_BUILD)/picture/write_def.tcl > $(CHECKS_BUILD)/picture/write_def.log
	klayout -zz -r $(CHECKS_ROOT)/scripts/placement_image.py -rd def=$(CHECKS_BUILD)/picture/picture.def \
	  -rd png=$(PNG) -rd lefs=$(PICTURE_LEFS)$(if $(LEF),$(comma)$(abspath $(LEF))) -rd size=600
