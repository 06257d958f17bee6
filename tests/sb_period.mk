# ==============================================================================
# sb_period.mk : reset and sideband runs at the slowest clk_sb that the
# sideband reset handshake allows
# ==============================================================================

# Included from the project's root after tb/bench.mk, eco/eco.mk and
# flow/grade.mk.
#
# The reset handshake between the core side and the sideband side assumes a
# clk_sb period of at most 6.1 ns with clk_core at 1.0625 GHz, and at most
# 5.4 ns in the 1.2 GHz grade (Interface specification, Section 6.2). The
# locked testbench fixes clk_sb at 5.0 ns, so these runs shorten the clk_core
# period instead, by the ratio of 5.0 ns to the limit: in a simulation without
# delays only the ratio of the two clocks counts. Each level runs its reset
# and sideband tests once with the RTL synchronizer and with three seeds of
# the synchronizer model that resolves a bit one edge late.
#
# bench-sb-limit must pass at the limit. bench-sb-limit-fault plants the
# early FIFO clear of tests/faults/sb_core_clear_early.patch in a copy of the
# base and must fail a run with each seed at the limit. bench-sb-sweep runs
# the base's reset_core and sideband tests from 5.0 to 8.0 ns and tables what
# failed; it judges nothing.

SB_PERIOD_DIR    := build/sb_period
SB_PERIOD_LEVELS := rta rta_eco rta_1200
SB_PERIOD_TESTS  := $(LATE_TESTS)
SB_PERIOD_SEEDS  := $(LATE_SEEDS)

sb_source.rta       := .
sb_source.rta_eco   := $(ECO_SRC)
sb_source.rta_1200  := $(GRADE_SRC)
sb_core_ns.rta      := 0.94118
sb_core_ns.rta_eco  := 0.94118
sb_core_ns.rta_1200 := 0.83333
sb_limit_ns.rta      := 6.1
sb_limit_ns.rta_eco  := 6.1
sb_limit_ns.rta_1200 := 5.4

