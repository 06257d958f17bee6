# ==============================================================================
# tests.mk : layout checks on the flow's outputs
# ==============================================================================

CHECK_DIR     := build/checks
LAYOUT_DEF    ?= build/flow/7_place.def
SYNTH_NETLIST ?= build/flow/1_synth.v
CHECK_THREADS := 4

run_openroad = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit $(1)

# Every line that a planted-fault check prints begins with 'fault NAME:', so
# that a FAIL which a check reports on the faulty copy, as it must, is never
# read as a failure of the design. fault_planted prints the planted lines of
# the log $(2) and fails when there is none; fault_seen labels what the check
# reported on the faulty copy, read from its input.
fault_planted = awk '/^planted: / { print "fault $(1): " $$0; n++ } END { exit n == 0 }' $(2)
fault_seen    = sed -E -e '/^fault /b' -e 's/^ */fault $(1): on the faulty copy: /'

.PHONY: check-layout check-layout-fault

# ------------------------------------------------------------------------------
# Floorplan, pin, macro, scan and threshold targets of the placed design
# ------------------------------------------------------------------------------

# The flow's outputs are not prerequisites, so that the check never starts a
# flow stage. A missing file makes the check fail.
check-layout:
	@mkdir -p $(CHECK_DIR)
	@LAYOUT_DEF=$(LAYOUT_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  $(call run_openroad,tests/check_layout.tcl) > $(CHECK_DIR)/check_layout.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|      )' $(CHECK_DIR)/check_layout.log; \
	  grep -q '^check_layout: ' $(CHECK_DIR)/check_layout.log || tail -n 20 $(CHECK_DIR)/check_layout.log; \
	  grep '^check_layout: ' $(CHECK_DIR)/check_layout.log; \
	  exit $$status

# ------------------------------------------------------------------------------
# Planted faults, each of which the check must reject on its own target
# ------------------------------------------------------------------------------

LAYOUT_FAULTS := pin_south replay_flip chain_cut cell_in_halo die_wider spare_cluster_missing spare_input_floating \
                 spare_in_pin_band

fault_target.pin_south    := pin sides
fault_target.replay_flip  := replay macros south upright
fault_target.chain_cut    := scan chains in to out
fault_target.cell_in_halo := macro keep-outs clear
fault_target.die_wider    := outline frozen at RTL freeze
fault_target.spare_cluster_missing := spare cells to the plan
fault_target.spare_input_floating  := spare cells to the plan
fault_target.spare_in_pin_band     := spare cells to the plan

# A crash also exits 1, so the expected FAIL line is required as well.
define layout_fault
.PHONY: check-layout-fault.$(1)
check-layout-fault: check-layout-fault.$(1)
check-layout-fault.$(1):
	@mkdir -p $(CHECK_DIR)/faults
	@FAULT=$(1) FAULT_SOURCE=$(LAYOUT_DEF) FAULT_DEF=$(CHECK_DIR)/faults/$(1).def \
	  $(call run_openroad,tests/faults/plant_fault.tcl) > $(CHECK_DIR)/faults/$(1).plant.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/faults/$(1).plant.log; exit 1; }
	@$$(call fault_planted,$(1),$(CHECK_DIR)/faults/$(1).plant.log)
	@LAYOUT_DEF=$(CHECK_DIR)/faults/$(1).def SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  $(call run_openroad,tests/check_layout.tcl) > $(CHECK_DIR)/faults/$(1).log 2>&1; \
	  status=$$$$?; \
	  grep '^FAIL' $(CHECK_DIR)/faults/$(1).log | $$(call fault_seen,$(1)); \
	  if [ $$$$status -eq 1 ] && grep -q '^FAIL  $(fault_target.$(1)) ' $(CHECK_DIR)/faults/$(1).log; then \
	    echo "fault $(1): rejected"; \
	  else \
	    echo "fault $(1): not rejected on '$(fault_target.$(1))' (exit $$$$status)"; \
	    tail -n 20 $(CHECK_DIR)/faults/$(1).log; \
	    exit 1; \
	  fi
