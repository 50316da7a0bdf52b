# ----------------------------------------------------------------------------
# bench.mk  Test programs and chip testbench targets
# ----------------------------------------------------------------------------

# Included by the top Makefile. BUILD and THREADS come from there.

BENCH_DIR      := $(BUILD)/tb
BENCH_THREADS  := $(if $(filter-out 1 2 3,$(THREADS)),4,$(THREADS))
BENCH_RUNS     := workload isa traps ordering resync lane_faults edac_cache edac_bus spi resets
BENCH_PERIOD   := 7.5

KIT_LIBS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS   := $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_SOURCES  := $(sort $(wildcard rtl/*.v)) $(filter-out tb/gomera_mbist_tb.sv,$(sort $(wildcard tb/*.sv)))
PROGRAM_SOURCES := $(sort $(wildcard tests/cases/*.s))
PROGRAM_OUTPUTS := $(foreach kind,hex sig cmd,$(PROGRAM_SOURCES:.s=.$(kind)))

.PHONY: programs bench bench-build bench-one

# ============================================================================
# Programs
# ============================================================================

# Rewrites the committed images and expected signatures from their sources
programs:
	python3 tests/build_programs --build $(BENCH_DIR)/programs -q

# ============================================================================
# Testbench
# ============================================================================

# The kit's pad models declare every pad pin inout, which Verilator reports
# as a drive of the chip's input ports (ASSIGNIN), so that error is waived.
$(BENCH_DIR)/obj/gomera_tb: $(BENCH_SOURCES) $(PROGRAM_OUTPUTS) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps --top-module gomera_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --Mdir $(BENCH_DIR)/obj -o gomera_tb -j $(BENCH_THREADS) \
	  -CFLAGS -O1 $(BENCH_MODELS) $(filter-out $(PROGRAM_OUTPUTS) tb/bench.mk,$^) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/gomera_tb

# One run: make bench-one TEST=resync [PLUSARGS=+seed=2]
bench-one: bench-build
	@mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s%N); \
	$(BENCH_DIR)/obj/gomera_tb +verilator+seed+1 +test=$(TEST) $(PLUSARGS) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/runs/$(TEST).log 2>&1; \
	status=$$?; \
	wall=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/runs/$(TEST).log | tail -1); \
	printf '%-12s %6d ms  %s\n' $(TEST) $$wall "$${verdict:-no verdict (exit $$status)}"; \
	grep -v '^- ' $(BENCH_DIR)/runs/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

# Every run, as the sign-off bench check runs them; fails if any run fails
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-one TEST=$$run || failed=1; \
	done; \
	exit $$failed

# ============================================================================
# Memory BIST
# ============================================================================

MBIST_DIR      := $(BENCH_DIR)/mbist
MBIST_CASES    := $(sort $(wildcard tests/cases/mbist_*.fault))
MBIST_CASE     := tb/gomera_mbist_case.sh
MBIST_SOURCES  := tb/gomera_tb_spi_host.sv tb/gomera_mbist_tb.sv
MBIST_NETLISTS  = $(LAYOUT_GOMERA)/6_final.v $(LAYOUT_LANE)/6_final.v

# Planted cases run on the final netlist; MBIST_NETLIST_CASES="$(MBIST_CASES)"
# runs all of them there (about 25 s each)
MBIST_NETLIST_CASES ?= tests/cases/mbist_dcache_w0b0_stuck.fault \
                       tests/cases/mbist_dcache_tag_coupling.fault \
                       tests/cases/mbist_icache_tag_address.fault

.PHONY: mbist-faults mbist-sim

$(MBIST_DIR)/obj/gomera_mbist_tb: $(sort $(wildcard rtl/*.v)) $(MBIST_SOURCES) tb/bench.mk
	mkdir -p $(MBIST_DIR)
	verilator --binary --timing --timescale 1ns/1ps --top-module gomera_mbist_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --Mdir $(MBIST_DIR)/obj -o gomera_mbist_tb -j $(BENCH_THREADS) \
	  -CFLAGS -O1 $(BENCH_MODELS) $(filter-out tb/bench.mk,$^) \
	  > $(MBIST_DIR)/build.log 2>&1 || { tail -30 $(MBIST_DIR)/build.log; exit 1; }

# RTL: a clean run, every planted case, and one case read against the wrong
# fail bit, which must fail
mbist-faults: $(MBIST_DIR)/obj/gomera_mbist_tb
	@bench="$(MBIST_DIR)/obj/gomera_mbist_tb +verilator+seed+1"; failed=0; \
	$(MBIST_CASE) $(MBIST_DIR)/rtl/clean.log none $$bench || failed=1; \
	for case in $(MBIST_CASES); do \
	  $(MBIST_CASE) $(MBIST_DIR)/rtl/$$(basename $$case .fault).log $$case $$bench || failed=1; \
	done; \
	if $(MBIST_CASE) $(MBIST_DIR)/rtl/wrong_mask.log tests/cases/mbist_dcache_tag_stuck.fault \
	     $$bench +mask=01 > /dev/null; then \
	  echo "mbist-faults: a wrong expected fail bit passed"; failed=1; \
	fi; \
	exit $$failed

# Final netlists at zero delay in Icarus. The cell models are copied with
# 1 ns on every flop output, because at zero delay a flop behind more clock
# buffers than its driver captures the new value in the same edge.
mbist-sim:
	@for netlist in $(MBIST_NETLISTS); do \
	  test -f $$netlist || { echo "mbist-sim: $$netlist not found"; exit 1; }; \
	done
	mkdir -p $(MBIST_DIR)/netlist
	sed -E 's/^(\s*)(buf|not) \((Q|Q_N),/\1\2 #1 (\3,/' $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  > $(MBIST_DIR)/netlist/sg13g2_stdcell_qdelay.v
	iverilog -g2012 -DFUNCTIONAL -DNETLIST -s gomera_mbist_tb -o $(MBIST_DIR)/netlist/gomera_mbist_tb.vvp \
	  $(MBIST_SOURCES) $(MBIST_NETLISTS) $(MBIST_DIR)/netlist/sg13g2_stdcell_qdelay.v \
	  $(filter-out %/sg13g2_stdcell.v,$(BENCH_MODELS)) \
	  > $(MBIST_DIR)/netlist/compile.log 2>&1 || { grep -v ifnone $(MBIST_DIR)/netlist/compile.log | tail -30; exit 1; }
	@bench="vvp -n $(MBIST_DIR)/netlist/gomera_mbist_tb.vvp"; failed=0; \
	$(MBIST_CASE) $(MBIST_DIR)/netlist/clean.log none $$bench || failed=1; \
	for case in $(MBIST_NETLIST_CASES); do \
	  $(MBIST_CASE) $(MBIST_DIR)/netlist/$$(basename $$case .fault).log $$case $$bench || failed=1; \
	done; \
	exit $$failed
