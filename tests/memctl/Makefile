# ----------------------------------------------------------------------------
# Makefile  Memory controller unit test
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := ../..
BUILD       ?= $(ROOT)/build/mem_rtl/memctl
RTL         ?= $(ROOT)/rtl
SEEDS       ?= 1 2 3 4 5 6 7 8

SOURCES := memctl_tb.sv \
           $(RTL)/gomera_memctl.v \
           $(RTL)/gomera_secded_encode.v \
           $(RTL)/gomera_secded_decode.v

.PHONY: test

test: $(foreach seed,$(SEEDS),seed-$(seed))

$(BUILD)/memctl_tb.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(SOURCES)

seed-%: $(BUILD)/memctl_tb.vvp
	timeout 300 vvp -n $< +seed=$* | tee $(BUILD)/memctl_seed$*.log
	grep -q '^memctl: [0-9]* passed, 0 failed$$' $(BUILD)/memctl_seed$*.log
