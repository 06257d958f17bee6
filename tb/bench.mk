# ==============================================================================
# bench.mk : build and run the top-level testbench
# ==============================================================================

# Included from the project's root. The simulator runs single-threaded and
# builds with four jobs.

ifndef SIMULATOR_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif

BENCH_DIR    ?= build/bench/make
BENCH_PERIOD ?= 0.94118

BENCH_RTL    ?= rtl/rta_pkg.sv \
                $(filter-out rtl/rta_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                rtl/macros/fakeram_256x128.sv \
                rtl/macros/fakeregfile_128x64.sv \
                tb/cells/icg_model.sv
BENCH_MODEL  ?= $(sort $(wildcard model/ref_*.sv)) model/rta_ref.sv
BENCH_PARTS  := tb/rta_tb_pkg.sv \
                tb/rta_tb_far_end.sv \
                tb/rta_tb_channel.sv \
                tb/rta_tb_link_manager.sv \
                tb/rta_tb_axil_master.sv \
                tb/rta_tb_port_monitor.sv \
                tb/rta_tb_env.sv

# One run for each entry, as the sign-off check runs them. An entry
# test:seed runs the test with that seed.
BENCH_RUNS   := workload latency crc lost retrain reset_core reset_cfg reset_sb registers sideband \
                mixed:1 mixed:2

BENCH_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

$(BENCH_DIR)/rta_tb/rta_tb: $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_PARTS) tb/rta_tb.sv
	mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_FLAGS) --top-module rta_tb --Mdir $(BENCH_DIR)/rta_tb -o rta_tb $^

$(BENCH_DIR)/staging_%/staging_tb: $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_PARTS) tests/staging_tb.sv
	mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_FLAGS) --top-module staging_tb -GSTAGING_ENTRIES=$* \
	  --Mdir $(BENCH_DIR)/staging_$* -o staging_tb $^

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when the last line it prints, ahead of the simulator's own
# report, is BENCH PASS and no line says BENCH FAIL.
BENCH_CHECK = \
	mkdir -p $(BENCH_DIR)/logs; \
	log=$(BENCH_DIR)/logs/$$name.log; \
	start=$$(date +%s.%N); \
	$$binary $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf '%-12s pass %6.2f s  %s\n' $$name $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
	  printf '%-12s FAIL, see %s\n' $$name $$log; \
	  grep -m 5 -e '^ERROR' -e '^MISMATCH' $$log; \
	  failed=1; \
	fi

.PHONY: bench bench-staging

bench: $(BENCH_DIR)/rta_tb/rta_tb
	@failed=0; binary=$<; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr : _); args=+test=$${run%%:*}; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}";; esac; \
	  $(BENCH_CHECK); \
	done; \
	test $$failed = 0

bench-staging: $(BENCH_DIR)/staging_2/staging_tb $(BENCH_DIR)/staging_6/staging_tb
	@failed=0; \
	for depth in 2 6; do \
	  binary=$(BENCH_DIR)/staging_$$depth/staging_tb; \
	  name=staging_$$depth; args=+test=workload; $(BENCH_CHECK); \
	done; \
	test $$failed = 0
