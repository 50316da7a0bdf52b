# ----------------------------------------------------------------------------
# checks.mk  Scan, four-state, utilization and layout checks
# ----------------------------------------------------------------------------

CHECKS_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks

.PHONY: correlation scan-shift xcheck utilization clock-tree tm2-spacing tm2-spacing-cases flat-timing density-check \
        lane-density-check fill-cases reset-reach reset-reach-cases reset-reach-lists xcheck-cases size-table pinout \
        pinout-case sram-pins sram-pins-cases scan-shift-timed scan-shift-timed-cases pad-capacitance \
        pad-capacitance-cases antenna-strict antenna-strict-cases lane-edge-drc

# The layout checks read the latest databases present and name their stage.
# They start no flow step, and fail where a database is missing.
scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py --work $(CHECKS_BUILD)/scan_shift

# The chip's four chains on SDF of both final databases, hold at the fast
# corner and the output strobe at the slow one. Each corner takes over an
# hour in the simulator, so the two run side by side.
SCAN_SHIFT = python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py

scan-shift-timed:
	$(SCAN_SHIFT) gomera --timed fast --work $(CHECKS_BUILD)/scan_shift_timed_fast & fast=$$!; \
	slow=0; $(SCAN_SHIFT) gomera --timed slow --work $(CHECKS_BUILD)/scan_shift_timed_slow || slow=$$?; \
	wait $$fast && fast=0 || fast=$$?; \
	echo "scan-shift-timed: fast exit $$fast, slow exit $$slow"; test $$fast -eq 0 -a $$slow -eq 0

# The timed check must fail on a hold miss and pass where hold is just met:
# three flops with a late middle clock (seconds), then the lane's chain at the
# fast corner with the clock of its middle scan flop 1 ns late in a copy of
# the lane's SDF (about 11 minutes). The port case must time one driver's
# wires into all three lanes, each on its own lane (seconds).
scan-shift-timed-cases:
	python3 $(CHECKS_ROOT)/tests/cases/scan_hold_case.py --work $(CHECKS_BUILD)/scan_hold_case
	python3 $(CHECKS_ROOT)/tests/cases/scan_port_case.py --work $(CHECKS_BUILD)/scan_port_case
	! python3 $(CHECKS_ROOT)/scripts/scan_shift/scan_shift.py lane --timed fast --late-clock 1.0 \
	  --work $(CHECKS_BUILD)/scan_shift_late_clock > $(CHECKS_BUILD)/scan_shift_late_clock.log
	grep -m 3 "SCAN FAIL\|late" $(CHECKS_BUILD)/scan_shift_late_clock.log

# RTL chip from reset through the idle program
XCHECK = python3 $(CHECKS_ROOT)/scripts/xcheck/xcheck.py --lane-registers $(REACH_BUILD)/gomera_lane.json \
         --chip-registers $(REACH_BUILD)/gomera.json

xcheck: reset-reach-lists
	$(XCHECK) --work $(CHECKS_BUILD)/xcheck

# The check must fail on an unknown value with each planted fault
XCHECK_CASES = memctl_no_reset pipe_gate_closed

xcheck-cases: reset-reach-lists
	$(foreach fault,$(XCHECK_CASES),\
	  ! $(XCHECK) --work $(CHECKS_BUILD)/xcheck_$(fault) --patch $(CHECKS_ROOT)/tests/cases/xcheck_$(fault).patch \
	    > $(CHECKS_BUILD)/xcheck_$(fault).log && grep -m 3 "XCHECK FAIL at" $(CHECKS_BUILD)/xcheck_$(fault).log &&) true

utilization:
	openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/utilization.tcl

# ============================================================================
# Reset reach
# ============================================================================

REACH          = python3 $(CHECKS_ROOT)/scripts/reset_reach/reset_reach.py
REACH_BUILD    = $(CHECKS_BUILD)/reset_reach
REACH_NETLIST ?= 1_2_yosys
REACH_CASES    = $(CHECKS_ROOT)/tests/cases/reset_reach_case.v