endef

$(foreach fault,$(LAYOUT_FAULTS),$(eval $(call layout_fault,$(fault))))

# ------------------------------------------------------------------------------
# The current release's results, rebuilt
# ------------------------------------------------------------------------------

# Each listed result of the three levels is held to its sha256 from the
# release build; a result that is missing, or not in the list, fails.
# Earlier releases rebuild from their own commits, which hold their own
# digests. make release-digests writes the list from a build of the release.
RELEASE         := 1.3
RELEASE_DIGESTS := tests/cases/release_$(RELEASE).sha256
RELEASE_RESULTS := build/flow/1_synth.v build/flow/7_place.def build/flow/11_finish.def build/flow/11_finish.v \
                   build/eco/1_synth.v build/eco/rtl_synth/1_synth.v build/eco/flow/eco.def \
                   build/rta_1200/flow/1_synth.v build/rta_1200/flow/7_place.def \
                   build/rta_1200/flow/11_finish.def build/rta_1200/flow/11_finish.v
RELEASE_FILES   ?= $(shell sed -n 's/^[0-9a-f]\{64\}  //p' $(RELEASE_DIGESTS))

# $(1) result as released, $(2) file that is checked in its place
define release_digest_check
expected=$$(sed -n 's#^\([0-9a-f]\{64\}\)  $(1)$$#\1#p' $(RELEASE_DIGESTS)); \
if [ -z "$$expected" ]; then \
  echo "FAIL  $(1) has no release digest"; status=1; \
elif [ ! -f $(2) ]; then \
  echo "FAIL  $(1) is missing"; status=1; \
elif [ "$$(sha256sum < $(2) | cut -c 1-64)" != "$$expected" ]; then \
  echo "FAIL  $(1) differs from release $(RELEASE)"; status=1; \
else \
  echo "PASS  $(1) as released"; \
fi
endef

.PHONY: release-check release-check-fault release-digests

release-digests:
	@for file in $(RELEASE_RESULTS); do test -f $$file || { echo "release-digests: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(RELEASE_DIGESTS)); commit=$$(git rev-parse --short HEAD); \
	  git diff --quiet HEAD || { echo "release-digests: the working copy has uncommitted changes"; exit 1; }; \
	  { echo "# sha256 of release $(RELEASE)'s results, written by make release-digests with"; \
	    echo "# sha256sum from the build of commit $$commit; make release-check holds a rebuild"; \
	    echo "# to them"; \
	    sha256sum $(RELEASE_RESULTS); } > $(RELEASE_DIGESTS)
	@echo "release-digests: $(RELEASE_DIGESTS) written"

release-check:
	@status=0; \
	$(foreach file,$(RELEASE_FILES),$(call release_digest_check,$(file),$(file));) \
	test $$status = 0

# One line of a copy of the synthesized netlist changes, and the check must
# reject the copy.
release-check-fault:
	@mkdir -p $(CHECK_DIR)/faults
	@sed '0,/^  wire /s//  wire planted_fault;\n  wire /' build/flow/1_synth.v > $(CHECK_DIR)/faults/1_synth.v
	@echo "fault changed_netlist: planted: a wire added to a copy of build/flow/1_synth.v"
	@status=0; \
	{ $(call release_digest_check,build/flow/1_synth.v,$(CHECK_DIR)/faults/1_synth.v); } \
	  > $(CHECK_DIR)/faults/release_check.log; \
	$(call fault_seen,changed_netlist) < $(CHECK_DIR)/faults/release_check.log; \
	if [ $$status = 1 ]; then echo "fault changed_netlist: rejected"; \
	else echo "fault changed_netlist: not rejected"; exit 1; fi

# ------------------------------------------------------------------------------
# The flow's DRC deck over each level's whole GDS, on the interconnect layers
# ------------------------------------------------------------------------------

