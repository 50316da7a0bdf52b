# ----------------------------------------------------------------------------
# Makefile  Load-store unit test
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := ../..
BUILD       ?= $(ROOT)/build/lsu/test
RTL         ?= $(ROOT)/rtl
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REQUESTS    ?= 20000

# Plain arrays in the testbench stand in for the SRAM macros, so the kit's
# cell models are needed only for the clock gates.
SOURCES := lsu_tb.sv \
           $(RTL)/gomera_lsu.v \
           $(RTL)/gomera_lsu_store_buffer.v \
           $(RTL)/gomera_lsu_replay.v \
           $(RTL)/gomera_lsu_scrub.v \
           $(RTL)/gomera_secded_encode.v \
           $(RTL)/gomera_secded_decode.v \
           $(RTL)/gomera_clock_gate.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: test

# The store-buffer depths at both ends of the accepted range and the planned one
test: test-4 test-8 test-12

test-%:
	mkdir -p $(BUILD)/depth$*
	verilator --binary --timing --timescale 1ns/1ps --top-module lsu_tb -GSB_DEPTH=$* \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(BUILD)/depth$* -o lsu_tb -j 4 $(SOURCES) > $(BUILD)/depth$*/build.log 2>&1 \
	  || { tail -20 $(BUILD)/depth$*/build.log; exit 1; }
	timeout 300 $(BUILD)/depth$*/lsu_tb +requests=$(REQUESTS) | tee $(BUILD)/depth$*/lsu.log
	grep -q '^lsu: [0-9]* passed, 0 failed$$' $(BUILD)/depth$*/lsu.log
