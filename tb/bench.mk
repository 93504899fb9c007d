# ============================================================================
# bench.mk
# Verilator build and runs of the top-level testbench
# ============================================================================

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_FLAGS  ?=
TEST         ?= workload
PERIOD_NS    ?= 13.333
BENCH_TESTS  ?= workload rx_reset reg_reset csr_collide ack_hold echo_clear gaps tail_taps echo_ends offset_change adapt \
                registers

# Plusargs of a run besides its name, as in design.json
BENCH_ARGS_registers = +landings

BENCH_SOURCES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv)) \
                tb/csr_host.sv tb/case_player.sv tb/port_monitor.sv tb/ojai_dfe_tb.sv
BENCH_BINARY  = $(BENCH_DIR)/obj/ojai_dfe_tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j $(BENCH_JOBS) $(BENCH_FLAGS) \
	    --Mdir $(BENCH_DIR)/obj --top-module ojai_dfe_tb -o ojai_dfe_tb \
	    -CFLAGS -O1 $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build bench-all
bench-build: $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Registers start from random values, as in the gate-level runs
bench: $(BENCH_BINARY)
	$(BENCH_BINARY) +verilator+rand+reset+2 +test=$(TEST) $(BENCH_ARGS_$(TEST)) +period_ns=$(PERIOD_NS) \
	    | tee $(BENCH_DIR)/$(TEST).log
	grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx "BENCH PASS"

bench-all: $(BENCH_BINARY)
	@status=0; \
	all_start=$$(date +%s.%N); \
	run() { \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +verilator+rand+reset+2 +test=$$1 $$2 +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$1.log 2>&1; \
	    finish=$$(date +%s.%N); \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$$1.log | tail -1); \
	    printf "%-14s %6.2f s  %s\n" $$1 $$(echo "$$finish - $$start" | bc) "$${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ]; \
	}; \
	$(foreach name,$(BENCH_TESTS),run $(name) "$(BENCH_ARGS_$(name))" || status=1;) \
	printf "%-14s %6.2f s\n" all $$(echo "$$(date +%s.%N) - $$all_start" | bc); \
	exit $$status
