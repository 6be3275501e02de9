# testbenches in Verilator, run from the project root:
#   make -f tb/bench.mk bench    every run of tb/runs.txt, as the sign-off runs them
#   make -f tb/bench.mk pair     two abutted instances

BENCH_DIR     ?= build/bench
BENCH_PERIOD  ?= 0.941

# The bench is built with Verilator, as the sign-off builds it. The simulator's own build passes every
# run but draws other random streams, and +seed leaves those of the sources and the sink unchanged.
VERILATOR     ?= verilator
BENCH_JOBS    ?= 4
BENCH_EXTRA   ?=

BENCH_RTL     := $(filter-out %/sulafat_comp.sv,$(wildcard rtl/*.sv)) rtl/sulafat_comp.sv \
                 $(wildcard rtl/models/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_COMMON  := tb/sulafat_tb_pkg.sv tb/clock_reset.sv tb/ring_agent.sv tb/row_source.sv \
                 tb/upstream_source.sv tb/downstream_sink.sv tb/chain_checker.sv
BENCH_MAIN    := $(BENCH_COMMON) tb/sulafat_comp_tb.sv
BENCH_PAIR    := $(BENCH_COMMON) tb/pair_tb.sv
BENCH_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS)

.PHONY: bench pair bench-build pair-build

bench-build: $(BENCH_DIR)/main/sulafat_comp_tb
pair-build: $(BENCH_DIR)/pair/pair_tb

$(BENCH_DIR)/main/sulafat_comp_tb: $(BENCH_RTL) $(BENCH_MAIN)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) --top-module sulafat_comp_tb -Mdir $(BENCH_DIR)/main -o sulafat_comp_tb \
	  $(BENCH_RTL) $(BENCH_MAIN) > $(BENCH_DIR)/main.build.log 2>&1 || (tail -40 $(BENCH_DIR)/main.build.log; false)

$(BENCH_DIR)/pair/pair_tb: $(BENCH_RTL) $(BENCH_PAIR)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) --top-module pair_tb -Mdir $(BENCH_DIR)/pair -o pair_tb \
	  $(BENCH_RTL) $(BENCH_PAIR) > $(BENCH_DIR)/pair.build.log 2>&1 || (tail -40 $(BENCH_DIR)/pair.build.log; false)

# each run passes when its last line is BENCH PASS
bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/main/sulafat_comp_tb $$args $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$name.log; then \
	    printf '%-28s pass %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-28s FAIL %6.2f s\n' "$$name" "$$seconds"; failed=$$((failed + 1)); \
	  fi; \
	done < tb/runs.txt; \
	printf 'total %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/test=workload.log || true; \
	[ $$failed -eq 0 ]

pair: pair-build
	@mkdir -p $(BENCH_DIR)/logs
	@for seed in 1 2; do \
	  $(BENCH_DIR)/pair/pair_tb +seed=$$seed $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/pair_seed=$$seed.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/pair_seed=$$seed.log | tail -n 1); \
	  echo "pair seed=$$seed: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