# The files of a level's bench, in the order of tb/bench.mk, from its source
# folder. $(1) level, $(2) synchronizer file.
sb_bench_files = $(addprefix $(sb_source.$(1))/,rtl/rta_pkg.sv \
  $(filter-out rtl/rta_pkg.sv rtl/rta_sync.sv,$(patsubst $(sb_source.$(1))/%,%,$(sort $(wildcard $(sb_source.$(1))/rtl/*.sv)))) \
  $(2) rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv tb/cells/icg_model.sv \
  $(patsubst $(sb_source.$(1))/%,%,$(sort $(wildcard $(sb_source.$(1))/model/ref_*.sv))) model/rta_ref.sv \
  $(patsubst tb/%,tb/%,$(BENCH_PARTS)) tb/rta_tb.sv)

.PHONY: bench-sb-limit bench-sb-limit-fault bench-sb-sweep

# The copies of the ECO revision and the grade are remade by their own rules
# when their inputs change, and every source of the base is listed.
SB_PERIOD_SOURCES := $(ECO_SRC)/design.json $(GRADE_SRC)/design.json $(BENCH_RTL) $(BENCH_MODEL) \
                     $(BENCH_PARTS) tb/rta_tb.sv $(LATE_SYNC)

# $(1) level, $(2) plain or late. The file list is read when the recipe
# runs, once the copies are made.
define sb_period_build
$(SB_PERIOD_DIR)/$(1)/$(2)/rta_tb: $(SB_PERIOD_SOURCES)
	@mkdir -p $$(@D)
	@$$(SIMULATOR_BUILD) $$(BENCH_FLAGS) --top-module rta_tb --Mdir $$(@D) -o rta_tb \
	  $$(call sb_bench_files,$(1),$(if $(filter late,$(2)),tb/cells/rta_sync_late.sv,rtl/rta_sync.sv)) \
	  > $$(@D).log 2>&1 || { tail -n 20 $$(@D).log; exit 1; }
endef

$(foreach level,$(SB_PERIOD_LEVELS),$(foreach kind,plain late,$(eval $(call sb_period_build,$(level),$(kind)))))

# $(1) level, $(2) clk_sb period in ns, $(3) folder of the logs, $(4) folder of
# the binaries. Prints one line a run and sets failed to the number of runs
# that did not pass, and failed_seeds to the late seeds that failed a run.
define sb_period_runs
core=$$(awk "BEGIN { printf \"%.5f\", $(sb_core_ns.$(1)) * 5.0 / $(2) }"); \
echo "$(1): clk_sb as at $(2) ns, clk_core period $$core ns against clk_sb at 5.0 ns"; \
mkdir -p $(3); failed=0; failed_seeds=""; \
for run in $(addprefix plain:,$(SB_PERIOD_TESTS)) \
           $(foreach seed,$(SB_PERIOD_SEEDS),$(addprefix late:,$(addsuffix :$(seed),$(SB_PERIOD_TESTS)))); do \
  kind=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; \
  args="+test=$$test"; name=$${kind}_$$test; \
  case $$rest in *:*) args="$$args +seed=$${rest#*:} +sync_late"; name=$${name}_$${rest#*:};; esac; \
  log=$(3)/$$name.log; \
  $(4)/$$kind/rta_tb $$args +period_ns=$$core > $$log 2>&1; \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    printf '  %-22s pass\n' $$name; \
  else \
    printf '  %-22s FAIL  %s\n' $$name "$$(grep -m 1 -e '^ERROR' -e '^MISMATCH' -e 'BENCH FAIL' $$log)"; \
    failed=$$((failed + 1)); \
    case $$rest in *:*) failed_seeds="$$failed_seeds $${rest#*:}";; esac; \
  fi; \
done
endef

bench-sb-limit: $(foreach level,$(SB_PERIOD_LEVELS),$(SB_PERIOD_DIR)/$(level)/plain/rta_tb $(SB_PERIOD_DIR)/$(level)/late/rta_tb)
	@status=0; \
	$(foreach level,$(SB_PERIOD_LEVELS), \
	  $(call sb_period_runs,$(level),$(sb_limit_ns.$(level)),$(SB_PERIOD_DIR)/$(level)/limit,$(SB_PERIOD_DIR)/$(level)); \
	  [ $$failed = 0 ] || status=1;) \
	test $$status = 0

# ------------------------------------------------------------------------------
# Planted fault at the limit
# ------------------------------------------------------------------------------

SB_LIMIT_FAULT     := sb_core_clear_early
SB_LIMIT_FAULT_DIR := $(SB_PERIOD_DIR)/faults/$(SB_LIMIT_FAULT)

bench-sb-limit-fault: tests/faults/$(SB_LIMIT_FAULT).patch $(SB_PERIOD_SOURCES)
	@dir=$(SB_LIMIT_FAULT_DIR); rm -rf $$dir; mkdir -p $$dir; \
	cp --parents $(SYNC_FAULT_RTL) $$dir/; \
	patch -d $$dir -p1 --no-backup-if-mismatch --quiet < $< || exit 1; \
	$(call SYNC_FAULT_BUILD,late,rtl/rta_sync.sv,$(LATE_SYNC)); \
	$(call SYNC_FAULT_BUILD,plain,,); \
	echo "fault $(SB_LIMIT_FAULT): planted: $< on a copy of the RTL"; \
	{ $(call sb_period_runs,rta,$(sb_limit_ns.rta),$$dir/limit,$$dir); } > $$dir/limit.log 2>&1; \
	$(call fault_seen,$(SB_LIMIT_FAULT)) < $$dir/limit.log; \
	missed=""; \
	for seed in $(SB_PERIOD_SEEDS); do \
	  case " $$failed_seeds " in *" $$seed "*) ;; *) missed="$$missed $$seed";; esac; \
	done; \
	if [ -n "$$missed" ]; then echo "fault $(SB_LIMIT_FAULT): not caught at the limit with seeds$$missed"; exit 1; fi; \
	echo "fault $(SB_LIMIT_FAULT): caught at the limit with every seed"

# ------------------------------------------------------------------------------
# Sweep of the clk_sb period, base only
# ------------------------------------------------------------------------------

SB_SWEEP_PERIODS := 5.0:8.0:0.1
SB_SWEEP_TESTS   := reset_core,sideband
SB_SWEEP_SEEDS   := 1,2,3,4,5,6
SB_SWEEP_JOBS    := 8

bench-sb-sweep: $(SB_PERIOD_DIR)/rta/plain/rta_tb $(SB_PERIOD_DIR)/rta/late/rta_tb
	@python3 tests/sb_period_sweep.py --plain $(SB_PERIOD_DIR)/rta/plain/rta_tb --late $(SB_PERIOD_DIR)/rta/late/rta_tb \
	  --core-ns $(sb_core_ns.rta) --limit-ns $(sb_limit_ns.rta) --periods $(SB_SWEEP_PERIODS) \
	  --tests $(SB_SWEEP_TESTS) --seeds $(SB_SWEEP_SEEDS) --jobs $(SB_SWEEP_JOBS) --logs $(SB_PERIOD_DIR)/sweep \
	  > $(SB_PERIOD_DIR)/sweep.txt; \
	  status=$$?; cat $(SB_PERIOD_DIR)/sweep.txt; exit $$status