REACH_LANE = $(REACH) $(LAYOUT_LANE)/$(REACH_NETLIST).v --top gomera_lane --hold scan_en=0 \
             --report $(REACH_BUILD)/gomera_lane.txt --list $(REACH_BUILD)/gomera_lane.json

# The SPI shift register and edge counter are cleared by spi_cs_n instead
REACH_CHIP = $(REACH) $(LAYOUT_GOMERA)/$(REACH_NETLIST).v --top gomera --hold scan_en=0 --hold test_mode=0 \
             --leave 'u_core.u_spi.shift*' --leave 'u_core.u_spi.edge_count*' \
             --report $(REACH_BUILD)/gomera.txt --list $(REACH_BUILD)/gomera.json

reset-reach:
	mkdir -p $(REACH_BUILD)
	status=0; $(REACH_LANE) || status=1; $(REACH_CHIP) || status=1; exit $$status

# The lists are written whatever the verdict, which make reset-reach gives
reset-reach-lists:
	mkdir -p $(REACH_BUILD)
	rm -f $(REACH_BUILD)/gomera_lane.json $(REACH_BUILD)/gomera.json
	$(REACH_LANE) > $(REACH_BUILD)/gomera_lane.log || true
	$(REACH_CHIP) > $(REACH_BUILD)/gomera.log || true

# The check must fail on the first two cases and pass on the last
reset-reach-cases:
	! $(REACH) $(REACH_CASES) --top reach_closed --hold scan_en=0
	! $(REACH) $(REACH_CASES) --top reach_no_reset --hold scan_en=0
	$(REACH) $(REACH_CASES) --top reach_open --hold scan_en=0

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

# The flow's global-route estimate against sign-off's extraction, both levels
correlation:
	python3 $(CHECKS_ROOT)/scripts/correlation/correlate.py lane --work build/correlation
	python3 $(CHECKS_ROOT)/scripts/correlation/correlate.py chip --work build/correlation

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

# The lane's own fill, held to the window limits over the lane
lane-density-check:
	$(DENSITY_CHECK) $(LAYOUT_LANE)/6_final.gds --work $(CHECKS_BUILD)/lane_density \
	  --block Activ,Metal1,Metal2,Metal3,Metal4,Metal5

# The kit's main and extra rules in windows round each lane of the chip's
# GDS, where the lane's fill meets the chip's wires
lane-edge-drc:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/fill/lane_edge_drc.py $(LAYOUT_GOMERA)/6_final.gds --work $(CHECKS_BUILD)/lane_edge_drc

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
# Antennas, a driver or diode counted only from the metal that joins it
# ============================================================================

STRICT_ANTENNA = python3 $(CHECKS_ROOT)/scripts/antenna/strict_antenna.py
ANTENNA_CASES  = $(CHECKS_BUILD)/antenna_cases

# The chip's final GDS, the lanes and SRAMs with their own gates and wires
antenna-strict:
	$(STRICT_ANTENNA) $(LAYOUT_GOMERA)/6_final.gds --top gomera --work $(CHECKS_BUILD)/antenna_strict

# The check must fail on a bare plate and on a plate whose driver joins it
# only through Metal3, which the kit's deck passes, and pass with a diode
antenna-strict-cases:
	$(foreach case,bare driver_above diode,\
	  $(PYTHON_EXE) $(CHECKS_ROOT)/tests/cases/antenna_case.py $(case) $(ANTENNA_CASES)/$(case).gds &&) true
	! $(STRICT_ANTENNA) $(ANTENNA_CASES)/bare.gds --top antenna_case --work $(ANTENNA_CASES)/bare
	! $(STRICT_ANTENNA) $(ANTENNA_CASES)/driver_above.gds --top antenna_case --work $(ANTENNA_CASES)/driver_above
	$(STRICT_ANTENNA) $(ANTENNA_CASES)/driver_above.gds --top antenna_case --work $(ANTENNA_CASES)/driver_above_kit --kit
	$(STRICT_ANTENNA) $(ANTENNA_CASES)/diode.gds --top antenna_case --work $(ANTENNA_CASES)/diode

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

