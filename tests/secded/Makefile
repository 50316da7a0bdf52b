# ----------------------------------------------------------------------------
# Makefile  SEC-DED code test
# ----------------------------------------------------------------------------

BUILD ?= ../../build/mem_rtl/secded

.PHONY: test

test:
	./run --build $(BUILD)