# The sign-off command draws a fifth of the die's windows for DRC. These
# targets run the flow's own ASAP7 deck on each level's whole GDS, and on a
# stock block, the flow's gcd design built by the stock flow, to tell which
# rules a stock block breaks too. tests/drc_full.py tables the markers of each
# rule and fails on a rule that neither the stock block nor the sign-off
# run's windows show.
#
# On the base's die, in the deck's deep mode, which runs on one core, the
# first 44 of the deck's 272 rules, all front-end rules (well, fin, gate and
# active layers), took 31 minutes, and the 45th had not ended 18 minutes
# later. Those layers lie inside the kit's cells, which the router never
# enters, so they are left to the sign-off windows, where the cells and their
# abutment repeat. The run-time copy of the deck keeps its layers and its
# rules from M1 up: the cells' pins and rails and every via and metal layer
# that the router and the power grid draw. It also runs flat in tiles of
# 40 um with the deck's own 1 um border, on DRC_THREADS cores, since in deep
# mode one V1 enclosure operation took 29 minutes. Flat mode reports every
# marker in the top cell, where deep mode reports a cell's markers once, so
# the counts of the stock block and of the levels are not comparable; the
# summary compares which rules have markers. The levels run one after the
# other: do not add -j.
DRC_FULL_DIR   := build/drc_full
DRC_DECK        = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_BEOL_DECK  := $(DRC_FULL_DIR)/asap7_interconnect.lydrc
DRC_STOCK_GDS  := $(DRC_FULL_DIR)/stock/work/results/asap7/gcd/base/6_final.gds
drc_gds.rta      = $(FLOW_DIR)/rta.gds
drc_gds.rta_eco  = $(ECO_FLOW)/rta.gds
drc_gds.rta_1200 = $(GRADE_FLOW)/rta.gds
drc_windows.rta      := build/signoff/full/drc/violations.txt
drc_windows.rta_eco  := build/signoff/eco/drc/violations.txt
drc_windows.rta_1200 := build/signoff/grade/drc/violations.txt

# Everything ahead of the first front-end section (the set-up and the layer
# definitions), then everything from the M1 section on, without the deck's
# deep line and with its tile size and thread count replaced. Each of the
# five lines must be found once, or the copy is not made. The copy is made
# on every call and replaced only when its content changes.
DRC_THREADS    := 12
$(DRC_BEOL_DECK): FORCE
	@mkdir -p $(@D)
	@for line in '^###   WELL' '^###   M1' '^deep$$' '^tiles(1000.um)$$' '^threads(8)$$'; do \
	  test $$(tr -d '\r' < $(DRC_DECK) | grep -c "$$line") = 1 \
	    || { echo "drc-full: '$$line' is not once in $(DRC_DECK), as this copy expects"; exit 1; }; \
	done
	@awk '/^###   WELL/ { skip = 1 } /^###   M1/ { skip = 0 } /^deep\r?$$/ { next } !skip' $(DRC_DECK) \
	  | sed -e 's/^tiles(1000.um)/tiles(40.um)/' -e 's/^threads(8)/threads($(DRC_THREADS))/' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

run_drc_deck = klayout -b -r $(DRC_BEOL_DECK) -rd in_gds=$(abspath $(1)) -rd report_file=$(abspath $(2)) > $(2:.lyrdb=.log) 2>&1 \
               || { tail -n 20 $(2:.lyrdb=.log); exit 1; }

.PHONY: drc-full drc-full-fault

# The stock flow runs in an environment of its own, so that nothing of this
# project's make reaches it.
$(DRC_STOCK_GDS):
	@mkdir -p $(DRC_FULL_DIR)/stock
	cd $(DRC_FULL_DIR)/stock && env -i PATH="$$PATH" HOME="$$HOME" make -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk NUM_CORES=4 \
	  WORK_HOME=$(abspath $(DRC_FULL_DIR))/stock/work > flow.log 2>&1 || { tail -n 20 flow.log; exit 1; }