# ============================================================================
# Size by unit
# ============================================================================

# SIZE_RTL must lie in a clean git checkout, since the table names its commit
SIZE_RTL     ?= $(CHECKS_ROOT)/rtl
SIZE_THREADS ?= 2

size-table:
	python3 $(CHECKS_ROOT)/scripts/size/size_by_unit.py --rtl $(SIZE_RTL) --threads $(SIZE_THREADS) \
	  --work $(CHECKS_ROOT)/build/size

# ============================================================================
# Pinout
# ============================================================================

PINOUT_ODB ?= $(LAYOUT_GOMERA)/6_final.odb
PINOUT_RUN ?= the checkout's own build
PINOUT     = PINOUT_ODB=$(PINOUT_ODB) PINOUT_RUN="$(PINOUT_RUN)" openroad -no_init -no_splash -exit \
             $(CHECKS_ROOT)/scripts/pinout/pinout.tcl

pinout:
	$(PINOUT)

# The check must fail on RTL whose pads mem_addr[1] and mem_addr[2] are swapped
PINOUT_CASE = $(CHECKS_BUILD)/pinout

pinout-case:
	mkdir -p $(PINOUT_CASE)/rtl
	cp $(CHECKS_ROOT)/rtl/gomera_pad_*.v $(PINOUT_CASE)/rtl
	sed -e '/\.pad /s/(mem_addr\[1\])/(SWAP)/' -e '/\.pad /s/(mem_addr\[2\])/(mem_addr[1])/' \
	  -e '/\.pad /s/(SWAP)/(mem_addr[2])/' $(CHECKS_ROOT)/rtl/gomera.v > $(PINOUT_CASE)/rtl/gomera.v
	! diff -q $(CHECKS_ROOT)/rtl/gomera.v $(PINOUT_CASE)/rtl/gomera.v > /dev/null
	rm -f $(PINOUT_CASE)/pinout.rst
	! PINOUT_RTL=$(PINOUT_CASE)/rtl PINOUT_OUT=$(PINOUT_CASE)/pinout.rst $(PINOUT) > $(PINOUT_CASE)/pinout.log
	cat $(PINOUT_CASE)/pinout.log
	grep -q "pinout: mismatch  east" $(PINOUT_CASE)/pinout.log
	test ! -e $(PINOUT_CASE)/pinout.rst

# ============================================================================
# Pad capacitance
# ============================================================================

PAD_CAPACITANCE       = python3 $(CHECKS_ROOT)/scripts/electrical/pad_capacitance.py
PAD_CAPACITANCE_CASES = $(CHECKS_BUILD)/pad_capacitance

# The pending pad row covers every capacitance item, so the chip's last
# sign-off run must fail them on exactly the 22 bus pad pins
pad-capacitance:
	$(PAD_CAPACITANCE) $(CHECKS_ROOT)/build/signoff/gomera

# The check must pass on the first case and fail on the rest
pad-capacitance-cases:
	$(foreach case,exact inner count missing clean unread,\
	  rm -rf $(PAD_CAPACITANCE_CASES)/$(case) && \
	  python3 $(CHECKS_ROOT)/tests/cases/pad_capacitance_case.py $(case) $(PAD_CAPACITANCE_CASES)/$(case) &&) true
	$(PAD_CAPACITANCE) $(PAD_CAPACITANCE_CASES)/exact
	$(foreach case,inner count missing clean unread,! $(PAD_CAPACITANCE) $(PAD_CAPACITANCE_CASES)/$(case) > /dev/null &&) true
