# ----------------------------------------------------------------------------
# Makefile  Memory controller unit test
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := ../..
BUILD       ?= $(ROOT)/build/mem_rtl/memctl
RTL         ?= $(ROOT)/rtl

SOURCES := memctl_tb.sv \
           $(RTL)/gomera_memctl.v \
           $(RTL)/gomera_secded_encode.v \
           $(RTL)/gomera_secded_decode.v

.PHONY: test

test:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/memctl_tb.vvp $(SOURCES)
	timeout 300 vvp -n $(BUILD)/memctl_tb.vvp | tee $(BUILD)/memctl.log
	grep -q '^memctl: [0-9]* passed, 0 failed$$' $(BUILD)/memctl.log
