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

# Runs with the synchronizer model that resolves late (+sync_late), which
# takes the place of rtl/rta_sync.sv in a build of its own. Every reset run
# and the sideband run, with three seeds each, and one seed of each in
# make bench.
LATE_SYNC    := tb/cells/rta_sync_late.sv
LATE_TESTS   := reset_core reset_cfg reset_sb sideband
LATE_SEEDS   := 1 2 3
LATE_RUNS    := $(foreach seed,$(LATE_SEEDS),$(addsuffix :$(seed),$(LATE_TESTS)))
BENCH_LATE_RUNS := $(addsuffix :1,$(LATE_TESTS))

BENCH_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

$(BENCH_DIR)/rta_tb/rta_tb: $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_PARTS) tb/rta_tb.sv
	mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_FLAGS) --top-module rta_tb --Mdir $(BENCH_DIR)/rta_tb -o rta_tb $^

$(BENCH_DIR)/late/rta_tb: $(filter-out rtl/rta_sync.sv,$(BENCH_RTL)) $(LATE_SYNC) $(BENCH_MODEL) $(BENCH_PARTS) \
                          tb/rta_tb.sv
	mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_FLAGS) --top-module rta_tb --Mdir $(BENCH_DIR)/late -o rta_tb $^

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

.PHONY: bench bench-staging bench-sync-late

# $(1) runs, $(2) prefix of the run names, $(3) more plusargs
BENCH_LOOP = \
	for run in $(1); do \
	  name=$(2)$$(echo $$run | tr : _); args="+test=$${run%%:*} $(3)"; \
	  case $$run in *:*) args="$$args +seed=$${run\#*:}";; esac; \
	  $(BENCH_CHECK); \
	done

bench: $(BENCH_DIR)/rta_tb/rta_tb $(BENCH_DIR)/late/rta_tb
	@failed=0; binary=$<; \
	$(call BENCH_LOOP,$(BENCH_RUNS),,); \
	binary=$(BENCH_DIR)/late/rta_tb; \
	$(call BENCH_LOOP,$(BENCH_LATE_RUNS),late_,+sync_late); \
	test $$failed = 0

bench-sync-late: $(BENCH_DIR)/late/rta_tb
	@failed=0; binary=$<; \
	$(call BENCH_LOOP,$(LATE_RUNS),late_,+sync_late); \
	test $$failed = 0

bench-staging: $(BENCH_DIR)/staging_2/staging_tb $(BENCH_DIR)/staging_6/staging_tb
	@failed=0; \
	for depth in 2 6; do \
	  binary=$(BENCH_DIR)/staging_$$depth/staging_tb; \
	  name=staging_$$depth; args=+test=workload; $(BENCH_CHECK); \
	done; \
	test $$failed = 0

# ------------------------------------------------------------------------------
# Planted sideband FIFO faults under late synchronizers
# ------------------------------------------------------------------------------

# Each patch in tests/faults/sb_*.patch is applied to a copy of rtl/, which is
# built twice, with the late synchronizer model and with rtl/rta_sync.sv. With
# every seed, at least one late run must fail. The plain runs are listed for
# comparison only, because a clear that races its reset indication needs a
# late synchronizer to show.
SYNC_FAULTS     := $(basename $(notdir $(wildcard tests/faults/sb_*.patch)))
SYNC_FAULT_DIR  := $(BENCH_DIR)/faults
SYNC_FAULT_RTL  := $(filter rtl/%,$(BENCH_RTL))
SYNC_FAULT_BUILD = $(SIMULATOR_BUILD) $(BENCH_FLAGS) --top-module rta_tb --Mdir $$dir/$(1) -o rta_tb \
	$(addprefix $$dir/,$(filter-out $(2),$(SYNC_FAULT_RTL))) $(3) tb/cells/icg_model.sv \
	$(BENCH_MODEL) $(BENCH_PARTS) tb/rta_tb.sv > $$dir/$(1).log 2>&1 || { tail -n 20 $$dir/$(1).log; exit 1; }

.PHONY: bench-sync-late-fault

bench-sync-late-fault: $(addprefix bench-sync-late-fault.,$(SYNC_FAULTS))

bench-sync-late-fault.%: tests/faults/%.patch $(SYNC_FAULT_RTL) $(LATE_SYNC) $(BENCH_MODEL) $(BENCH_PARTS) tb/rta_tb.sv
	@dir=$(SYNC_FAULT_DIR)/$*; rm -rf $$dir; mkdir -p $$dir; \
	cp --parents $(SYNC_FAULT_RTL) $$dir/; \
	patch -d $$dir -p1 --no-backup-if-mismatch --quiet < $< || exit 1; \
	$(call SYNC_FAULT_BUILD,late,rtl/rta_sync.sv,$(LATE_SYNC)); \
	$(call SYNC_FAULT_BUILD,plain,,); \
	echo "fault $*, plain synchronizers:"; \
	failed=0; binary=$$dir/plain/rta_tb; \
	$(call BENCH_LOOP,$(LATE_RUNS),$*_plain_,); \
	echo "fault $*, late synchronizers:"; \
	binary=$$dir/late/rta_tb; missed=""; \
	for seed in $(LATE_SEEDS); do \
	  caught=0; \
	  for test in $(LATE_TESTS); do \
	    failed=0; name=$*_late_$${test}_$$seed; args="+test=$$test +seed=$$seed +sync_late"; \
	    $(BENCH_CHECK); \
	    caught=$$((caught + failed)); \
	  done; \
	  if [ $$caught = 0 ]; then missed="$$missed $$seed"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "fault $*: not caught with seeds$$missed"; exit 1; fi; \
	echo "fault $*: caught with every seed"

# ------------------------------------------------------------------------------
# Planted reset handshake fault
# ------------------------------------------------------------------------------

# The plain form of the fix for a second core reset, which waits for the
# answer to fall, must hold the adapter in reset after power-on. Every run of
# the copy must fail.
HANDSHAKE_FAULT      := reset_answer_low_first
HANDSHAKE_FAULT_RUNS := reset_core reset_sb

.PHONY: bench-reset-fault

bench-reset-fault: tests/faults/$(HANDSHAKE_FAULT).patch $(SYNC_FAULT_RTL) $(BENCH_MODEL) $(BENCH_PARTS) tb/rta_tb.sv
	@dir=$(SYNC_FAULT_DIR)/$(HANDSHAKE_FAULT); rm -rf $$dir; mkdir -p $$dir; \
	cp --parents $(SYNC_FAULT_RTL) $$dir/; \
	patch -d $$dir -p1 --no-backup-if-mismatch --quiet < $< || exit 1; \
	$(call SYNC_FAULT_BUILD,plain,,); \
	binary=$$dir/plain/rta_tb; caught=0; \
	for test in $(HANDSHAKE_FAULT_RUNS); do \
	  failed=0; name=$(HANDSHAKE_FAULT)_$$test; args=+test=$$test; \
	  $(BENCH_CHECK); \
	  caught=$$((caught + failed)); \
	done; \
	if [ $$caught != $(words $(HANDSHAKE_FAULT_RUNS)) ]; then echo "fault $(HANDSHAKE_FAULT): not caught by every run"; exit 1; fi; \
	echo "fault $(HANDSHAKE_FAULT): caught by every run"
