# ==============================================================================
# tests.mk : layout checks on the flow's outputs
# ==============================================================================

CHECK_DIR     := build/checks
LAYOUT_DEF    ?= build/flow/7_place.def
SYNTH_NETLIST ?= build/flow/1_synth.v
CHECK_THREADS := 4

run_openroad = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit $(1)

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

LAYOUT_FAULTS := pin_south replay_flip chain_cut cell_in_halo die_wider

fault_target.pin_south    := pin sides
fault_target.replay_flip  := replay macros south upright
fault_target.chain_cut    := scan chains in to out
fault_target.cell_in_halo := macro keep-outs clear
fault_target.die_wider    := outline frozen at RTL freeze

# A crash also exits 1, so the expected FAIL line is required as well.
define layout_fault
.PHONY: check-layout-fault.$(1)
check-layout-fault: check-layout-fault.$(1)
check-layout-fault.$(1):
	@mkdir -p $(CHECK_DIR)/faults
	@FAULT=$(1) FAULT_SOURCE=$(LAYOUT_DEF) FAULT_DEF=$(CHECK_DIR)/faults/$(1).def \
	  $(call run_openroad,tests/faults/plant_fault.tcl) > $(CHECK_DIR)/faults/$(1).plant.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/faults/$(1).plant.log; exit 1; }
	@grep '^planted: ' $(CHECK_DIR)/faults/$(1).plant.log
	@LAYOUT_DEF=$(CHECK_DIR)/faults/$(1).def SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  $(call run_openroad,tests/check_layout.tcl) > $(CHECK_DIR)/faults/$(1).log 2>&1; \
	  status=$$$$?; \
	  grep '^FAIL' $(CHECK_DIR)/faults/$(1).log; \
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
# Release 1.0's results, rebuilt
# ------------------------------------------------------------------------------

# Later levels share release 1.0's scripts and constraints, which must still
# build it exactly. Each listed result is held to its sha256 from the release
# build; a result that is missing, or not in the list, fails.
RELEASE_DIGESTS := tests/cases/release_1.0.sha256
RELEASE_FILES   ?= $(shell sed -n 's/^[0-9a-f]\{64\}  //p' $(RELEASE_DIGESTS))

# $(1) result as released, $(2) file that is checked in its place
define release_digest_check
expected=$$(sed -n 's#^\([0-9a-f]\{64\}\)  $(1)$$#\1#p' $(RELEASE_DIGESTS)); \
if [ -z "$$expected" ]; then \
  echo "FAIL  $(1) has no release digest"; status=1; \
elif [ ! -f $(2) ]; then \
  echo "FAIL  $(1) is missing"; status=1; \
elif [ "$$(sha256sum < $(2) | cut -c 1-64)" != "$$expected" ]; then \
  echo "FAIL  $(1) differs from release 1.0"; status=1; \
else \
  echo "PASS  $(1) as released"; \
fi
endef

.PHONY: release-check release-check-fault

release-check:
	@status=0; \
	$(foreach file,$(RELEASE_FILES),$(call release_digest_check,$(file),$(file));) \
	test $$status = 0

# One line of a copy of the synthesized netlist changes, and the check must
# reject the copy.
release-check-fault:
	@mkdir -p $(CHECK_DIR)/faults
	@sed '0,/^  wire /s//  wire planted_fault;\n  wire /' build/flow/1_synth.v > $(CHECK_DIR)/faults/1_synth.v
	@status=0; \
	$(call release_digest_check,build/flow/1_synth.v,$(CHECK_DIR)/faults/1_synth.v); \
	if [ $$status = 1 ]; then echo "fault changed_netlist: rejected"; \
	else echo "fault changed_netlist: not rejected"; exit 1; fi