$(DRC_FULL_DIR)/stock.lyrdb: $(DRC_STOCK_GDS) $(DRC_BEOL_DECK)
	$(call run_drc_deck,$<,$@)

# The GDS files are read, not remade: a missing one stops the target. A
# report is made again when the digest of its GDS and the deck's copy
# differs from the one it was made from.
$(addprefix $(DRC_FULL_DIR)/,$(addsuffix .lyrdb,rta rta_eco rta_1200)): $(DRC_FULL_DIR)/%.lyrdb: $(DRC_BEOL_DECK) FORCE
	@mkdir -p $(DRC_FULL_DIR)
	@test -f $(drc_gds.$*) || { echo "drc-full: $(drc_gds.$*) is missing; run make first"; exit 1; }
	@digest=$$(cat $(drc_gds.$*) $(DRC_BEOL_DECK) | sha256sum | cut -c 1-64); \
	if [ -f $@ ] && [ "$$(cat $@.sha256 2> /dev/null)" = "$$digest" ]; then \
	  echo "drc-full: $@ is of the current $(drc_gds.$*)"; \
	else \
	  rm -f $@ $@.sha256; echo "drc-full: the deck on $(drc_gds.$*)"; \
	  $(call run_drc_deck,$(drc_gds.$*),$@); \
	  echo $$digest > $@.sha256; \
	fi

drc-full: $(DRC_FULL_DIR)/stock.lyrdb $(foreach level,rta rta_eco rta_1200,$(DRC_FULL_DIR)/$(level).lyrdb)
	@status=0; \
	for level in rta rta_eco rta_1200; do \
	  case $$level in rta) windows=$(drc_windows.rta);; rta_eco) windows=$(drc_windows.rta_eco);; \
	                  rta_1200) windows=$(drc_windows.rta_1200);; esac; \
	  python3 tests/drc_full.py $(DRC_FULL_DIR)/$$level.lyrdb --stock $(DRC_FULL_DIR)/stock.lyrdb \
	    --windows $$windows --level $$level || status=1; \
	done; \
	test $$status = 0

# A copy of the stock block with one M3 wire under the minimum width must be
# reported as a finding on M3.W.1.
drc-full-fault: $(DRC_FULL_DIR)/stock.lyrdb
	@mkdir -p $(DRC_FULL_DIR)/fault
	@klayout -b -r tests/faults/plant_drc_fault.py -rd source=$(abspath $(DRC_STOCK_GDS)) \
	  -rd target=$(abspath $(DRC_FULL_DIR))/fault/stock_m3.gds > $(DRC_FULL_DIR)/fault/plant.log 2>&1 \
	  || { cat $(DRC_FULL_DIR)/fault/plant.log; exit 1; }
	@$(call fault_planted,m3_narrow,$(DRC_FULL_DIR)/fault/plant.log)
	@$(call run_drc_deck,$(DRC_FULL_DIR)/fault/stock_m3.gds,$(DRC_FULL_DIR)/fault/stock_m3.lyrdb)
	@python3 tests/drc_full.py $(DRC_FULL_DIR)/fault/stock_m3.lyrdb --stock $(DRC_FULL_DIR)/stock.lyrdb \
	  --windows $(drc_windows.rta) --level stock_m3 > $(DRC_FULL_DIR)/fault/summary.log; \
	  status=$$?; grep '^FAIL' $(DRC_FULL_DIR)/fault/summary.log | $(call fault_seen,m3_narrow); \
	  if [ $$status = 1 ] && grep -q '^FAIL M3.W.1: ' $(DRC_FULL_DIR)/fault/summary.log; then \
	    echo "fault m3_narrow: rejected"; \
	  else \
	    echo "fault m3_narrow: not rejected on M3.W.1 (exit $$status)"; exit 1; \
	  fi
