# ==============================================================================
# Makefile : simulation, layout, checks and sign-off of the adapter
# ==============================================================================

.DEFAULT_GOAL := all

include flow/flow.mk
include tools/equiv.mk
include tests/tests.mk
include model/model.mk
include tb/bench.mk
include tests/checks.mk
include eco/eco.mk
include tests/second_change.mk
include flow/grade.mk
include tests/sb_period.mk
include flow/handoff.mk

SIGNOFF_CONFIG       := signoff/rta.toml
ECO_SIGNOFF_CONFIG   := signoff/rta_eco.toml
GRADE_SIGNOFF_CONFIG := signoff/rta_1200.toml
SIGNOFF_CORES        := 5

.PHONY: all ci ci-bench ci-layout signoff signoff-quick signoff-quick-eco signoff-quick-grade signoff-early release-check-placed

# ------------------------------------------------------------------------------
# Everything from the committed files: layout to GDS, then the sign-off run
# ------------------------------------------------------------------------------

all: finish gds views eco grade

# Everything that make builds comes first, the timing views included, so
# that a clean checkout runs make signoff alone. The project's own checks run
# next, so that a failing sign-off run still leaves their results; a line
# that begins with 'fault NAME:' is a planted fault's, and its FAIL is the
# check rejecting the faulty copy, as it must. The three levels' runs go
# side by side, each on five cores, and each writes its own log.
# SIGNOFF_FLAGS can add --release.
SIGNOFF_FLAGS ?=

signoff: all
	$(MAKE) scan-shift scan-shift-fault four-state four-state-fault check-layout release-check
	$(MAKE) eco-checks eco-equiv
	$(MAKE) grade-checks grade-equiv
	$(MAKE) view-corners view-corners-fault
	$(MAKE) bench-sb-limit bench-sb-limit-fault
	$(MAKE) census grade-census
	@mkdir -p build/signoff
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/full \
	  > build/signoff/full.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/eco \
	  > build/signoff/eco.log 2>&1 & eco=$$!; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/grade \
	  > build/signoff/grade.log 2>&1 & grade=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; wait $$grade || status=1; \
	grep -E '^(PASS|FAIL|N/A|OPEN)|^figures:|^SIGNOFF' build/signoff/full.log build/signoff/eco.log \
	  build/signoff/grade.log; \
	$(MAKE) path-classes path-classes-fault || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks run on every change
# ------------------------------------------------------------------------------

# Specification lock, design description, every testbench run, coverage and
# mutants.
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/quick

# The ECO revision's lock, design description and testbench runs, on its
# patched copy of the sources.
signoff-quick-eco: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_quick

# The 1.2 GHz grade's lock and design description. Its testbench runs are
# those of the ECO revision at the grade's period, and run in make signoff.
signoff-quick-grade: grade-source
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design -j 4 --out build/signoff/grade_quick

# Constraints and taps of the placed design in every mode and corner.
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/7_place.def -j 4 --out build/signoff/early

# The base's synthesized netlist and placement, as released
release-check-placed: place
	$(MAKE) release-check release-check-fault RELEASE_FILES="build/flow/1_synth.v build/flow/7_place.def"

# CI runs the base's testbench, coverage and mutant checks (4 threads) beside
# the rest, which runs in order (at most 8 threads), so that 12 of the
# machine's 15 cores are busy. Each step's output is printed when it ends.
ci:
	$(MAKE) -j2 --output-sync=target ci-bench ci-layout

ci-bench: signoff-quick

.NOTPARALLEL: ci-layout
ci-layout: signoff-quick-eco signoff-quick-grade place check-layout check-layout-fault \
    release-check-placed equiv signoff-early
