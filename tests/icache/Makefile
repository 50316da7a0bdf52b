# ----------------------------------------------------------------------------
# Makefile  Instruction cache unit test
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := ../..
BUILD       ?= $(ROOT)/build/mem_rtl/icache
RTL         ?= $(ROOT)/rtl
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The SRAM models need FUNCTIONAL, and the cell models' timing checks are
# left out because this test has no delays to check.
SOURCES := icache_tb.sv \
           $(RTL)/gomera_icache.v \
           $(RTL)/gomera_secded_encode.v \
           $(RTL)/gomera_secded_decode.v \
           $(RTL)/gomera_clock_gate.v \
           $(RTL)/gomera_sram_256x48.v \
           $(RTL)/gomera_sram_256x32.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: test

test:
	mkdir -p $(BUILD)
	iverilog -g2012 -gno-specify -DFUNCTIONAL -o $(BUILD)/icache_tb.vvp $(SOURCES) 2> $(BUILD)/iverilog.log || { cat $(BUILD)/iverilog.log; exit 1; }
	timeout 300 vvp -n $(BUILD)/icache_tb.vvp | tee $(BUILD)/icache.log
	grep -q '^icache: [0-9]* passed, 0 failed$$' $(BUILD)/icache.log
